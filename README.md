# Estevan-WCE

`estevan_wce` is the posted write-combining and ordering engine of a 400G
SmartNIC's PCIe Gen5 x16 host interface. Engines post small writes on
`clk_core` (900 MHz); the block merges them into 64-byte lines in a 24-entry
open-line table, keeps per-stream order across barriers and partial writes,
and drains the lines as memory-write TLPs of up to 256 bytes into `clk_pcie`
(1.0 GHz), released against posted credits. A 576-bit receive DMA bus passes
through in two flop stages. It is one flat hard block on ASAP7 with 19
`fakeregfile_64x64` SRAMs, placed twice on the chip. It ships in two
revisions: A0, and B0, which adds pair mode by an ECO on the routed A0 layout.

![placement of layout_r8 by unit](doc/layout.png)

The placement of A0 (run `layout_r8`), routing and supplies hidden: the
line-buffer SRAMs (dark red) and FIFO SRAMs (dark green) in two pairs of
columns, the write path (yellow) in the north-west, the open-line table
(green) between and east of the columns, the closed lists (cyan) in the
south, the drain (magenta), the egress port (purple) in the east and the
pass-through flops (blue) fenced along the west and east edges. The routed
layout and the congestion map are in `runs/`.

## Targets and results

A0 is the layout of run `layout_r8` and B0 the ECO of run `b0_eco` on it,
both built from commit 4ff489f. In the A0 column, sign-off figures come from
run `layout_full_r9`; in the B0 column from run `b0_full_r2`. Figures marked
(flow) come from our own reports on extracted wires of `layout_r8` and
`b0_eco`, the scan shift and floorplan figures from the make targets named,
and the cell counts from `make layout-reports` on `layout_r8`. Run
`release_r5` (release 1.0.1, commit 4a761d7) rebuilt both from a clean clone
and found every recorded sign-off figure equal.
`runs/signoff.csv` holds the recorded figures of both, and `runs/README.rst`
the table of runs.

| target | specification | A0 | B0 |
|---|---|---|---|
| `clk_core` setup, SS, 5% OCV, 35 ps uncertainty | 900 MHz, slack at least 0 | +37.2 ps | +36.8 ps |
| `clk_pcie` setup, SS | 1.0 GHz, slack at least 0 | +36.0 ps | +36.0 ps |
| hold at FF, 8 ps uncertainty | slack at least 0; the block keeps 6 ps for flat timing at the top | +10.3 ps `clk_core` (functional path), +14.7 ps `clk_pcie`; scan paths +11.7 ps | +11.7 ps `clk_core`, +14.7 ps `clk_pcie` |
| scan shift mode | 100 MHz, 2.0 ns port budgets | setup +7.64 ns; 32 chains of at most 500 flops shift (`make scan-sim`) | the two new flops on chains 20 and 22 (501 flops each); shift passes (`make b0-eco-checks`) |
| port budgets, drivers and loads | ingress 500/550 ps, egress 450/400 ps, pass-through 450/400 ps | sdc, constrained and exceptions pass | as A0 |
| throughput | one combinable write per core cycle | `ingress_accept_pct` 100 | 100 |
| loop slack kept for B0 | at least 30 ps at SS | 71.7 ps (flow) | 70.5 ps (flow) |
| outline | die's west and east edges 1.4 times north and south; 52% at the start | die 133.38 x 186.84 um (24,921 um2, limit 24,950), ratio 1.4008; core 129.06 x 180.63 um, 52.0% | frozen, the same |
| pin sides and layers | ingress and `rxd_in` west, egress and `rxd_out` east, the rest north; signals M1 to M7 | 2,548 pins on their sides (`make check-floorplan`) | frozen, the same |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.32% VDD, 1.21% VSS | 1.32% VDD, 1.21% VSS |
| clock pin slew at TT | at most 60 ps | 41.4 ps | 41.4 ps |
| SLVT share | at most 25% of cells | 4.0% (2,643 of 65,961) | — |
| ECO size | at most 150 cells added or moved | — | 100 added, 0 moved, 3 resized; new flops on existing leaves and chains, clock tree frozen |
| size | about 49,000 placed cells, 19 SRAMs | 65,980 cells without fill and taps (breakdown in the plan, Measured size) | 66,080 |
| power, workload at TT | — | 156.2 mW | 156.3 mW |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 96.7% and 95% | 100% and 100%; 96.7% and 95% by B0's own runs, which a release run counts (runs `b0_mut_r2` and `release_r5`; 90% and 90% at release 1.0) |
| DRC, LVS, equivalence, gate-level bench | clean | pass | pass |

