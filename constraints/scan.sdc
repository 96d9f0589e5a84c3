# SCAN PORTS
# Chains 0 to 25 hold clk_core flops and chains 26 to 31 clk_pcie flops.
set core_chains {}
set pcie_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 26} {
        lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend pcie_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set core_outside [at_mean_arrival clk_core]
set pcie_outside [at_mean_arrival clk_pcie]
set core_scan_inputs [get_ports -filter "direction == input" $core_chains]
set core_scan_outputs [get_ports -filter "direction == output" $core_chains]
set pcie_scan_inputs [get_ports -filter "direction == input" $pcie_chains]
set pcie_scan_outputs [get_ports -filter "direction == output" $pcie_chains]

set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$pcie_outside -max $scan_budget $pcie_scan_inputs
set_input_delay {*}$pcie_outside -min 0 $pcie_scan_inputs
set_output_delay {*}$pcie_outside -max $scan_budget $pcie_scan_outputs
set_output_delay {*}$pcie_outside -min 0 $pcie_scan_outputs

# scan_en reaches registers of both clocks.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pcie_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$pcie_outside -min 0 -add_delay [get_ports scan_en]
