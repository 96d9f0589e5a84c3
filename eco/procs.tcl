source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc note {text} {
    puts $::summary $text
    flush $::summary
    puts "ECO $text"
}

proc microns {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Placement status and master of every cell, to restore and compare against.
proc record_base {} {
    set ::base_status [dict create]
    set ::base_master [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::base_status [$inst getName] [$inst getPlacementStatus]
        dict set ::base_master [$inst getName] [[$inst getMaster] getName]
    }
}

proc touch_cells {cells} {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
        }
    }
}

# LEGALIZATION
# Only the given cells may move: every other cell is locked for the legalizer
# and gets its own status back afterwards.
proc legalize {cells} {
    set movable [dict create]
    foreach inst $cells { dict set movable [$inst getName] 1 }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_status $name]} { $inst setPlacementStatus [dict get $::base_status $name] }
    }
}

# HELD LAYOUT
# Every cell and signal net outside the given sets gets dont_touch, so that
# repair works on those sets alone. release_held takes it off again.
proc hold_others {cell_names net_names} {
    set ::held {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![dict exists $cell_names [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $net_names [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
}

proc release_held {} {
    foreach object $::held { $object setDoNotTouch 0 }
    set ::held {}
}

# Cells that repair added or resized, against the recorded base.
proc repair_changes {} {
    set added {}
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_status $name]} {
            lappend added $inst
        } elseif {[dict get $::base_master $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    list $added $resized
}

# ROUTING
# Every touched net loses its wires and is routed again from an incremental
# global route. Rerouted nets can break the antenna rules again, so repair
# and route repeat as the flow's own route step does.
proc route_touched {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort [dict keys $::touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    note "nets to route again: $count"
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

    set route_args [list -output_drc $::env(ECO_REPORTS)/route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $::env(ECO_REPORTS)/antennas.log
    note "antenna rounds: $rounds"
}

proc fill_and_write {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
}
