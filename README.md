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

![placement of the 900 MHz A0 by unit](doc/layout.png)

The placement of the 900 MHz A0 (run `record_r4`), routing and supplies hidden: the
line-buffer SRAMs (dark red) and FIFO SRAMs (dark green) in two pairs of
columns, the write path (yellow) in the north-west, the open-line table
(green) between and east of the columns, the closed lists (cyan) in the
south, the drain (magenta), the egress port (purple) in the east and the
pass-through flops (blue) fenced along the west and east edges. The routed
layout and the congestion map are in `runs/`.

## Targets and results

The block comes in two speed grades with the same outline, pins, SRAMs and
function: the 900 MHz part and the 1 GHz grade, with `clk_core` at 1.0 ns
and every other target unchanged. Each grade has A0 and its B0 ECO. All four
layouts build from today's tree: A0 at both grades with the open-line
table's miss rule of commit 39ab373 and the loop start points of commit
c00becf, B0 with the ECO of commit 90b6f4c.

The sign-off figures of A0 come from runs `record_r4` (900 MHz) and
`record_1ghz_r4` (1 GHz), and those of B0 from `record_b0_r5` and
`record_b0_1ghz_r5`: partial sign-off calls from clean clones that wrote
`runs/signoff.csv` (`runs/mend_r3.rst`). The whole sign-offs with the
release bars are listed under Status. Per-clock slack (`make clock-slack`),
thresholds and leakage (`make threshold-report`), IR (`make layout-ir`) and
cell counts (`make layout-counts`) are read from the same runs. Loop slack
is our own report on the extracted wires at SS (`make loop-slack`), marked
(flow). `runs/README.rst` holds the table of runs and `RELEASE.rst` the
figures of earlier releases.

A figure marked (estimate) has its worst path at an SRAM pin. The SRAM's only
timing view is typical (tt_1.0_25.0), with a constant 50 ps setup and hold,
which sign-off reads at SS and FF with twice the cells' derate; the SRAMs'
power is the 1.5 mW each that the specification gives.

