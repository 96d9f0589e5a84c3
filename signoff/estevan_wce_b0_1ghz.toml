include = "signoff/estevan_wce_1ghz.limits.toml"
name = "estevan_wce_b0_1ghz"
design = "build/b0_1ghz/design.json"
# The slow-corner timing audit traces each of the 2,548 ports on its own,
# before and after the exceptions, in each mode: about 1.5 s a port on the
# routed 66,000-cell layout, so over an hour a mode.
patience = 6

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification leaves the scan ports free in functional mode. They keep
# the layout's budget of a fifth of the core period, so that every port is timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pcie_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized into each domain by three flops, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.data_write_gray", "u_egress_fifo.header_write_gray", "u_egress_fifo.data_read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.request", "u_egress_fifo.acknowledge"]
reason = "the flush request and acknowledge are levels held until the other side answers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched in the layout"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = [
    "ing_rd_data[32]", "ing_rd_data[33]", "ing_rd_data[34]", "ing_rd_data[35]", "ing_rd_data[36]",
    "ing_rd_data[37]", "ing_rd_data[38]", "ing_rd_data[39]", "ing_rd_data[40]", "ing_rd_data[41]",
    "ing_rd_data[42]", "ing_rd_data[43]", "ing_rd_data[44]", "ing_rd_data[45]", "ing_rd_data[46]",
    "ing_rd_data[47]", "ing_rd_data[48]", "ing_rd_data[49]", "ing_rd_data[50]", "ing_rd_data[51]",
    "ing_rd_data[52]", "ing_rd_data[53]", "ing_rd_data[54]", "ing_rd_data[55]", "ing_rd_data[56]",
    "ing_rd_data[57]", "ing_rd_data[58]", "ing_rd_data[59]", "ing_rd_data[60]", "ing_rd_data[61]",
    "ing_rd_data[62]", "ing_rd_data[63]",
]
reason = "the configuration registers hold at most 32 bits, so the upper word of a read return is always zero"

# A0 RUNS
# The design's own list takes at most twelve runs: the seven pair-mode runs
# and five A0 runs. The other seven A0 runs stand here.
[[extra_bench]]
top = "estevan_wce_tb"
files = ["build/b0_1ghz/src/model/wce_model.sv", "build/b0_1ghz/src/tb/estevan_wce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=sameline +seed=3",
    "+test=ordering +seed=4",
    "+test=packing +seed=5",
    "+test=credits +seed=6",
    "+test=reset_core +seed=8",
    "+test=reset_pcie +seed=33",
    "+test=review +seed=10",
]

# layout part
[vars]
eco = "build/b0_1ghz/eco"
b0_netlist = "build/b0_1ghz/synth/estevan_wce.v"

[files]
synth = "$b0_netlist"
def = "$eco/final.def"
gds = "$eco/final.gds"

# THE ECO ON THE A0 LAYOUT
# The A0 routed DEF is copied beside the result, so the run compares against
# the database that the ECO started from.
[frozen]
start = "$eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_write_path.u_config_regs.pair_mode*", "u_write_path.u_config_regs.error_status*3*"]
reason = "B0 adds the CTRL pair-mode flop and the ERR_STATUS refusal flop, each a new sink of an existing clk_core leaf"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 150

# PLANTED FAULTS
# A copy whose closed lists outlive a PCIe-domain reset must fail the reset
# runs. The fault goes into rtl/, so the B0 copy of the RTL is made again.
[[fault]]
patch = "tests/cases/reset_closed_lists_kept.patch"
build = "make b0-bench-src GRADE=1ghz"
fails = "bench"
