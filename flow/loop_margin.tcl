# LOOP MARGIN
# Setup repair after the tree and at global route holds the loop to
# LOOP_MARGIN_PS of slack, as a maximum delay of the core period less the
# margin from the loop's start points to its end points. That delay keeps the
# clock latencies, uncertainty and pessimism removal of the clock check. The
# margin covers the 30 ps that B0 keeps and what the B0 ECO takes from the
# loop. It is lifted before global routing writes its constraints, so the
# router, our reports, the views and sign-off read the plain ones.
proc loop_points {} {
    set table [get_cells -quiet -filter "is_sequential == 1" \
        {*line_table* *u_write_pipeline.line_copy* *u_write_pipeline.l_*}]
    set order [get_cells -quiet -filter "is_sequential == 1" \
        {*u_order_control.mark_* *u_order_control.list_pending*}]
    set gates [get_pins -quiet -filter "name == ENA" -of_objects \
        [get_cells -quiet -filter "ref_name =~ ICG*" {*u_write_pipeline.u_d_gate* *u_write_pipeline.u_l_gate*}]]
    if {[llength $table] == 0 || [llength $order] == 0 || [llength $gates] != 2} {
        error "loop margin: start or end points missing"
    }
    return [list [concat $table $order] [concat $table $gates]]
}

proc loop_margin_set {} {
    lassign [loop_points] starts ends
    set period [get_property [get_clocks clk_core] period]
    set_max_delay [expr {$period - $::env(LOOP_MARGIN_PS)}] -from $starts -to $ends
    puts [format "LOOP MARGIN %s ps from %d start points to %d end points" $::env(LOOP_MARGIN_PS) \
        [llength $starts] [llength $ends]]
}

proc loop_margin_lift {} {
    lassign [loop_points] starts ends
    unset_path_exceptions -setup -from $starts -to $ends
    puts "LOOP MARGIN lifted"
}
