source [file dirname [info script]]/procs.tcl
read_db $::env(ECO_RESULTS)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source eco/loop.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
set block [ord::get_db_block]
set summary [open $::env(ECO_SUMMARY) a]

# PATHS THROUGH NEW CELLS
# With the parasitics of the routed ECO, every path that runs through a new
# cell or through an old net that new logic taps, and misses the margin, may
# have the cells of the old layout on it sized, and those nets buffered. A
# hold path that ends at a new register may also have the net into that pin
# buffered, since no other net on such a path, a scan hop from an old
# register for one, may be free.
proc read_names {path} {
    set found [dict create]
    set file [open $path]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} { dict set found $name 1 }
    }
    close $file
    return $found
}
set new_cells [read_names $::env(ECO_NEW_CELLS)]
set tapped [read_names $::env(ECO_TAPPED)]

proc failing_paths {delay margin {free_endpoint_net 0}} {
    set cells [dict create]
    set nets [dict create]
    set paths 0
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        set path_cells {}
        set path_nets {}
        set through 0
        foreach point [get_property $path points] {
            set pin [sta::sta_to_db_pin [get_property $point pin]]
            if {$pin eq "NULL"} continue
            set inst [$pin getInst]
            set net [$pin getNet]
            if {[dict exists $::new_cells [$inst getName]]} { set through 1 }
            if {$net ne "NULL" && [dict exists $::tapped [$net getName]]} {
                set through 1
                lappend path_nets [$net getName]
            }
            if {![[$inst getMaster] isSequential]} { lappend path_cells $inst }
        }
        if {!$through} continue
        if {$free_endpoint_net} {
            set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
            if {$endpoint ne "NULL" && [dict exists $::new_cells [[$endpoint getInst] getName]] && [$endpoint getNet] ne "NULL"} {
                lappend path_nets [[$endpoint getNet] getName]
            }
        }
        incr paths
        foreach inst $path_cells { dict set cells [$inst getName] 1 }
        foreach name $path_nets { dict set nets $name 1 }
    }
    list $paths $cells $nets
}

lassign [failing_paths max $::env(ECO_SETUP_MARGIN)] setup_paths setup_cells setup_nets
lassign [failing_paths min $::env(ROUTED_HOLD_MARGIN) 1] hold_paths hold_cells hold_nets
note "timing round: $setup_paths setup paths under $::env(ECO_SETUP_MARGIN) ps and $hold_paths hold paths under $::env(ROUTED_HOLD_MARGIN) ps run through new logic"
if {!$setup_paths && !$hold_paths} {
    close $summary
    exit
}

record_base
set touched [dict create]
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set free_cells [dict merge $new_cells $setup_cells]
set free_nets [dict merge $setup_nets $hold_nets]
dict for {name value} $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} { dict set free_nets [$net getName] 1 }
    }
}
hold_others $free_cells $free_nets
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20 -skip_pin_swap -skip_gate_cloning
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_passes 20
set_dont_use $::env(HOLD_CELLS)
release_held

lassign [repair_changes] added resized
note "timing round: [llength $added] cells added ([join [lmap inst $added { $inst getName }] { }])"
note "timing round: [llength $resized] cells resized ([join [lmap inst $resized { $inst getName }] { }])"
legalize [concat $added $resized]
check_placement
global_connect
touch_cells [concat $added $resized]
set names [open $::env(ECO_NEW_CELLS) a]
foreach inst $added { puts $names [$inst getName] }
close $names

route_touched
fill_and_write
close $summary
