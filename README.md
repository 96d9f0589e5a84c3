# Estevan-WCE

`estevan_wce` is the posted write-combining and ordering engine of a 400G
SmartNIC's PCIe Gen5 x16 host interface. Engines post small writes on
`clk_core` (900 MHz); the block merges them into 64-byte lines in a 24-entry
open-line table, keeps per-stream order across barriers and partial writes,
and drains the lines as memory-write TLPs of up to 256 bytes into `clk_pcie`
(1.0 GHz), released against posted credits. A 576-bit receive DMA bus passes
through in two flop stages. It is one flat hard block on ASAP7 with 19
`fakeregfile_64x64` SRAMs, placed twice on the chip.

![routed layout](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
`layout_r3` is the routed layout of the frozen RTL. `layout_full_r4` and
`layout_full_r5` are whole sign-off runs on it, and `runs/signoff.csv` holds
their recorded figures.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup, SS with 5% OCV and 35 ps uncertainty | 900 MHz, slack at least 0 | +29.0 ps in sign-off (+19.0 ps in the flow's final report); slack passes in both modes at SS, TT and FF | `layout_full_r4`, `layout_r3` |
| `clk_pcie` setup, SS | 1.0 GHz, slack at least 0 | +22.3 ps in sign-off (+15.6 ps in the flow) | `layout_full_r4`, `layout_r3` |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.8 ps `clk_core`, +8.8 ps `clk_pcie` in sign-off, both on scan paths (+8.3 and +9.0 ps in the flow) | `layout_full_r4`, `layout_r3` |
| scan shift mode | 100 MHz, 2.0 ns port budgets | setup +7.65 ns, hold +5.8 ps; 32 chains of at most 539 flops shift correctly | `layout_full_r4`, `make scan-sim` |
| port budgets, drivers and loads | ingress 500/550 ps, egress 450/400 ps, pass-through 450/400 ps | sdc, constrained and exceptions pass; port registers within 10.8 ps (`clk_core`) and 12.6 ps (`clk_pcie`) of the mean clock arrival at SS | `layout_full_r4` |
| throughput | one combinable write per core cycle | `ingress_accept_pct` 100 | bench run `workload` |
| SLVT share | at most 25% of cells | 2.1% (1,290 of 61,330) | `layout_r3` |
| outline | rectangle, west/east edges 1.4 times north/south | core 132.4 x 185.5 um, ratio 1.401 | `trial_synthesis` |
| starting utilization | 52% | 49.4% (outline sized for 32 entries, see below) | `trial_synthesis` |
| pin sides | ingress and `rxd_in` west, egress and `rxd_out` east, clocks, resets, scan north | 2,548 pins on their sides | `make check-floorplan` |
| routing layers | signals M1 to M7, M8 and M9 power only | passes | `layout_full_r4` |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.15% VDD, 1.23% VSS | `layout_full_r4` |
| clock pin slew at TT | at most 60 ps | 41.3 ps in sign-off (42.0 ps in our clock check) | `layout_full_r4`, `layout_r3` |
| loop slack kept for B0 | at least 30 ps at SS | 58.2 ps | `layout_r3` |
| size | about 49,000 placed cells, 19 SRAMs | 61,330 cells without fill and taps, 19 SRAMs | `layout_r3` |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches; 96.7% of mutants (95% of control mutants) killed; the two survivors proved equal to the RTL (`runs/mutants.rst`) | `layout_full_r4`, `mutant_proofs` |
| DRC, LVS, equivalence, gate-level bench | clean | pass | `layout_full_r4` |

## Status

The block is signed off: the whole sign-off of `layout_r3` ended
`SIGNOFF PASS` in run `layout_full_r5`, with nothing on a pending list
(`runs/layout_full_r4.rst`). The slow-corner timing audit behind `clocks`,
`sdc`, `constrained` and `exceptions` takes about 1 hour 40 minutes on this
layout, so `patience` in the configuration is 6.

- The RTL is frozen at commit 7fed2dd. Changes after it go into `eco/` as
  patches.
- The block holds 61,330 cells, about 25% over the planned 49,000, even with
  `OPEN_LINES` at its lowest accepted value of 24. Most of the excess is the
  inverters that QN-only scan flops need and 6,400 hold buffers on scan paths
  (`runs/trial_synthesis.rst`).
- The outline was derived from the 32-entry synthesis, so the 24-entry block
  starts at 49.4%. At 52% the 24-entry synthesis gives a core of
  129.06 x 180.63 um and a die of 133.38 x 184.95 um; the layout moves to it
  once the outline is fixed in the limits.
- Still to come: the B0 change (estimated at about 50 cells in
  `runs/b0_estimate.rst`), its testbench runs, and the ECO run.

## Documents

- `doc/interface.rst`: ports, packets, TLP format, credits, registers, resets
  and outcomes where requests meet (the specification to verify from).
- `doc/plan.rst`: units, pipeline, close port, drain, egress, sizes and
  margins, floorplan, power, clocks, scan, B0 provisions, model check.
- `doc/design_review.rst`: the review cases, their fixes and the tests that
  cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs sign-off's source checks (lock, design, testbench), the flow through
global placement with its constraint, macro and supply checks, equivalence of
the placed netlist with the RTL, early sign-off on the placed DEF, and the
floorplan and scan check, and ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the layout stages; each is redone only when the content of its inputs changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage to GDS, then the whole sign-off and the own checks |
| `make bench` | the testbench's twelve runs in the simulator |
| `make scan-sim`, `make xcheck`, `make check-cases` | scan shift through every chain, the four-state X check, and the bad inputs each must catch |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | proofs that the two mutant survivors equal the RTL, and that a bad mutant is caught (outside CI, about 26 minutes) |

Needed on the machine: the `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3. `make
model` also needs Debian's `rumur`, and `make mutant-proofs` SymbiYosys with
ABC. The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are described in `tools/README.rst`; nothing
outside `tools/` names them.
