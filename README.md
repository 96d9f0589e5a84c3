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

![placement of area_r2 by unit](doc/layout.png)

The placement of A0 (run `area_r2`), routing and supplies hidden: the
line-buffer SRAMs (dark red) and FIFO SRAMs (dark green) in two pairs of
columns, the write path (yellow) in the north-west, the open-line table
(green) between and east of the columns, the closed lists (cyan) in the
south, the drain (magenta), the egress port (purple) in the east and the
pass-through flops (blue) fenced along the west and east edges. The routed
layout and the congestion map are in `runs/`.

## Targets and results

A0 is the layout of run `area_r2` and B0 the ECO made on it, both built
from commit 4d95ec0 (the ECO's hold margins set in 9d3c0e2, which left its
layout unchanged). Sign-off figures come from run `record_r1`, one whole
sign-off of both revisions from a clean clone, which also wrote
`runs/signoff.csv`; the release run `release_r6` found every one of them
equal. Figures marked (flow) come from our own reports on the
extracted wires, the scan shift and floorplan figures from the make targets
named, and the cell counts from `make area-report` and `make layout-reports`.
Release 1.0.1's figures are in `RELEASE.rst`, and `runs/README.rst` holds the
table of runs.

| target | specification | A0 | B0 |
|---|---|---|---|
| `clk_core` setup, SS, 5% OCV, 35 ps uncertainty | 900 MHz, slack at least 0 | +33.0 ps | +23.6 ps |
| `clk_pcie` setup, SS | 1.0 GHz, slack at least 0 | +38.9 ps | +38.9 ps |
| hold at FF, 8 ps uncertainty | slack at least 0; the block keeps 6 ps for flat timing at the top | `clk_core` +8.9 ps functional, +8.1 ps scan; `clk_pcie` +7.1 ps functional (an egress FIFO SRAM address), +11.9 ps scan | `clk_core` +8.4 ps functional, +9.3 ps scan; `clk_pcie` +7.1 ps functional, +11.9 ps scan |
| scan shift mode | 100 MHz, 2.0 ns port budgets | setup +7.65 ns; 32 chains of at most 500 flops shift (`make scan-sim`) | the two new flops on chains 20 and 22 (500 flops each); shift passes (`make b0-eco-checks`) |
| port budgets, drivers and loads | ingress 500/550 ps, egress 450/400 ps, pass-through 450/400 ps | sdc, constrained and exceptions pass | as A0 |
| throughput | one combinable write per core cycle | `ingress_accept_pct` 100 | 100 |
| loop slack kept for B0 | at least 30 ps at SS | 65.5 ps (flow) | 64.9 ps (flow) |
| outline | die's west and east edges 1.4 times north and south; 52% at the start | die 133.38 x 186.84 um (24,921 um2, limit 24,950), ratio 1.4008; core 129.06 x 180.63 um, 52.0% | frozen, the same |
| pin sides and layers | ingress and `rxd_in` west, egress and `rxd_out` east, the rest north; signals M1 to M7 | 2,548 pins on their sides (`make check-floorplan`) | frozen, the same |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.32% VDD, 1.21% VSS | 1.32% VDD, 1.21% VSS |
| clock pin slew at TT | at most 60 ps | 42.6 ps | 42.6 ps |
| SLVT share | at most 25% of cells | 3.5% (2,009 of 57,018) | — |
| ECO size | at most 150 cells added or moved | — | 100 added, 0 moved, 13 resized; new flops on existing leaves and chains, clock tree frozen |
| size | about 49,000 placed cells, 19 SRAMs | 57,037 cells without fill and taps (65,980 at 1.0.1; breakdown in the plan, Measured size) | 57,137 |
| hold buffers and register output inverters | at most 9,078, half of 1.0's 18,156 | 10,084 (2,244 and 7,840), missed (Status) | — |
| power, workload at TT | — | 153.5 mW: 27.4 mW of logic, 126.1 mW of SRAMs by their stated figures (156.2 and 30.1 mW at 1.0.1) | 153.6 mW, 27.4 mW of logic |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 96.7% and 95% | 100% and 100%; 96.7% and 95% by B0's own runs |
| DRC, LVS, equivalence, gate-level bench | clean | pass | pass |

## Status

Release 1.2, a 1 GHz grade of A0 and B0 for the same slot, is in progress
and not released. Done so far: the grade's locked limits, configurations,
constraints and build folders (`make ... GRADE=1ghz`); its first layout with
release 1.1's settings, which closes (run `grade_r1`, `runs/grade_r1.rst`);
the byte-for-byte rebuild of the 900 MHz part (run `rebuild_900`,
`runs/rebuild_900.rst`, and `make rebuild-check`); and the whole sign-off of
the 1 GHz A0 from a clean clone, `SIGNOFF PASS estevan_wce_1ghz: 29 passed`
with its figures recorded (run `record_1ghz_r2`, `runs/record_1ghz_r2.rst`:
setup +33.6 ps, hold +7.5 ps, 163.31 mW, SLVT 3.9%). Open for 1.2: the
recorded whole sign-off of the 1 GHz B0, the release-bar run of all four
configurations from a clean clone of one commit (about 7 h 30 min, since the
1 GHz timing audits take 3 h 15 min), the hand-off of both grades from a
clean clone (the last one, `handoff_1ghz_r1`, ran from a working tree with
uncommitted changes), and the release notes. `make ci` passed from a fresh
clone of commit 464a383 with an empty HOME (run `ci_r8`: `ci: 8 passed,
0 failed`, 864 s); the later commits change only run records. Weaknesses found on the way: mutant 12 (the early core
reset held off) escapes the locked testbench at 1.0 ns and is caught only by
`make reset-seeds GRADE=1ghz` (`runs/mutants.rst`).