| target | specification | 900 MHz A0 | 900 MHz B0 | 1 GHz A0 | 1 GHz B0 |
|---|---|---|---|---|---|
| `clk_core` setup, SS, 5% OCV, 35 ps uncertainty | 900 MHz (1.0 GHz for the 1 GHz grade), slack at least 0 | +28.7 ps | +27.0 ps | +31.2 ps | +31.0 ps |
| `clk_pcie` setup, SS | 1.0 GHz, slack at least 0 | +82.7 ps | +82.7 ps | +156.7 ps | +156.7 ps |
| hold at FF, 8 ps uncertainty, `clk_core` | slack at least 0; the block keeps 6 ps for flat timing at the top | +9.7 ps functional, +8.7 ps scan | +9.6 ps functional (estimate: a mask SRAM write data pin), +8.9 ps scan | +9.3 ps functional, +7.2 ps scan | +9.3 ps functional, +6.8 ps scan |
| hold at FF, `clk_pcie` | as above | +10.0 ps functional (estimate: an egress FIFO SRAM read address), +10.5 ps scan | +10.1 ps functional (estimate: the same SRAM pin), +10.5 ps scan | +10.8 ps functional, +12.9 ps scan | +10.8 ps functional, +12.9 ps scan |
| loop slack kept for B0 | at least 30 ps at SS | 112.1 ps (flow) | 48.1 ps (flow) | 78.2 ps (flow) | 52.3 ps (flow) |
| scan shift mode | 100 MHz, 2.0 ns port budgets; 32 chains of at most 600 flops | 32 chains of at most 500 flops shift (`make scan-sim`) | the two new flops on existing chains; shift passes through 15,144 flops (`make b0-eco-checks`) | 32 chains of at most 500 flops shift at 1.0 ns | shift passes through 15,144 flops |
| port budgets, drivers and loads | ingress 500/550 ps, egress 450/400 ps, pass-through 450/400 ps | `sdc`, `constrained` and `exceptions` pass | as A0 | `sdc`, `constrained` and `exceptions` pass (run `release_1ghz_r3`) | as 1 GHz A0 (run `release_b0_1ghz_r2`) |
| throughput | one combinable write per core cycle | `ingress_accept_pct` 100 | 100 | 100 | 100 |
| outline | die's west and east edges 1.4 times north and south; 52% at the start | die 133.38 x 186.84 um (24,921 um2, limit 24,950), ratio 1.4008; core 129.06 x 180.63 um, 52.0% | frozen, the same | the same die, core, pins and SRAMs; synthesis at 52.0% of the core | frozen, the same |
| pin sides and layers | ingress and `rxd_in` west, egress and `rxd_out` east, the rest north; signals M1 to M7 | 2,548 pins on their sides (`make check-floorplan`) | frozen, the same | the same 2,548 pins | frozen, the same |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.49% VDD, 1.21% VSS (estimate) | 1.50% VDD, 1.21% VSS (estimate) | 1.65% VDD, 1.26% VSS (estimate) | 1.65% VDD, 1.26% VSS (estimate) |
| clock pin slew at TT | at most 60 ps | 43.7 ps (flow) | clock tree frozen | 33.7 ps (flow) | clock tree frozen |
| SLVT share | at most 25% of cells | 2.4% (1,402 of 57,341) | 2.4% (1,405 of 57,456) | 5.3% (3,016 of 56,771) | 5.3% (3,032 of 56,894) |
| ECO size | at most 150 cells added or moved | — | 116 added, 1 removed, 0 moved; new flops on existing leaves and chains, clock tree frozen | — | 124 added, 1 removed, 0 moved; new flops on existing leaves and chains, clock tree frozen |
| size | about 49,000 placed cells, 19 SRAMs | 57,360 cells without fill and taps (breakdown in the plan, Measured size) | 57,475 | 56,790 | 56,913 |
| hold buffers and register output inverters | at most 9,078, half of 1.0's 18,156 | 10,175 (2,274 and 7,901), missed (Status) | 10,181 (2,276 and 7,905) | 10,069 (1,980 and 8,089), missed | 10,072 (1,980 and 8,092) |
| power, workload at TT | — | 153.52 mW (estimate) | 153.54 mW (estimate) | 163.17 mW (estimate) | 163.19 mW (estimate) |
| leakage of the logic at TT | — | 33.5 uW, 20.2 uW of it in SLVT cells | 33.6 uW, 20.2 uW SLVT | 62.3 uW, 46.9 uW SLVT | 62.6 uW, 47.1 uW SLVT |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% lines and branches; 29 of 30 and 20 of 20 mutants caught (survivor 19, `runs/mutants.rst`; run `release_a0_r9`) | 100% and 100%; 29 of 30 and 20 of 20 (survivor 19) | 100% lines and branches; 28 of 30 and 20 of 20 mutants caught (survivors 12 and 19) | 100% and 100%; 29 of 30 and 20 of 20 (survivor 19) |
| DRC, LVS, equivalence, gate-level bench | clean | `drc` (0 violations on 54 of the die's 266 windows), `lvs`, `equiv`, `rtl` and `gatesim` pass (run `release_a0_r9`) | `drc` (0 violations on 54 of the die's 266 windows), `lvs`, `equiv`, `rtl`, `gatesim` and `frozen` pass (run `release_b0_r9`) | `drc` (0 violations on 54 of the die's 266 windows), `lvs`, `equiv`, `rtl` and `gatesim` pass (run `release_1ghz_r3`) | `drc`, `lvs`, `rtl`, `gatesim` and `frozen` pass; `equiv` left 19 registers undecided (runs `record_b0_1ghz_r5` and `release_b0_1ghz_r2`), and `make b0-eco-equiv` proves the ECO in its place (Status) |

Loop slack is measured from the table's registers, from the L-stage
registers that feed every compare (the line address copies, `l_stream` and
`l_epoch`) and from `order_control`'s marking registers and `list_pending`,
which feed the miss decision, to the table's registers, the L-stage
registers and the D and L clock-gate enables. Measured so on release 1.2's
layouts (commit 172d569), before the line table's mend of commit 39ab373,
the loop kept 58.9 and 51.4 ps at 900 MHz (A0 and B0) and 61.0 and 48.2 ps
at 1 GHz (run `loop_r2`). The first 900 MHz B0 of the mend kept 25.3 ps,
less than the 30 ps kept for B0, until the ECO's repair took the loop as a
constraint; the figures above are all at least 30 ps (`runs/mend_r3.rst`).

## Status

Release 1.2 (`RELEASE.rst`) is signed off from commit 172d569 (runs
`release_r7`, `release_1ghz_r1`, `release_b0_1ghz_r1` and `release_a0_r8`,
`runs/release_r7.rst`). Since then the open-line table's miss rule was
mended again (a miss right behind a barrier, or at the idle tick, no longer
evicts an open line), which changes the RTL of both grades, so release 1.3
stands on four new layouts. Three of them are signed off with the release
bars; the 1 GHz B0 passed every check but `equiv`, which sign-off's solver
leaves undecided (a tool item, below). State by item:

- Function: review case (d) of the testbench fails on the old line table
  and passes on the new one, for A0 and for B0 with `PAIR` at 0 and 1;
  `make bench` (12 runs), `make b0-bench` (19 runs) and `make b0-traces`
  (0 of 12 runs differ) pass (commit 308ec77), and so does `make model`
  (lstage 647,680 and 115,140 states, messages 1,234,890 and 701,078), whose
  L-stage model asserts the new rule.
- 900 MHz A0: `make signoff-a0` from a clean clone of commit 442357a with
  the locked limits beside it (run `release_a0_r9`, `runs/release_r9.rst`,
  1 h 23 min): `SIGNOFF PASS estevan_wce: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels`, its `lock` check passed.
- 900 MHz B0: `make signoff-b0` from a clean clone of commit 75f1d79 (run
  `release_b0_r9`, 44 min): `SIGNOFF PASS estevan_wce_b0: 31 passed; not
  applicable: antenna, rebuilt, levels`; its ECO equals record_b0_r5's byte
  for byte.
- 1 GHz A0: `make signoff-a0 GRADE=1ghz` from a clean clone of commit
  a0c52d0 (run `release_1ghz_r3`, 2 h 19 min; its timing audits ended 2 h 13
  min after its sign-off started): `SIGNOFF PASS estevan_wce_1ghz: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`, its `lock` check passed.
  An earlier run of it (`release_1ghz_r2`) was stopped in the timing audits.
- 1 GHz B0: not signed off. `make signoff-b0 GRADE=1ghz` from a clean clone
  of commit a0c52d0 (run `release_b0_1ghz_r2`, 1 h 38 min): `SIGNOFF FAIL
  estevan_wce_b0_1ghz (not signed off): 30 passed; failed: equiv; not
  applicable: antenna, rebuilt, levels`. The release bars fail an open
  item; `equiv` is the only check that did not pass, and its failure is the
  tool item below. Its ECO equals `record_b0_1ghz_r5`'s byte for byte.
- 1 GHz B0, `equiv`: sign-off's equivalence check leaves 19 bits of the
  order control's pending counts undecided, after 3,144 s beside another
  run (`record_b0_1ghz_r5`), after 1,956 s alone (`equiv_b0_1ghz_r6`) and
  after 2,002 s in the release run (`release_b0_1ghz_r2`, the same 19
  bits), as it did on release 1.2's first 1 GHz B0. The item stands in
  `tb/pending` as a tool item: with it that configuration fails with the
  release bars (run `release_b0_1ghz_r2`), a plain whole run would end
  `SIGNOFF OPEN` by sign-off's own verdict rules (no such run was made),
  and neither is `SIGNOFF PASS` until the solver decides. Our own two-step equivalence
  stands in: `make b0-eco-equiv GRADE=1ghz` finds the ECO's routed netlist
  equal to the B0 synthesis and that equal to the B0 RTL, and a copy with
  one gate changed different (run `release_b0_1ghz_r2`); sign-off's `rtl`
  check passes.
- Own checks: scan shift, the X check and the floorplan check passed inside
  the record runs and the release runs at both grades, and B0's ECO checks
  (scan shift through 15,144 flops, X check) on both B0s, the 1 GHz B0's
  after its failed sign-off in run `release_b0_1ghz_r2`. `make routed-equiv`, `make
  b0-eco-equiv` (each equal, each copy with one gate changed different) and `make b0-traces` (0
  of 12 runs differ) passed at both grades on the layouts of runs
  `record_b0_r5` and `record_b0_1ghz_r5`.
- `make ci`: `ci: 8 passed, 0 failed` from a clean clone with an empty HOME,
  of commit 75f1d79 in 9 min 42 s (run `ci_r16`), of commit c0273ab, with
  the 1 GHz B0's tool row in `tb/pending`, in 10 min 15 s (run `ci_r17`),
  of commit c8d9304 in 9 min 27 s (run `ci_r18`) and of commit da616da in
  10 min 2 s (run `ci_r19`); the later commits change only documents.
- `make rebuild-check` compares with release 1.1's layouts and holds only for
  the sources of commit 95ee0c2 and earlier; it is outside `make signoff`
  and CI.

Still open or weak:

- The 1 GHz B0 is not signed off: its release-bar run ends `SIGNOFF FAIL`
  with 30 checks passed and `equiv` failed on 19 undecided registers, the
  tool item in `tb/pending` (run `release_b0_1ghz_r2`, Status).
- Hold buffers and register output inverters: 10,175 at 900 MHz and 10,069
  on the 1 GHz A0, against the target of 9,078. The 7,901 inverters are
  structural: SDFH has only QN, sign-off's `equiv` and `rtl` pair registers
  by stored value, so no register may store the complement, and the logic
  already takes QN wherever the complement serves. A layout whose registers
  stored the complement (3,392 inverters fewer) failed both checks
  (`runs/area_r2.rst`).
- Size: 57,360 cells against the 49,000 planned (limit 98,000), with 15,142
  scan flops, their 7,901 output inverters and 2,274 hold cells.
- Mutant 12 (the early core reset held off) escapes the testbench on the
  1 GHz A0 (runs `checks_1ghz_r1` and `record_1ghz_r4`, `runs/part_1ghz.rst`) and is caught only by
  `make reset-seeds GRADE=1ghz` (`runs/mutants.rst`).
- After the two random PCIe-domain resets of `reset_pcie`, up to 105 packets
  have no sign of being processed, so the first counter read after them
  accepts a range up to 106 wide (run `reset_seeds_r1`,
  `runs/reset_seeds.rst`).
- The specification fixes the cycle from which a mode write is taken only
  behind a combinable write that fills a whole line, accepted while no other
  write is held. The other cases measured in run `b0_ctrl_sweep_r1`
  (`runs/mutants.rst`, Mode-write boundary) are recorded, not specified.
- The equivalence checker gives no answer on the ECO's routed netlist
  against the B0 RTL in one step; `make b0-eco-equiv` proves it in two,
  through the B0 synthesis netlist, and sees a netlist with one gate changed
  fail, and sign-off's `equiv` proves it against the synthesis.
- The B0 ECO planner proves each layout net that it taps, but it still
  decides by random patterns which loads of a changed kept net keep the old
  function, and its own final check (`ECO VERIFY`) compares on random
  patterns. On the new layouts that check passed an ECO with a wrong net,
  which sign-off's `rtl` check found (`runs/mend_r3.rst`); sign-off's `rtl`
  and `equiv` checks are what prove a B0.
- The 1 GHz B0 keeps 6.8 ps of scan hold at FF (`scan_in[18]` into
  `d_data[176]`), close to the 6 ps kept for the top.
- Sign-off's `rtl` check rests some compare points on random cycles rather
  than a proof, and its DRC deck runs on a sample of the die's windows
  (129 of 49,795 compare points on 20,000 random cycles, and 54 of 266
  windows, run `release_a0_r9`).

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
| `make signoff` | every stage to GDS, the whole sign-off of A0 and its own checks, then the B0 ECO, its whole sign-off and its own checks, both with the release bars (`SIGNOFF_FLAGS=` for a plain run); `make signoff-a0` and `signoff-b0` run one revision, and `GRADE=1ghz` the 1 GHz grade |
| `make b0-src`, `b0-synth`, `b0-eco` | the B0 RTL (the A0 RTL with `eco/b0/rtl.patch`), its synthesis, and the ECO on the routed A0 layout |
| `make b0-bench`, `b0-traces`, `b0-eco-checks` | the B0 testbench runs, the A0 port traces held on B0 cycle for cycle, and scan shift and X check on B0 |
| `make layout-reports` | cell classes, functional and scan hold, room around the units, pictures, congestion map and IR per rail |
| `make threshold-report` | RVT, LVT and SLVT cells of the routed block by unit, with their leakage at TT from a sign-off run's instance power table (`THRESHOLD_POWER`); `REPORT_BASE=build/b0.../eco` for B0 |
| `make clock-slack` | the worst setup at SS and hold at FF of each clock, functional paths and scan inputs apart, from a sign-off run's timing tables (`REPORT_SIGNOFF`, by default `build/signoff/NAME`) |
| `make loop-slack` | the flow's timing report on a routed layout with its loop figures: the worst path from the open-line table's and the L-stage registers to the table, the L-stage registers and the D and L clock-gate enables (`REPORT_BASE=build/b0.../eco` and `LOOP_SPEF` for B0) |
| `make rebuild-check` | compares the 900 MHz layouts and netlists with release 1.1's, byte for byte; only the sources of commit 95ee0c2 and earlier build them (outside `make signoff` and CI) |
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
model` also needs Debian's `rumur`, the B0 ECO's planning Debian's `z3`, and `make mutant-proofs` SymbiYosys with
ABC. The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are described in `tools/README.rst`; nothing
outside `tools/` names them.
