# LOOP MARGIN
source [file join [file dirname [info script]] loop_margin.tcl]
loop_margin_lift
