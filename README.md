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

The block comes in two speed grades with the same outline, pins, SRAMs and
function: the 900 MHz part (release 1.1, frozen) and the 1 GHz grade, with
`clk_core` at 1.0 ns and every other target unchanged. Each grade has A0 and
its B0 ECO.

At 900 MHz, A0 is the layout of run `area_r2` and B0 the ECO made on it,
both built from commit 4d95ec0 (the ECO's hold margins set in 9d3c0e2,
which left its layout unchanged); a clean clone of today's tree rebuilds
both byte for byte (`make rebuild-check`, run `handoff_r7`). Their sign-off
figures come from run `record_r1`, which wrote `runs/signoff.csv`; the
release run `release_r6` found every one of them equal. The 1 GHz A0's
sign-off figures come from run `record_1ghz_r2` and the 1 GHz B0's from run
`record_b0_1ghz_r2`, each a whole sign-off from a clean clone that wrote its
rows of `runs/signoff.csv` (the B0 run failed on `equiv` alone, now a listed
tool item; Status). Per-clock slack (`make clock-slack`), power by
part (sign-off's instance table), leakage and thresholds by unit (`make
threshold-report`) and cell counts (`make layout-counts`) of all four come
from run `figures_r1` (`runs/figures_r1.rst`), on layouts rebuilt byte for
byte. Figures marked (flow) come from our own reports on the extracted
wires. Release 1.0.1's figures are in `RELEASE.rst`, and `runs/README.rst`
holds the table of runs.

| target | specification | 900 MHz A0 | 900 MHz B0 | 1 GHz A0 | 1 GHz B0 |
|---|---|---|---|---|---|
| `clk_core` setup, SS, 5% OCV, 35 ps uncertainty | 900 MHz (1.0 GHz for the 1 GHz grade), slack at least 0 | +33.0 ps | +23.6 ps | +33.6 ps | +32.0 ps |
| `clk_pcie` setup, SS | 1.0 GHz, slack at least 0 | +38.9 ps | +38.9 ps | +47.0 ps | +47.0 ps |
| hold at FF, 8 ps uncertainty, `clk_core` | slack at least 0; the block keeps 6 ps for flat timing at the top | +8.9 ps functional, +8.1 ps scan | +8.4 ps functional, +9.3 ps scan | +7.5 ps functional (a line-buffer SRAM read address), +8.5 ps scan | +7.5 ps functional, +8.5 ps scan |
| hold at FF, `clk_pcie` | as above | +7.1 ps functional (an egress FIFO SRAM address), +11.9 ps scan | +7.1 ps, +11.9 ps | +9.5 ps functional, +11.6 ps scan | +9.6 ps, +11.6 ps |
| scan shift mode | 100 MHz, 2.0 ns port budgets; 32 chains of at most 600 flops | setup +7.65 ns; 32 chains of at most 500 flops shift (`make scan-sim`) | the two new flops on chains 20 and 22 (500 flops each); shift passes (`make b0-eco-checks`) | setup +7.56 ns; 32 chains of at most 500 flops shift at 1.0 ns | the two new flops on chain 23 (501 flops); shift passes |
| port budgets, drivers and loads | ingress 500/550 ps, egress 450/400 ps, pass-through 450/400 ps | sdc, constrained and exceptions pass | as A0 | as the 900 MHz part, in ps | as A0 |
| throughput | one combinable write per core cycle | `ingress_accept_pct` 100 | 100 | 100 | 100 |
| loop slack kept for B0 | at least 30 ps at SS | 65.5 ps (flow) | 64.9 ps (flow) | 71.0 ps (flow) | 70.6 ps (flow) |
| outline | die's west and east edges 1.4 times north and south; 52% at the start | die 133.38 x 186.84 um (24,921 um2, limit 24,950), ratio 1.4008; core 129.06 x 180.63 um, 52.0% | frozen, the same | the same die, core, pins and SRAMs (`make drop-in`); synthesis at 51.9% of the core | frozen, the same |
| pin sides and layers | ingress and `rxd_in` west, egress and `rxd_out` east, the rest north; signals M1 to M7 | 2,548 pins on their sides (`make check-floorplan`) | frozen, the same | the same 2,548 pins | frozen, the same |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.32% VDD, 1.21% VSS | 1.32% VDD, 1.21% VSS | 1.37% VDD, 1.26% VSS | 1.37% VDD, 1.26% VSS |
| clock pin slew at TT | at most 60 ps | 42.6 ps | 42.6 ps | 34.3 ps (flow); sign-off's clocks check passes | 33.9 ps; clock tree frozen |
| SLVT share | at most 25% of cells | 3.5% (2,009 of 57,018) | 3.5% (2,016 of 57,118) | 3.9% (2,235 of 56,843) | 3.9% (2,242 of 56,945) |
| ECO size | at most 150 cells added or moved | — | 100 added, 0 moved, 13 resized; new flops on existing leaves and chains, clock tree frozen | — | 105 added, 0 moved, 3 removed; new flops on existing leaves and chains, clock tree frozen |
| size | about 49,000 placed cells, 19 SRAMs | 57,037 cells without fill and taps (65,980 at 1.0.1; breakdown in the plan, Measured size) | 57,137 | 56,862 | 56,964 |
| hold buffers and register output inverters | at most 9,078, half of 1.0's 18,156 | 10,084 (2,244 and 7,840), missed (Status) | 10,087 (2,244 and 7,843) | 10,360 (2,268 and 8,092), missed | 10,362 (2,268 and 8,094) |
| power, workload at TT | — | 153.54 mW: 27.4 mW of logic, 126.1 mW of SRAMs by their stated figures | 153.56 mW, 27.4 mW of logic | 163.31 mW: 29.6 mW of logic, 133.7 mW of SRAMs | 163.33 mW, 29.6 mW of logic |
| leakage of the logic at TT | — | 52.1 uW, 36.0 uW of it in SLVT cells | 52.2 uW, 36.0 uW SLVT | 47.9 uW, 32.5 uW SLVT | 48.0 uW, 32.6 uW SLVT |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 96.7% and 95% | 100% and 100%; 96.7% and 95% by B0's own runs | pass at 1.0 ns (run `record_1ghz_r2`) | 100% and 100%; 96.7% and 95% |
| DRC, LVS, equivalence, gate-level bench | clean | pass | pass | pass | DRC, LVS, rtl and gate-level pass; sign-off's `equiv` open (32 registers undecided, a tool item; `make b0-eco-equiv` proves them) |

## Status

Release 1.2, a 1 GHz grade of A0 and B0 for the same slot, is built,
handed off and signed off except for one open item, and is not released:
its release-bar run has not been made. State by item:

- 1 GHz A0: `SIGNOFF PASS estevan_wce_1ghz: 29 passed` from a clean clone,
  figures recorded (run `record_1ghz_r2`, `runs/record_1ghz_r2.rst`).
- 1 GHz B0: every check of its whole sign-off passes but one (run
  `record_b0_1ghz_r2`, `runs/record_b0_1ghz_r2.rst`): sign-off's `equiv`
  leaves bits of the order control's pending counts undecided, where the
  ECO keeps the 1 GHz A0's adder tree and the B0 synthesis maps its own
  (32 registers undecided after 1 h 56 min). This is listed in `signoff/pending` as a tool item, so B0
  ends `SIGNOFF OPEN`, not `SIGNOFF PASS`, and a release-bar run of it
  fails until the item is closed. Our own check stands in: `make
  b0-eco-equiv GRADE=1ghz` proves the ECO netlist equal to the B0 synthesis
  and that equal to the B0 RTL, and sees a netlist with one gate changed
  fail; sign-off's `rtl` check on B0 passes. Its figures are recorded from
  that run. B0's own checks pass at 1.0 ns (`make b0-eco-checks
  b0-traces routed-equiv GRADE=1ghz`: `SCAN PASS` through 15,144 flops,
  `XCHECK PASS`, SLVT 3.9%, 0 of 12 traces differ, `routed-equiv` equal and
  its bad copy different).
- Hand-off of both grades and revisions from one clean clone, every port
  within 0.001 ps of the project's constraints per corner, the two grades'
  abstracts the same and a moved pin refused, and the 900 MHz part rebuilt
  byte for byte equal to release 1.1 (run `handoff_r7`,
  `runs/handoff_r7.rst`).
- Per-clock slack, power split, thresholds and leakage of all four layouts:
  run `figures_r1` (`runs/figures_r1.rst`).
- `make ci` passed from fresh clones with an empty HOME of commit 64b1e4d
  (run `ci_r10`: `ci: 8 passed, 0 failed`, 1,065 s) and of commit 078d38a,
  which adds the tool item (run `ci_r11`: 8 passed, 0 failed, 1,255 s); the
  later commits change only documents.
- Not run: the release-bar sign-off of all four configurations from a clean
  clone of one commit. It takes more than a working session of six hours
  (about 2 h for the 900 MHz part, 3.5 h for the 1 GHz A0 and 2 h for the
  1 GHz B0 at patience 12), so it is to be made as `make signoff`, `make
  signoff-a0 GRADE=1ghz` and `make signoff-b0 GRADE=1ghz`, each from a clean
  clone of the same commit. The 900 MHz part's release-bar run of 1.2 is
  therefore not made yet; release 1.1's (run `release_r6`) stands for the
  same layouts.
- Weaknesses found on the way: mutant 12 (the early core reset held off)
  escapes the locked testbench at 1.0 ns and is caught only by `make
  reset-seeds GRADE=1ghz` (`runs/mutants.rst`); hold buffers and register
  output inverters are 10,360 on the 1 GHz A0 against the target of 9,078
  (10,084 at 900 MHz).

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