Release 1.1 (`RELEASE.rst`) is signed off from commit 663839e in run
`release_r6` (`runs/release_r6.rst`): one `make signoff` from a clean clone
with an empty build folder and an empty HOME, both revisions in one call,
with the release bars, in 1 h 50 min 54 s. A0 ended `SIGNOFF PASS
estevan_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
and B0 `SIGNOFF PASS estevan_wce_b0: 31 passed; not applicable: antenna,
rebuilt, levels`, every recorded figure equal to run `record_r1`'s. Since
release 1.0.1 (commit 4a761d7) the layout was redone to recover the area and
power of hold padding, with the same RTL, testbench, outline, pins and limits
(run `area_r2`, `runs/area_r2.rst`):

- Hold is repaired with the kit's HB delay cells, after the clock tree on
  wires estimated with the clock nets on M5 and again on the extracted wires
  after routing, both to 10 ps at FF. Release 1.0.1 padded to 16 ps, with
  buffers, on estimates that read hold up to 22 ps low at one endpoint in 20. Port buffers, other
  repair and the clock tree keep the platform's cell list.
- The scan chains are stitched again after the clock tree, leaf by leaf, so
  that each scan input is driven from its own clock leaf.
- Hold buffers fell from 11,012 (943 um2) to 2,244 (196 um2), scan paths
  from 3,723 to 74; the block has 57,037 cells without fill and taps against
  65,980, and its logic draws 27.4 mW against 30.1 mW.
- The hand-off writes one stand-alone SDC for each mode and corner, and every
  port slack equals the project's constraints read at that corner (run
  `handoff_r6`, `runs/handoff_r6.rst`; up to 25.7 ps apart in run
  `handoff_r4`).
- Sign-off's shift mode times all 15,142 scan inputs at SS, TT and FF (run
  `release_r5`'s timing tables). The 2,677 scan inputs that run `area_r1`
  found untimed were untimed only in a trial under openroad's timer, so the
  shift constraints are unchanged.
- Run `record_r1` (`runs/record_r1.rst`) signed off both revisions from a
  clean clone without the release bars and recorded their figures:
  `SIGNOFF PASS estevan_wce: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record` and `SIGNOFF PASS estevan_wce_b0: 30 passed;
  not applicable: antenna, rebuilt, levels, record`.
- `make ci` passed from a fresh clone with an empty HOME (commit 0955c7b,
  452 s, and commit 6149272, the last before this note, 540 s: each
  `ci: 7 passed, 0 failed`).

Still open or weak:

- Hold buffers and register output inverters: 10,084 against the target of
  9,078. The 7,840 inverters are structural: SDFH has only QN, sign-off's
  `equiv` and `rtl` pair registers by stored value, so no register may store
  the complement, and the logic already takes QN wherever the complement
  serves. A layout whose registers stored the complement (3,392 inverters
  fewer) failed both checks. The count of inverters rose from 7,144 only
  because 1.0.1 had hold buffers between 768 registers and their inverters.
  Clocking the SRAMs or the first `rxd` stage a level earlier was tried and
  taken back (`runs/area_r2.rst`, Attempts that did not stand).
- Size: 57,037 cells against the 49,000 planned (limit 98,000), with 15,142
  scan flops, their 7,840 output inverters and 2,244 hold cells.
- After the two random PCIe-domain resets of `reset_pcie`, up to 105 packets
  have no sign of being processed, so the first counter read after them
  accepts a range up to 106 wide (run `reset_seeds_r1`,
  `runs/reset_seeds.rst`). The specification allows no tighter bound without
  such a sign. A later phase holds one reset check to a range of 6.
- The specification fixes the cycle from which a mode write is taken only
  behind one write that fills a whole line. The other cases measured in run
  `b0_ctrl_sweep_r1` (`runs/mutants.rst`, Mode-write boundary) are recorded,
  not specified, and no back-pressure case was measured.
- The equivalence checker gives no answer on the ECO's routed netlist
  against the B0 RTL in one step. `make b0-eco-equiv` proves it in two,
  through the B0 synthesis netlist, and sees a netlist with one gate changed
  fail (`runs/b0_eco.rst`, Equivalence); sign-off's `equiv` proves it against
  the synthesis.
- Sign-off's `rtl` check rests 130 of 49,795 compare points on 20,000 random
  cycles rather than a proof (129 at 1.0.1; the new one is
  `pending_count[10][0]` of `order_control`, beside the other bits of those
  counters), and its DRC deck ran on 54 of the die's 266 windows
  (`runs/record_r1.rst`, Notes from the reports).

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
| `make threshold-report` | RVT, LVT and SLVT cells of the routed block by unit, with their leakage at TT from a sign-off run's instance power table (`THRESHOLD_POWER`); `REPORT_BASE=build/b0.../eco` for B0 |
| `make clock-slack` | the worst setup at SS and hold at FF of each clock, functional paths and scan inputs apart, from a sign-off run's timing tables (`REPORT_SIGNOFF`, by default `build/signoff/NAME`) |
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