## Status

Release 1.0.1 (`RELEASE.rst`), signed off from commit 4a761d7 in run
`release_r5` (`runs/release_r5.rst`): one `make signoff` from a clean clone
with an empty build folder and an empty HOME, both revisions in one call,
with the release bars, in 1 h 40 min. Since release 1.0 (commit 147f54b)
the RTL, constraints, flow and ECO are unchanged, and so are the layouts:
A0 is the layout of run `layout_r8` at the specified outline and B0 the ECO
of run `b0_eco` on it. A clean clone of commit 147f54b rebuilt both DEFs
and netlists byte for byte equal to those of `release_r5`. What changed is
the testbench, its model and the B0 bench patch, a planted reset fault that
both sign-off configurations now run, a further reset seed in B0's extra
bench, two report and seed targets, and documents.

- A0 is signed off: `SIGNOFF PASS estevan_wce: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels` (run `release_r5`), every recorded
  figure equal to that of run `layout_full_r9`. The faults check, not
  applicable at 1.0, passes: the PCIe-reset bench catches a copy of the RTL
  whose closed lines outlive a PCIe-domain reset. Its own checks pass: the
  floorplan check (52.0% within one point, die and core ratio within half a
  row of 1.4), the scan shift through all 32 chains of the routed netlist,
  the X check, the SLVT share and the clock skew and insertion check.
- B0 is signed off: `SIGNOFF PASS estevan_wce_b0: 31 passed; not
  applicable: antenna, rebuilt, levels` (run `release_r5`), every recorded
  figure equal to that of run `b0_full_r2`, with the ECO goal at 100 of 150
  and the clock tree, pins and outline frozen against A0. Its own list of
  runs now catches 29 of 30 mutants and 19 of 20 in control logic (27 and 18
  at 1.0), and it catches the planted reset fault too. Its own checks pass
  (`make b0-eco-checks`; `make b0-traces` in run `reset_seeds_r2`).
- The testbench's model now takes a write accepted before a PCIe-domain
  reset as processed only on evidence that the interface specification ties
  to processing (`runs/reset_seeds.rst`). `reset_pcie` at seed 33, which
  failed at 1.0, is in the design's list. Outside CI, both reset tests
  passed at 100 further seeds each on A0 (run `reset_seeds_r1`), and on B0
  in pair mode at seeds 100 to 299, 17 and 165 (404 runs, run
  `reset_seeds_r2`).
- `make ci` passed from a fresh clone with an empty HOME (commit bd40d7f,
  394 s: `ci: 7 passed, 0 failed`).
- `make handoff` from a clean clone (commit 12d07e2) wrote both hand-off
  folders in 25 minutes, and it was not run again at 1.0.1. Its SDC kept one
  reference pin for the three corners, where sign-off picks one per corner,
  so single port slacks moved by up to 25.7 ps (run `handoff_r4`). Since
  1.0.1 the hand-off writes one stand-alone SDC for each mode and corner,
  and every port slack must equal sign-off's reading at that corner
  (integration notes, Constraints).
- Release 1.0's own runs stay as recorded: `layout_full_r9` and `b0_full_r2`
  (the figures above), and the clean-clone runs `release_r2` and
  `release_r3` (`runs/release_r2.rst`).

Still open or weak:

- Size: 65,980 cells against the 49,000 planned (limit 98,000). Hold buffers
  for the 16 ps margin (11,012) and inverters on QN-only scan flops (7,144)
  make most of the difference (the plan, Measured size). Run `area_r1`
  (`runs/area_r1.rst`) sorts them: 4,925 hold buffers sit on input port
  paths, all needed (worst -35.5 ps at FF without them), while most of the
  3,723 on scan paths only keep the 16 ps margin.
- After the two random PCIe-domain resets of `reset_pcie`, up to 105 packets
  have no sign of being processed, so the first counter read after them
  accepts a range up to 106 wide (run `reset_seeds_r1`,
  `runs/reset_seeds.rst`). The specification allows no tighter bound without
  such a sign. A later phase holds one reset check to a range of 6.
