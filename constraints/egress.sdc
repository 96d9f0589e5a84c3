# EGRESS AND CREDITS
set egress_inputs [get_ports -filter "direction == input" egr_*]
set egress_outputs [get_ports -filter "direction == output" egr_*]
set pcie_outside [at_mean_arrival clk_pcie]
set_input_delay {*}$pcie_outside -max $egress_input_max $egress_inputs
set_input_delay {*}$pcie_outside -min 0 $egress_inputs
set_output_delay {*}$pcie_outside -max $egress_output_max $egress_outputs
set_output_delay {*}$pcie_outside -min 0 $egress_outputs
