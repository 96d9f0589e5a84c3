# SRAM CLOCK PINS
# Each SRAM clock pin gets its own copy of the nearest leaf buffer of its clock,
# driven from that leaf's input net, so the pin is at the registers' depth.
set block [ord::get_db_block]

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && [$master getType] eq "CORE" && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Buffers and inverters of a clock's tree that drive register clock pins.
proc leaf_cells {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            set drives_registers 0
            foreach load [$next getITerms] {
                if {[is_register_clock $load]} { set drives_registers 1; break }
            }
            if {$drives_registers} {
                lappend leaves $inst
            } else {
                lappend nets $next
            }
        }
    }
    return $leaves
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

set leaves_by_port [dict create]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name port
    if {![dict exists $leaves_by_port $port]} {
        dict set leaves_by_port $port [leaf_cells $port]
        if {![llength [dict get $leaves_by_port $port]]} {
            error "no leaf cells found on the tree of $port"
        }
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pin_location $iterm] pin_x pin_y

    set nearest ""
    set best 1e30
    foreach leaf [dict get $leaves_by_port $port] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    set parent [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
    set pin_net [odb::dbNet_create $block "sram_clock_$index"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s/%s on %s: %s from %s, %.1f um away" $inst_name $pin_name $port \
        [[$nearest getMaster] getName] [$parent getName] [ord::dbu_to_microns $best]]
    incr index
}
global_connect
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] loop_margin.tcl]
loop_margin_set
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(PLACED_HOLD_MARGIN) -setup_margin 0 -verbose
set_dont_use $::env(HOLD_CELLS)
detailed_placement
