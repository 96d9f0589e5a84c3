# Setup endpoints at the slow corner under CLASSES_SLACK_MAX ps (0 unless
# given), one line each, for scripts/path_classes.py to sort by unit and path
# class.
#   PATH slack_ps clock startpoint endpoint rvt lvt slvt cells
# rvt, lvt and slvt count the cells of the endpoint's worst path by threshold.
# Reads CLASSES_DEF with CLASSES_SDC, and CLASSES_SPEF at each corner where it
# is given (a routed layout), else the placement estimate; CLASSES_CLOCKS =
# propagated times the built tree.
source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CLASSES_DEF)

set propagated [expr {[info exists ::env(CLASSES_CLOCKS)] && $::env(CLASSES_CLOCKS) eq "propagated"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(CLASSES_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(CLASSES_SPEF) }
} else {
    estimate_parasitics -placement
}

proc vt_counts {path} {
    set counts [dict create R 0 L 0 SL 0]
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set ref [get_property $inst ref_name]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} { dict incr counts $flavour }
    }
    list [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict size $seen]
}

set slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] ? $::env(CLASSES_SLACK_MAX) : 0}]
set lines 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
    set slack [expr {[get_property $path slack]}]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property [get_property $path endpoint_clock] full_name]
    puts [format "PATH %.1f %s %s %s %s" $slack $clock $start $end [vt_counts $path]]
    incr lines
}
puts "PATHS $lines endpoints under $slack_max ps"
