# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, the chains of each clock are stitched again leaf by
# leaf, so that a scan input is driven from a flop on its own clock leaf and
# the shift path needs no hold padding. Leaves follow a snake over their
# centres, which keeps the scan wires as short as the first stitch. Only the
# step from one leaf to the next crosses a skew. Chains keep their ports,
# count and length, and runs of flops whose D is fed by the flop before them
# (the synchronizers) stay whole and in order.
set block [ord::get_db_block]

proc scan_repeater {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The flop or port buffer behind a net, through buffers only
proc scan_source {net} {
    for {set level 0} {$level < 8} {incr level} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![scan_repeater $inst] || [string match scan_in_buffer_* [$inst getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# True when the D pin of flop is fed from the QN of previous through
# repeaters and inverters alone
proc fed_by {flop previous} {
    set net [[$flop findITerm D] getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {$inst eq $previous} { return 1 }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

source [file join [file dirname [info script]] scan_procs.tcl]

proc scan_connect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    reconnect $iterm $net
    scan_drop_dead $old
}

# Repair buffers that fed only scan inputs go with their last load, but the
# port buffers of the chains stay
proc scan_drop_dead {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![scan_repeater $inst] || [string match scan_*_buffer_* [$inst getName]]} return
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# CHAINS AS STITCHED
set ::successor [dict create]
set flops_on_si [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "NULL"} { error "no scan source found for [$inst getName]" }
    dict set ::successor [$source getName] $inst
    dict incr flops_on_si [$source getName]
}
dict for {name count} $flops_on_si {
    if {$count > 1} { error "$name drives $count scan inputs" }
}

proc stitched_chain {index} {
    set block [ord::get_db_block]
    set chain {}
    set current "scan_in_buffer_$index"
    while {[dict exists $::successor $current]} {
        set flop [dict get $::successor $current]
        lappend chain $flop
        set current [$flop getName]
    }
    set output_buffer [$block findInst "scan_out_buffer_$index"]
    if {$output_buffer eq "NULL" || [scan_source [[$output_buffer findITerm A] getNet]] ne [lindex $chain end]} {
        error "chain $index does not end at scan_out_buffer_$index"
    }
    return $chain
}

# Runs that stay whole
proc chain_units {chain} {
    set units {}
    set unit {}
    foreach flop $chain {
        if {[llength $unit] && ![fed_by $flop [lindex $unit end]]} {
            lappend units $unit
            set unit {}
        }
        lappend unit $flop
    }
    lappend units $unit
    return $units
}

set band_height [ord::microns_to_dbu 10.0]
set moved 0
foreach {clock first_chain chain_count} {clk_core 0 26 clk_pcie 26 6} {
    set old_chains {}
    set units {}
    for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
        set chain [stitched_chain $index]
        lappend old_chains $chain
        lappend units {*}[chain_units $chain]
    }

    # Leaves by the snake over their centres
    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [[lindex $unit 0] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set band [expr {$y / $band_height}]
        lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] $members]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]

    # Nearest neighbour inside each leaf
    set ordered {}
    set x 0
    set y 0
    foreach entry $ranked {
        set remaining [lindex $entry 2]
        while {[llength $remaining]} {
            set best 0
            set best_distance 1e30
            set index 0
            foreach unit $remaining {
                lassign [[lindex $unit 0] getLocation] unit_x unit_y
                set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            set unit [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lappend ordered $unit
            lassign [[lindex $unit end] getLocation] x y
        }
    }

    # Split at whole units, as evenly as the first stitch
    set flop_count 0
    foreach chain $old_chains { incr flop_count [llength $chain] }
    set left $flop_count
    set new_chains {}
    set chain {}
    set target [expr {($left + $chain_count - 1) / $chain_count}]
    foreach unit $ordered {
        if {[llength $chain] + [llength $unit] > $target && [llength $new_chains] < $chain_count - 1} {
            lappend new_chains $chain
            incr left -[llength $chain]
            set chain {}
            set chains_left [expr {$chain_count - [llength $new_chains]}]
            set target [expr {($left + $chains_left - 1) / $chains_left}]
        }
        lappend chain {*}$unit
    }
    lappend new_chains $chain
    if {[llength $new_chains] != $chain_count} { error "$clock: [llength $new_chains] chains, expected $chain_count" }

    # Stitch again
    set index $first_chain
    foreach chain $new_chains old $old_chains {
        if {[llength $chain] > 600} { error "chain $index has [llength $chain] flops, more than the specification's 600" }
        set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
        foreach flop $chain {
            scan_connect [$flop findITerm SI] $previous
            set previous [[$flop findITerm QN] getNet]
        }
        scan_connect [[$block findInst "scan_out_buffer_$index"] findITerm A] $previous
        puts [format "Scan chain %d on %s: %d flops, before %d" $index $clock [llength $chain] [llength $old]]
        incr index
    }
    puts [format "Scan order of %s: %d flops in %d units on %d clock leaves" $clock $flop_count [llength $units] [dict size $leaves]]
}
