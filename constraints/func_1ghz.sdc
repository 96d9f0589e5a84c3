# 1 GHz speed grade, functional mode: the 900 MHz part's functional constraints
# with clk_core at 1.0 ns. Every port keeps its budget in ps, and the scan
# ports' budget stays a fifth of the core period.
set here [file dirname [info script]]
set core_period 1000
set pcie_period 1000
source [file join $here clocks.sdc]

# Functional mode holds the scan muxes and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
set ingress_input_max 500
set ingress_output_max 550
set egress_input_max 450
set egress_output_max 400
set passthrough_input_max 450
set passthrough_output_max 400

# The scan ports carry no function here, but every port stays timed, so they
# keep the layout's budget of a fifth of the core period.
set scan_budget 200
source /opt/signoff/sdc.tcl
source [file join $here ingress.sdc]
source [file join $here egress.sdc]
source [file join $here passthrough.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