- The specification fixes the cycle from which a mode write is taken only
  behind one write that fills a whole line. The other cases measured in run
  `b0_ctrl_sweep_r1` (`runs/mutants.rst`, Mode-write boundary) are recorded,
  not specified, and no back-pressure case was measured.
- In the area report's trial under openroad's timer, 2,677 scan inputs of
  registers behind clock gates were left untimed in shift mode; the router's
  timer, which the report uses, times all 3,601 scan endpoints, the worst at
  +12.4 ps at FF on routed wires (run `area_r1`). How sign-off's own timer
  treats them was not examined.
- The equivalence checker gives no answer on the ECO's routed netlist
  against the B0 RTL in one step. `make b0-eco-equiv` proves it in two,
  through the B0 synthesis netlist, and sees a netlist with one gate changed
  fail (run `b0_eco_equiv_r3`, `runs/b0_eco.rst`, Equivalence); sign-off's
  `equiv` proves it against the synthesis.
- Sign-off's notes stand as at 1.0 (`runs/release_r5.rst`, Notes from the
  reports): its `rtl` check rests 129 of 49,795 compare points on 20,000
  random cycles rather than a proof, and its DRC deck ran on 54 of the die's
  266 windows.
- The limits' comment gives the die as 133.38 x 186.73 um, which is not a
  whole number of rows; the die is 186.84 um tall (692 rows), and the area
  goal (at most 24,950 um2) passes with 24,921 um2.

## Documents

- `doc/interface.rst`: ports, packets, TLP format, credits, registers, resets
  and outcomes where requests meet (the specification to verify from).
- `doc/plan.rst`: units, pipeline, close port, drain, egress, sizes and
  margins, floorplan, power, clocks, scan, B0 provisions, model check.
- `doc/design_review.rst`: the review cases, their fixes and the tests that
  cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `RELEASE.rst`: the release notes.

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
| `make views` | the A0 timing views of the routed block |
| `make handoff HANDOFF_RUN=NAME` | hand-off folders of A0 and B0: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, a stand-alone SDC per mode and corner, and a manifest |
| `make signoff` | every stage to GDS, the whole sign-off of A0 and its own checks, then the B0 ECO, its whole sign-off and its own checks, both with the release bars (`SIGNOFF_FLAGS=` for a plain run); `make signoff-a0` and `signoff-b0` run one revision |
| `make b0-src`, `b0-synth`, `b0-eco` | the B0 RTL (the A0 RTL with `eco/b0/rtl.patch`), its synthesis, and the ECO on the routed A0 layout |
| `make b0-bench`, `b0-traces`, `b0-eco-checks` | the B0 testbench runs, the A0 port traces held on B0 cycle for cycle, and scan shift and X check on B0 |
| `make layout-reports` | cell classes, functional and scan hold, room around the units, pictures, congestion map and IR per rail |
| `make area-report` | hold buffers by path class with their endpoints' hold slack at FF with and without them, and the inverters on register outputs by load, into `build/area` (about 20 s) |
| `make bench` | the testbench's twelve runs in the simulator |
| `make reset-seeds`, `b0-reset-seeds` | both reset tests at more seeds (`SEEDS`, 100 to 159 by default), on A0 and on B0 in pair mode (outside CI, about 30 s) |
| `make scan-sim`, `make xcheck`, `make check-cases` | scan shift through every chain, the four-state X check, and the bad inputs each must catch |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | proofs that the two mutant survivors equal the RTL, and that a bad mutant is caught (outside CI, about 26 minutes) |
| `make routed-equiv`, `make b0-eco-equiv` | equivalence of A0's routed netlist with the A0 RTL, and of the ECO's with the B0 RTL through the B0 synthesis, each also on a copy with one gate changed that must fail (outside CI, about 3 and 5 minutes) |
| `make b0-mutant-proofs` | the same on B0's copy of the drain (outside CI, about 40 minutes) |
| `make handoff-corners-A0`, `-B0` | after `make handoff`: each port's slack with the stand-alone SDC of each corner against the project's constraints read at that corner; fails if any port moved |

Needed on the machine: the `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3. `make
model` also needs Debian's `rumur`, and `make mutant-proofs` SymbiYosys with
ABC. The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are described in `tools/README.rst`; nothing
outside `tools/` names them.
