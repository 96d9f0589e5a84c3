# 1 GHz speed grade, the layout's constraints: the 900 MHz part's with clk_core
# at 1.0 ns. Every port keeps its budget in ps, and the scan ports' budget stays a
# fifth of the core period.
set here [file dirname [info script]]
set core_period 1000
set pcie_period 1000
source [file join $here clocks.sdc]

# PORT BUDGETS
set ingress_input_max 500
set ingress_output_max 550
set egress_input_max 450
set egress_output_max 400
set passthrough_input_max 450
set passthrough_output_max 400

# The layout leaves scan_en free, so that the shift paths get hold repair at the
# functional clocks. The scan ports then take a fifth of the core period.
set scan_budget 200
source /opt/signoff/sdc.tcl
source [file join $here ingress.sdc]
source [file join $here egress.sdc]
source [file join $here passthrough.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
