# Estevan-WCE 1 GHz speed grade: the specification limits of the 900 MHz part with
# clk_core at 1.0 GHz in functional mode. Ports keep their budgets in ps, since the
# neighbours' delays do not shrink with the clock; outline, pins, layers, IR drop,
# scan shift and the cell ceiling are those of the 900 MHz part. Corners are the
# kit's SS, TT and FF.
kind = "block"
kit = "asap7"
cells = 98000                  # twice the planned 49,000 placed cells

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0                # 1 GHz speed grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_pcie"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_pcie"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rxd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# GOALS
[[goal]]
figure = "bench_ingress_accept_pct"   # FIGURE ingress_accept_pct from the workload run
min = 100

# OUTLINE
# Die 133.38 x 186.84 um (692 rows): west and east edges 1.4 times north and south, and a
# core of 129.06 x 180.63 um that the 24-entry netlist (7,673 um2 of cells and
# 4,448 um2 of SRAMs) fills to 52% at the start.
[[goal]]
figure = "die_area_um2"
max = 24950
