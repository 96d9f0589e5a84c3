source $::env(VARS_TCL)

foreach name {PICTURE_DEF PICTURE_FILE CONGESTION_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "PICTURE FAIL: $name is not set" }
}
if {![file readable $::env(PICTURE_DEF)]} { error "PICTURE FAIL: no file at $::env(PICTURE_DEF)" }
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# GLOBAL ROUTE
# The router's own database can't be read here, so the clock tree database is
# routed again with the layer settings of the flow. Congestion is allowed, so
# that an overflowing layout still gets its map.
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)

proc draw_congestion {width} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $width $::env(PICTURE_FILE)
}

gui::show "draw_congestion $width" false
