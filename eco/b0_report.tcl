source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(REPORT_SPEF) }
set block [ord::get_db_block]

proc ps {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return "none" }
    format %.1f $value
}

proc microns {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# The nearest register of the old layout names the unit around a new cell.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match eco_b0_* [$inst getName]]} {
        lappend registers [list [$inst getName] {*}[$inst getLocation]]
    }
}

proc nearest_unit {x y names} {
    set best ""
    set best_distance 1e30
    foreach entry $::registers {
        lassign $entry name register_x register_y
        if {$name in $names || [string map {\\ {}} $name] in $names} continue
        set gap [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$gap < $best_distance} { set best_distance $gap; set best $name }
    }
    regsub {\.[^.]*$} $best {} unit
    return $unit
}

# NEW CELLS
source $::env(ECO_EDITS)
set names {}
foreach operation $eco_operations {
    if {[lindex $operation 0] in {cell flop}} { lappend names [lindex $operation 1] }
}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "REPORT cell $name: missing from the layout"
        continue
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
    }
    if {[[$inst getMaster] isSequential]} {
        set setup [get_property [get_pins $name/D] slack_max]
        set hold [get_property [get_pins $name/D] slack_min]
    }
    puts [format "REPORT cell %s %s at (%s, %s) near %s: setup %s ps, hold %s ps" $name [[$inst getMaster] getName] \
        [microns $x] [microns $y] [nearest_unit $x $y $names] [ps $setup] [ps $hold]]
}

# NEW FLOPS ON THEIR LEAVES
foreach operation $eco_operations {
    if {[lindex $operation 0] ne "flop"} continue
    set inst [$block findInst [lindex $operation 1]]
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    set sinks 0
    set worst_slew 0.0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew }
    }
    set clock_pin [get_pins $name/CLK]
    puts [format "REPORT flop %s: leaf %s, %d sinks, clock slew %s ps (worst on the leaf %s ps), clock arrival %s ps" \
        $name [$leaf getName] $sinks [ps [get_property $clock_pin slew_max]] [ps $worst_slew] \
        [ps [get_property $clock_pin arrival_max_rise]]]
    report_checks -path_delay max -to [get_pins $name/D] -format full_clock_expanded
    report_checks -path_delay max -from [get_pins $name/CLK]
}
