source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

# CLOCKS AND PARASITICS
# Behind the tree the port budgets follow the mean clock arrival, and a routed
# layout takes its extracted parasitics at each corner.
set propagated [expr {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "propagated"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(CHECK_SPEF) }
} else {
    estimate_parasitics -placement
}

# SLACK BY CLOCK
foreach clock {clk_core clk_pcie} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin [all_registers -clock $clock -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "SLACK %s setup at registers: worst %.1f ps, total %.1f ps over %d endpoints" $clock $worst $total $failing]
}
foreach clock {clk_core clk_pcie} {
    set worst 1e30
    foreach pin [all_registers -clock $clock -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    puts [format "SLACK %s hold at registers: worst %.1f ps" $clock $worst]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew}

# THE LOOP
# The loop starts at the table's registers, at the L-stage registers of the
# pipeline, among them the line address copies, l_stream and l_epoch that
# feed every compare, and at the marking and pending registers of
# order_control, which feed the miss decision. It ends at the table's and the
# L-stage registers and at the enables of the D and L clock gates, which the
# pipeline advance drives. The table alone is reported beside it.
set table_registers [get_cells -quiet -filter "is_sequential == 1" *line_table*]
set stage_registers [get_cells -quiet -filter "is_sequential == 1" {*u_write_pipeline.line_copy* *u_write_pipeline.l_*}]
set order_registers [get_cells -quiet -filter "is_sequential == 1" {*u_order_control.mark_* *u_order_control.list_pending*}]
set stage_gates [get_pins -quiet -filter "name == ENA" -of_objects \
    [get_cells -quiet -filter "ref_name =~ ICG*" {*u_write_pipeline.u_d_gate* *u_write_pipeline.u_l_gate*}]]
if {[llength $table_registers] == 0 || [llength $stage_registers] == 0 || [llength $order_registers] == 0 ||
    [llength $stage_gates] != 2} {
    puts "SLACK loop: start or end points missing"
    exit 1
}
set loop_starts [concat $table_registers $stage_registers $order_registers]
set loop_ends [concat $table_registers $stage_registers $stage_gates]
puts [format "LOOP points: %d table registers, %d L-stage registers, %d marking and pending registers, %d clock-gate enables" \
    [llength $table_registers] [llength $stage_registers] [llength $order_registers] [llength $stage_gates]]
report_checks -path_delay max -scenes slow -from $loop_starts -to $loop_ends -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from $loop_starts -to $loop_ends
puts [format "SLACK loop: %.1f ps" [get_property [lindex [find_timing_paths -path_delay max -from $loop_starts -to $loop_ends] 0] slack]]
puts [format "SLACK loop from the marking and pending registers: %.1f ps" \
    [get_property [lindex [find_timing_paths -path_delay max -from $order_registers -to $loop_ends] 0] slack]]
puts [format "SLACK loop inside line_table: %.1f ps" \
    [get_property [lindex [find_timing_paths -path_delay max -from $table_registers -to $table_registers] 0] slack]]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $gates -filter "name == ENA"] -group_path_count 3 -format end

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "THRESHOLDS RVT %d LVT %d SLVT %d, LVT and SLVT %.1f%%" [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * ([dict get $counts L] + [dict get $counts SL]) / $total}]]
