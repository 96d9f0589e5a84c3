set here [file dirname [info script]]
set core_period 10000
set pcie_period 10000
source [file join $here clocks.sdc]

# Shift mode holds the scan muxes on the chains and the clock gates open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
set ingress_input_max 2000
set ingress_output_max 2000
set egress_input_max 2000
set egress_output_max 2000
set passthrough_input_max 2000
set passthrough_output_max 2000
set scan_budget 2000
source /opt/signoff/sdc.tcl
source [file join $here ingress.sdc]
source [file join $here egress.sdc]
source [file join $here passthrough.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
