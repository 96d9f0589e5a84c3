source [file dirname [info script]]/procs.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source eco/loop.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(ECO_SUMMARY) w]

proc is_register {inst} { [$inst getMaster] isSequential }
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }

proc output_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# Kept nets refuse new pins, so their dont_touch is lifted around the change.
proc reconnect {iterm net} {
    set kept {}
    foreach either [list [$iterm getNet] $net] {
        if {$either ne "NULL" && [$either isDoNotTouch]} {
            lappend kept $either
            $either setDoNotTouch 0
        }
    }
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        dict set ::touched [$previous getName] 1
        dict set ::detached [$previous getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach either $kept { $either setDoNotTouch 1 }
}

record_base

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# NETLIST EDITS
source $::env(ECO_EDITS)
set touched [dict create]
set detached [dict create]
set created {}
set flops {}
foreach operation $eco_operations {
    lassign $operation kind first second third
    switch $kind {
        net {
            if {[odb::dbNet_create $block $first] eq "NULL"} { error "net $first exists" }
        }
        cell - flop {
            set master [$db findMaster $second]
            if {$master eq "NULL"} { error "no master $second" }
            # Brackets in a register's name are escaped, as reading the netlist escapes them.
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $first]]
            if {$inst eq "NULL"} { error "instance $first exists" }
            lappend created $inst
            if {$kind eq "flop"} { lappend flops $inst }
        }
        connect {
            set inst [$block findInst $first]
            set net [$block findNet $third]
            if {$inst eq "NULL" || $net eq "NULL"} { error "cannot connect $first/$second to $third" }
            set iterm [$inst findITerm $second]
            if {$iterm eq "NULL"} { error "$first has no pin $second" }
            reconnect $iterm $net
        }
        default { error "unknown edit $kind" }
    }
}
note "edits: [llength $eco_operations] operations, [llength $created] cells created"

# DEAD GATES
# Logic whose outputs reach nothing goes, from the nets that lost a load and
# on towards the inputs. Registers, macros, clock gates, tie cells, taps and
# the clock tree stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    set outputs [output_iterms $inst]
    if {![llength $outputs]} { return 0 }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

set swept {}
set candidates {}
foreach name [dict keys $detached] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} { lappend candidates [$driver getName] }
}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![sweepable $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend nets [$net getName]
            if {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                if {$driver ne "NULL" && $driver ne $inst} { lappend next [$driver getName] }
            }
        }
        lappend swept $name
        odb::dbInst_destroy $inst
        foreach net $nets { dict set touched $net 1 }
    }
    set candidates $next
}
note "swept: [llength $swept] cells ([join $swept { }])"

# Nets that the edits left without pins go too.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# FIRST PLACES
# Each new cell starts at the mean of the pins it connects to, new cells taking
# part with their own latest guess. Nets with many pins (resets, scan enable)
# would pull every cell to the middle, so they are left out.
set max_pins 24
set guess [dict create]
lassign [[$block getCoreArea] ll] core_x core_y
lassign [[$block getCoreArea] ur] core_right core_top
foreach inst $created {
    dict set guess [$inst getName] [list [expr {($core_x + $core_right) / 2}] [expr {($core_y + $core_top) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $created {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $guess [$other_inst getName]]} {
                    lassign [dict get $guess [$other_inst getName]] x y
                    set weight 0.5
                } else {
                    lassign [pin_location $other] x y
                    set weight 1.0
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set count [expr {$count + $weight}]
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set count [expr {$count + 1.0}]
            }
        }
        if {$count > 0} {
            dict set guess [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $created {
    $inst setLocation {*}[dict get $guess [$inst getName]]
    $inst setPlacementStatus PLACED
}

# NEW REGISTERS
# Each new flop takes the clk_core leaf whose sinks lie nearest, the scan
# enable of its chain neighbours, and a place in the clk_core chain where it
# lengthens the chain's wire least. A chain never takes a flop between the
# stages of a synchronizer, and never grows past 600 flops.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && [$master getType] eq "CORE" && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc leaf_nets {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            set sinks 0
            foreach load [$next getITerms] {
                if {[is_register_clock $load]} { incr sinks }
            }
            if {$sinks} { lappend leaves $next } else { lappend nets $next }
        }
    }
    return $leaves
}

proc sink_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} continue
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The next scan flop that a net reaches through repeaters, with the net on its SI.
proc next_on_chain {net} {
    for {set level 0} {$level < 8} {incr level} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list $inst $net] }
            if {[is_repeater $inst]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq "NULL"} { return {} }
        set net $next
    }
    return {}
}

proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set step [next_on_chain $net]
        if {![llength $step]} break
        lassign $step flop si_net
        lappend chain [list $flop $si_net]
        set net [[$flop findITerm QN] getNet]
        if {[llength $chain] > 1000} { error "chain $index does not end" }
    }
    return $chain
}

proc follows {first second} {
    set output [[$first findITerm QN] getNet]
    set data [[$second findITerm D] getNet]
    if {$data eq $output} { return 1 }
    set driver [driver_of $data]
    expr {$driver ne "NULL" && [is_repeater $driver] && [[$driver findITerm A] getNet] eq $output}
}

set core_chains 26
set chain_limit 600
set leaves [leaf_nets clk_core]
foreach flop $flops {
    set place [$flop getLocation]

    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        set gap [distance [sink_centre $leaf] $place]
        if {$gap < $best_distance} { set best_distance $gap; set best $leaf }
    }
    set leaf_before [fanout $best]
    reconnect [$flop findITerm CLK] $best
    note "flop [$flop getName]: leaf [$best getName], driven by [[driver_of $best] getName] ([[[driver_of $best] getMaster] getName]), fanout $leaf_before to [fanout $best], sinks centred [microns $best_distance] um away"

    set best_cost 1e30
    set insertion {}
    for {set index 0} {$index < $core_chains} {incr index} {
        set chain [trace_chain $index]
        if {[llength $chain] + 1 > $chain_limit} continue
        for {set position 1} {$position < [llength $chain]} {incr position} {
            lassign [lindex $chain [expr {$position - 1}]] previous
            lassign [lindex $chain $position] following si_net
            if {[string match *first_stage* [$previous getName]] || [follows $previous $following]} continue
            set cost [expr {[distance [$previous getLocation] $place] + [distance $place [$following getLocation]] \
                            - [distance [$previous getLocation] [$following getLocation]]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set insertion [list $index [llength $chain] $previous $following $si_net]
            }
        }
    }
    if {![llength $insertion]} { error "no chain can take [$flop getName]" }
    lassign $insertion index length previous following si_net
    reconnect [$flop findITerm SI] $si_net
    reconnect [$following findITerm SI] [[$flop findITerm QN] getNet]
    reconnect [$flop findITerm SE] [[$previous findITerm SE] getNet]
    note "flop [$flop getName]: chain $index, between [$previous getName] and [$following getName], length $length to [expr {$length + 1}], wire [microns $best_cost] um longer"
}

legalize $created

# REPAIR OF THE NEW LOGIC
# The copied cones keep the sizes that synthesis gave them, without the
# layout's wires and loads, and a new flop drives every user of its bit. The
# rest of the layout is held, so that repair sizes and buffers the new logic
# alone. The old nets that new logic taps are listed for the timing round,
# which buffers them only where a path on extracted wires needs it: on
# estimated wires, repair split some 50 of them.
set new_nets [dict create]
foreach operation $eco_operations {
    if {[lindex $operation 0] eq "net"} { dict set new_nets [lindex $operation 1] 1 }
}
set new_cells [dict create]
foreach inst $created { dict set new_cells [$inst getName] 1 }
set tapped [dict create]
foreach inst $created {
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {![dict exists $new_nets [$net getName]] && [$net getSigType] ne "CLOCK"} { dict set tapped [$net getName] 1 }
    }
}
set names [open $::env(ECO_TAPPED) w]
puts $names [join [dict keys $tapped] "\n"]
close $names
note "repair: [dict size $tapped] nets of the old layout tapped by new logic"
hold_others $new_cells $new_nets
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(PLACED_HOLD_MARGIN) -max_passes 20
set_dont_use $::env(HOLD_CELLS)
release_held

lassign [repair_changes] added resized
set repaired [lmap inst $added { if {[dict exists $new_cells [$inst getName]]} continue; set inst }]
foreach inst $repaired { dict set guess [$inst getName] [$inst getLocation] }
lappend created {*}$repaired
note "repair: [llength $repaired] cells added ([join [lmap inst $repaired { $inst getName }] { }])"
legalize $created
check_placement
global_connect

foreach inst $created {
    lassign [dict get $guess [$inst getName]] x y
    lassign [$inst getLocation] final_x final_y
    note [format "cell %s %s at (%s, %s), %s um from its first place" [$inst getName] [[$inst getMaster] getName] \
        [microns $final_x] [microns $final_y] [microns [expr {abs($final_x - $x) + abs($final_y - $y)}]]]
}
touch_cells $created
set names [open $::env(ECO_NEW_CELLS) w]
foreach inst $created { puts $names [$inst getName] }
close $names

route_touched
fill_and_write
close $summary
