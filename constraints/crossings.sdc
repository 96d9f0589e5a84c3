# CLOCK CROSSINGS
# The clocks share only the egress FIFO pointers and the flush handshake, which
# cross through synchronizers. The bound keeps a Gray pointer's bits within one
# clk_pcie period of each other, so a pointer is never read two steps apart.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core]

# Hold between the clocks has no meaning, because they have no phase relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]

# RESETS
# Both resets enter three-flop synchronizers in each domain, assertion and
# release alike. The pins take an arrival at both clocks only so that the bound
# below applies, and the bound keeps each pin-to-first-stage wire within one
# clk_pcie period.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_pcie_n}]
set_input_delay 0 -clock clk_pcie -add_delay [get_ports {rst_core_n rst_pcie_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_pcie_n}]

# The reset pins have no clock, so hold at their first stage is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_pcie_n}]
