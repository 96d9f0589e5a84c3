# RECEIVE DMA PASS-THROUGH
set pcie_outside [at_mean_arrival clk_pcie]
set_input_delay {*}$pcie_outside -max $passthrough_input_max [get_ports rxd_in]
set_input_delay {*}$pcie_outside -min 0 [get_ports rxd_in]
set_output_delay {*}$pcie_outside -max $passthrough_output_max [get_ports rxd_out]
set_output_delay {*}$pcie_outside -min 0 [get_ports rxd_out]
