source $::env(VARS_TCL)

foreach name {PICTURE_DEF PICTURE_UNITS PICTURE_PLACEMENT PICTURE_ROUTED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "PICTURE FAIL: $name is not set" }
}
foreach name {PICTURE_DEF PICTURE_UNITS} {
    if {![file readable $::env($name)]} { error "PICTURE FAIL: no file at $::env($name)" }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# UNITS
# The map lists one instance and its highlight group a line, with the DEF's
# escapes kept, so the lines are split rather than read as Tcl lists.
set block [ord::get_db_block]
set ::units {}
set missing 0
set map [open $::env(PICTURE_UNITS)]
while {[gets $map line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line] name group
    if {[$block findInst $name] eq "NULL"} {
        incr missing
        continue
    }
    lappend ::units $name $group
}
close $map
if {$missing || ![llength $::units]} {
    error "PICTURE FAIL: instances of $::env(PICTURE_UNITS) missing from $::env(PICTURE_DEF): $missing"
}
puts "PICTURE [expr {[llength $::units] / 2}] instances coloured by unit"

proc draw_pictures {width} {
    foreach {name group} $::units { gui::highlight_inst $name $group }

    # PLACEMENT
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -width $width $::env(PICTURE_PLACEMENT)

    # ROUTING
    # Signal and clock wires over the coloured cells, without the supply mesh.
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width $width $::env(PICTURE_ROUTED)
}

gui::show "draw_pictures $width" false
