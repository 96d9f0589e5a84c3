# HOLD ON EXTRACTED WIRES
# Hold repair at global route reaches its margin on estimated wires, yet the
# routed layout lost up to 13 ps of it on a few port paths. The routed wires
# are extracted here, and endpoints below ROUTED_HOLD_MARGIN get delay buffers
# that only they touch. Only the new cells are legalized and routed.
proc worst_hold {} {
    set worst 1e30
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc extract_routed {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 5_2_route_hold.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed
set before [worst_hold]
puts [format "ROUTED HOLD before repair: worst %.1f ps, margin %s ps" $before $::env(ROUTED_HOLD_MARGIN)]

if {$before < $::env(ROUTED_HOLD_MARGIN)} {
    set block [ord::get_db_block]
    set old_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend old_cells $inst }
    }
    set old_masters [dict create]
    foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    # Without -hold_missed_only the repair also pads ends that already meet
    # the margin, which took 1,491 buffers for one missing end.
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0 \
        -hold_missed_only -skip_cell_moves -skip_size_down -verbose
    set_dont_use $::env(HOLD_CELLS)

    # New and resized cells only
    set new_cells {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name]} {
            lappend new_cells $inst
        } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            lappend new_cells $inst
            incr resized
        }
    }
    foreach inst $old_cells {
        if {[lsearch -exact $new_cells $inst] < 0} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst $old_cells { $inst setPlacementStatus PLACED }
    check_placement

    # Every net on a new cell lost or gained a pin, so its wires are redone.
    set touched [dict create]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts [format "ROUTED HOLD repair: %d cells added, %d resized, %d nets rerouted" \
        [expr {[llength $new_cells] - $resized}] $resized [dict size $touched]]

    extract_routed
    puts [format "ROUTED HOLD after repair: worst %.1f ps" [worst_hold]]
}
