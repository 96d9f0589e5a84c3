source $::env(VARS_TCL)

# HAND-OFF NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set key [dict get {slow WC typical TC fast BC} $corner]
    foreach library "$::env(${key}_NLDM_LIB_FILES) $::env(SRAM_LIB)" { read_liberty -corner $corner $library }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# CONSTRAINTS
# The reference reads the project's constraints as they were written, behind
# the tree and with the parasitics already in, so that it picks its own
# reference pins. A later set_load is timed right only once the SPEF is read
# again. The stand-alone file is read with nothing else, before the SPEF.
proc read_parasitics {corners} {
    foreach corner $corners { read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)_$corner.spef }
}
if {$::env(HANDOFF_ROLE) eq "reference"} {
    read_parasitics $corners
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_CHECK_SDC)
    read_parasitics $corners
} else {
    read_sdc $::env(HANDOFF_CHECK_SDC)
    read_parasitics $corners
    if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
        puts "HANDOFF FAIL $::env(HANDOFF_CHECK_SDC) brought in the sign-off SDC helper"
        exit 1
    }
}

# PORT DELAYS AND SLACKS
write_sdc -digits 4 $::env(HANDOFF_RESULT).sdc
set result [open $::env(HANDOFF_RESULT).slack w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $result "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach clock {clk_core clk_pcie} {
    foreach side {max min} {
        set worst ""
        foreach pin [all_registers -clock $clock -data_pins] {
            set slack [get_property $pin slack_$side]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        puts $result "registers $clock/$side $worst"
    }
}
puts $result "total setup [sta::total_negative_slack_cmd max]"
close $result
