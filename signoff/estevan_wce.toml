include = "signoff/estevan_wce.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/estevan_wce/synth/estevan_wce.v"
def = "build/estevan_wce/final.def"
gds = "build/estevan_wce/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification leaves the scan ports free in functional mode. They keep
# the layout's budget of a fifth of the core period, so that every port is timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.22]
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
scheme = "other"
from = ["rst_core_n", "rst_pcie_n"]
modes = ["shift"]
reason = "in shift mode the scan muxes take the synchronizers' first stages off the reset pins"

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
