set block [ord::get_db_block]
set core [$block getCoreArea]
set fence_depth [ord::microns_to_dbu 10.0]
set band_top [expr {[$core yMin] + int(0.45 * [$core dy])}]

proc is_register {inst} {
    expr {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"}
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers that a port reaches through at most two buffers or inverters.
proc registers_near_port {port_pattern direction} {
    set block [ord::get_db_block]
    set found {}
    foreach term [$block getBTerms] {
        if {![string match $port_pattern [$term getName]]} continue
        set nets [list [$term getNet]]
        for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set pin_direction [[$iterm getMTerm] getIoType]
                    if {$direction eq "in" && $pin_direction ne "INPUT"} continue
                    if {$direction eq "out" && $pin_direction ne "OUTPUT"} continue
                    if {[is_register $inst]} {
                        dict set found [$inst getName] $inst
                    } elseif {[is_repeater $inst]} {
                        foreach other [$inst getITerms] {
                            set other_direction [[$other getMTerm] getIoType]
                            if {$direction eq "in" && $other_direction eq "OUTPUT" && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                            if {$direction eq "out" && $other_direction eq "INPUT" && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

proc fence {name instances x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts "Fence $name holds [llength $instances] registers"
}

# RXD FENCES
# The pass-through flops have 450 ps in and 400 ps out of the 1 ns period, so
# each stage is held within 10 um of its pins.
set stage_one [registers_near_port rxd_in* in]
set stage_two [registers_near_port rxd_out* out]
if {[llength $stage_one] != 576 || [llength $stage_two] != 576} {
    error "found [llength $stage_one] and [llength $stage_two] rxd_ registers, not 576 each"
}
fence rxd_in_fence $stage_one [$core xMin] [expr {[$core xMin] + $fence_depth}] [$core yMin] $band_top
fence rxd_out_fence $stage_two [expr {[$core xMax] - $fence_depth}] [$core xMax] [$core yMin] $band_top
