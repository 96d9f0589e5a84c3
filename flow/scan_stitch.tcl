# SCAN CHAINS
# Chains 0 to 25 take the clk_core flops and chains 26 to 31 the clk_pcie flops,
# each in the order of a snake over bands of the placement. SDFH has only QN, so
# every chain inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set ::chain_limit 600
set band_height [ord::microns_to_dbu 10.0]
set chains_per_clock {clk_core 26 clk_pcie 6}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# CLOCK DOMAINS
# Each flop belongs to the clock port that reaches its CLK through buffers,
# inverters and clock gates.
set domain [dict create]
foreach clock [dict keys $chains_per_clock] {
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                dict set domain [$inst getName] $clock
            } elseif {([is_clock_gate $inst] && $pin eq "CLK") || ([is_repeater $inst] && [$iterm isInputSignal])} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domain [$inst getName]]} {
        error "no clock port reaches [$inst getName]"
    }
}

# SYNCHRONIZERS
# A first stage takes its D from another clock or a reset pin. Its chain runs
# straight on into the stages behind it, so that it feeds nothing but its own
# synchronizer.
# The port, or the instance, at the head of a net behind buffers and inverters.
proc source_of {net} {
    for {set level 0} {$level < 4} {incr level} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {none {}} }
        if {![is_repeater $driver]} { return [list inst $driver] }
        set net [input_net $driver]
        if {$net eq "NULL"} { return {none {}} }
    }
    return {none {}}
}

proc single_follower {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $inst} continue
                if {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $load
                } elseif {[is_repeater $load]} {
                    lappend next [output_net $load]
                } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                    return NULL
                }
            }
        }
        set nets $next
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return NULL
}

source [file join [file dirname [info script]] scan_procs.tcl]

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set next [input_net $driver]
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set grouped [dict create]
set segments [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![dict exists $domain [$inst getName]]} continue
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    set first 0
    if {$kind eq "port" && [string match rst_* $source]} {
        set first 1
    } elseif {$kind eq "inst" && [dict exists $domain [$source getName]]} {
        set first [expr {[dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
    }
    if {!$first} continue
    set segment [list $inst]
    set current $inst
    while {[llength $segment] < 3} {
        set follower [single_follower $current]
        if {$follower eq "NULL" || [dict exists $grouped [$follower getName]]} break
        lappend segment $follower
        set current $follower
    }
    foreach member $segment { dict set grouped [$member getName] 1 }
    dict set segments [$inst getName] $segment
}

# ORDER AND SPLIT
set chain_index 0
set stitched 0
foreach {clock chain_count} $chains_per_clock {
    set items {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_scan_flop $inst] || ![dict exists $domain $name] || [dict get $domain $name] ne $clock} continue
        if {[dict exists $segments $name]} {
            set members [dict get $segments $name]
        } elseif {[dict exists $grouped $name]} {
            continue
        } else {
            set members [list $inst]
        }
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend items [list $band $key $name $members]
    }
    # Tcl sorts are stable, so the second sort keeps the snake inside each band.
    set items [lsort -integer -index 1 $items]
    set items [lsort -integer -index 0 $items]
    set flop_count 0
    foreach item $items { incr flop_count [llength [lindex $item 3]] }
    set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
    if {$per_chain > $::chain_limit} {
        error "$clock has $flop_count flops, more than $chain_count chains of $::chain_limit"
    }

    set chains {}
    set chain {}
    foreach item $items {
        if {[llength $chain] >= $per_chain && [llength $chains] < $chain_count - 1} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}[lindex $item 3]
    }
    lappend chains $chain

    # STITCH
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

        set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
        [$input_buffer findITerm A] connect [$scan_in getNet]
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
        [$input_buffer findITerm Y] connect $previous
        $input_buffer setLocation {*}[[lindex $chain 0] getLocation]
        $input_buffer setPlacementStatus PLACED

        foreach flop $chain {
            reconnect [$flop findITerm SI] $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The RTL ties scan_out low, and synthesis may share one tie among the
        # ports, so each port gets a net of its own and dead drivers go.
        set old_net [$scan_out getNet]
        $scan_out disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
        $scan_out connect $out_net
        remove_dead_drivers $old_net
        set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
        reconnect [$output_buffer findITerm A] $previous
        [$output_buffer findITerm Y] connect $out_net
        $output_buffer setLocation {*}[[lindex $chain end] getLocation]
        $output_buffer setPlacementStatus PLACED

        incr stitched [llength $chain]
        puts "Chain $chain_index on $clock: [llength $chain] flops"
        incr chain_index
    }
}
puts "Stitched $stitched flops into $chain_index chains, [dict size $segments] synchronizers kept whole"

# New buffers join the supplies.
global_connect
