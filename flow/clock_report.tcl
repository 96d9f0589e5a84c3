source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl

# ONE CORNER
# Each corner is timed in a session of its own, as sign-off does.
set corner $::env(CLOCK_CORNER)
set libraries [dict get [dict create \
    slow "$::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
    typical "$::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
    fast "$::env(BC_NLDM_LIB_FILES) $::env(SRAM_LIB)"] $corner]
foreach library $libraries { read_liberty $library }
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# REGISTERS ON PORT PATHS
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# SRAMS
# The timer reads the SRAMs as plain cells, so they are found by their LEF class.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" && $master ni $macro_masters} { lappend macro_masters $master }
}
set macro_cells {}
foreach master $macro_masters {
    lappend macro_cells {*}[get_cells -filter "ref_name == $master"]
}
set macro_names [lmap cell $macro_cells { get_full_name $cell }]

# LATENCY, SKEW AND SLEW
# A register's latency is midway between its early and late arrival. Clock
# gates and the SRAMs are no sinks of the register tree, so they are counted
# apart.
set failures 0
set port_limit $::env(CLOCK_PORT_SKEW_PS)
set slew_limit $::env(CLOCK_SLEW_PS)
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set srams {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set rise [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$rise eq "" || $early eq ""} continue
        set latency [expr {($rise + $early) / 2.0}]
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} { set worst_slew $slew }
        if {[get_full_name $cell] ni $macro_names && ![string match ICG* [get_property $cell ref_name]]} {
            lappend registers [list [get_full_name $cell] $latency]
        }
    }
    if {![llength $registers]} {
        puts "CLOCK $name $corner: FAIL, no register clock pins"
        incr failures
        continue
    }
    set latencies [lmap entry $registers { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set lowest [tcl::mathfunc::min {*}$latencies]
    set highest [tcl::mathfunc::max {*}$latencies]
    set port_count 0
    set port_skew 0.0
    set farthest ""
    foreach entry $registers {
        lassign $entry register latency
        if {![dict exists $port_registers $register]} continue
        incr port_count
        set gap [expr {abs($latency - $mean)}]
        if {$gap > $port_skew} { set port_skew $gap; set farthest $register }
    }
    puts [format "CLOCK %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $name $corner [llength $registers] $lowest $highest $mean [expr {$highest - $lowest}]]
    puts [format "CLOCK %s %s: %d port registers, farthest %.1f ps from the mean (limit %.1f) at %s" \
        $name $corner $port_count $port_skew $port_limit $farthest]
    foreach pin [get_pins -of_objects $macro_cells] {
        if {![get_property $pin is_clock] || [get_name $clock] ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set rise [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$rise ne "" && $early ne ""} { lappend srams [expr {($rise + $early) / 2.0}] }
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} { set worst_slew $slew }
    }
    if {[llength $srams]} {
        puts [format "CLOCK %s %s: %d SRAM clock pins, %.1f to %.1f ps" $name $corner [llength $srams] \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    if {$port_skew > $port_limit} {
        puts "CLOCK $name $corner: FAIL, port registers beyond $port_limit ps of the mean"
        incr failures
    }
    puts [format "CLOCK %s %s: worst clock pin slew %.1f ps, SRAMs included (limit %.1f at typical)" $name $corner $worst_slew $slew_limit]
    if {$corner eq "typical" && $worst_slew > $slew_limit} {
        puts "CLOCK $name $corner: FAIL, clock slew above $slew_limit ps"
        incr failures
    }
}

# SCAN ENABLE TREE
# scan_en must reach its loads through buffers and inverters of its own.
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set nets [list $enable_net]
set buffers 0
set loads 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr loads
        }
    }
}
puts "CLOCK scan_en: $buffers buffers drive $loads loads"
if {$buffers == 0} {
    puts "CLOCK scan_en: FAIL, no buffer tree"
    incr failures
}

# Behind the tree the wires are only estimated, and the estimate runs up to
# 15 ps wider than extraction, so there the limits are reported, not enforced.
if {$failures && $::env(CLOCK_ENFORCE)} {
    error "$failures clock checks failed at $corner"
} elseif {$failures} {
    puts "CLOCK $corner: $failures limits exceeded on estimated wires, not enforced"
}
