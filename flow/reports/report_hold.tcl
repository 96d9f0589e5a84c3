source $::env(VARS_TCL)

proc fail {message} {
    puts "HOLD FAIL: $message"
    exit 1
}

foreach name {HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {HOLD_DEF HOLD_SPEF HOLD_SDC} {
    if {![file readable $::env($name)]} { fail "no file at $::env($name)" }
}

# ONE CORNER
# A SPEF of another netlist is read with warnings only, so the drivers left
# without parasitics are counted. A matching SPEF leaves about a hundred, and
# more than one net in 200 fails.
source [file join [file dirname [info script]] read_routed.tcl]
set corner $::env(HOLD_CORNER)
set unannotated [read_routed $corner $::env(HOLD_DEF) $::env(HOLD_SPEF)]
set driver_limit [expr {[llength [[ord::get_db_block] getNets]] / 200}]
puts "HOLD parasitics: $unannotated drivers without parasitics (limit $driver_limit)"
if {$unannotated > $driver_limit} { fail "$::env(HOLD_SPEF) leaves $unannotated drivers without parasitics" }

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE LOADS
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { fail "no scan_en port in $::env(HOLD_DEF)" }
set enable_loads [dict create]
set nets [list [$enable_port getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            dict set enable_loads [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}

# ENDPOINTS BY KIND
# One path per endpoint, each with its capturing clock. A scan input (SI) or
# a scan_out port ends a scan path, and pins behind scan_en are set apart.
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} { fail "no hold paths found" }
set worst [dict create]
set counts [dict create]
foreach path $paths {
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    if {$clock eq "" || $slack eq ""} continue
    set clock [get_name $clock]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set kind [expr {[string match scan_out* $name] ? "scan" : "functional"}]
    } elseif {[dict exists $enable_loads $name]} {
        set kind enable
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
        set kind scan
    } else {
        set kind functional
    }
    dict incr counts "$kind $clock"
    if {![dict exists $worst "$kind $clock"] || $slack < [lindex [dict get $worst "$kind $clock"] 0]} {
        dict set worst "$kind $clock" [list $slack $name [get_full_name [get_property $path startpoint]]]
    }
}

# RESULTS
set missing 0
foreach kind {functional scan enable} {
    foreach clock {clk_core clk_pcie} {
        if {![dict exists $worst "$kind $clock"]} {
            if {$kind ne "enable"} {
                puts "HOLD $kind $clock: no endpoints"
                incr missing
            }
            continue
        }
        lassign [dict get $worst "$kind $clock"] slack endpoint startpoint
        puts [format "HOLD %s %s: %.1f ps at %s from %s, %d endpoints, %s corner" \
            $kind $clock $slack $endpoint $startpoint [dict get $counts "$kind $clock"] $corner]
    }
}

foreach clock {clk_core clk_pcie} {
    if {[dict exists $worst "functional $clock"]} {
        report_checks -path_delay min -to [get_pins -quiet [lindex [dict get $worst "functional $clock"] 1]] \
            -fields {slew capacitance fanout} -digits 1
    }
}
if {$missing} { fail "$missing endpoint groups are empty" }
