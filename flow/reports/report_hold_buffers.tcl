source $::env(VARS_TCL)

proc fail {message} {
    puts "AREA FAIL: $message"
    exit 1
}

foreach name {AREA_DEF AREA_SPEF AREA_SDC AREA_CORNER AREA_ENDPOINTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {AREA_DEF AREA_SPEF AREA_SDC AREA_ENDPOINTS} {
    if {![file readable $::env($name)]} { fail "no file at $::env($name)" }
}

# ENDPOINTS
set endpoints {}
set file [open $::env(AREA_ENDPOINTS)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "endpoint\t*" $line]} continue
    lappend endpoints [lindex [split $line "\t"] 0]
}
close $file
if {![llength $endpoints]} { fail "$::env(AREA_ENDPOINTS) lists no endpoints" }
puts "AREA listed [llength $endpoints] endpoints"

# ONE CORNER
# The routed parasitics come first, as in sign-off, and the reference pins of
# the port budgets stay when the wires are estimated later.
source [file join [file dirname [info script]] read_routed.tcl]
set unannotated [read_routed $::env(AREA_CORNER) $::env(AREA_DEF) $::env(AREA_SPEF)]
set block [ord::get_db_block]
if {$unannotated > [llength [$block getNets]] / 200} { fail "$::env(AREA_SPEF) leaves $unannotated drivers without parasitics" }

set ::clock_tree_built 1
read_sdc $::env(AREA_SDC)
set_propagated_clock [all_clocks]

# The worst path to each endpoint, as {slack startpoint} by endpoint name
proc endpoint_slacks {label} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { fail "no hold paths on the $label" }
    set found [dict create]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || [get_property $path endpoint_clock] eq ""} continue
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
    }
    puts [format "AREA %s: %d endpoints timed, worst %.1f ps at %s" $label [dict size $found] {*}$worst]
    return $found
}

# WITH HOLD BUFFERS
set routed [endpoint_slacks "routed wires, with hold buffers"]
estimate_parasitics -placement
set estimated [endpoint_slacks "estimated wires, with hold buffers"]

# WITHOUT HOLD BUFFERS
# Each buffer's loads move to its input net, and the buffer and its output net
# are deleted. The database is never written.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { fail "no hold buffers in $::env(AREA_DEF)" }
foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { fail "[$inst getName] is not connected" }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
if {[llength [get_cells -quiet hold*]]} { fail "the timer still sees [llength [get_cells -quiet hold*]] hold buffers" }
puts "AREA removed [llength $buffers] hold buffers, [llength [get_cells *]] instances left"
estimate_parasitics -placement
set removed [endpoint_slacks "estimated wires, without hold buffers"]

# RESULTS
proc slack_of {slacks endpoint} {
    if {![dict exists $slacks $endpoint]} { return untimed }
    format %.2f [lindex [dict get $slacks $endpoint] 0]
}
foreach endpoint $endpoints {
    set startpoint [expr {[dict exists $removed $endpoint] ? [lindex [dict get $removed $endpoint] 1] : "-"}]
    puts "SLACK $endpoint [slack_of $routed $endpoint] [slack_of $estimated $endpoint] [slack_of $removed $endpoint] $startpoint"
}
