Layout runs
===========

Each run takes the block from its placed database, or from synthesis where
``make views`` found the placement stale, through the clock trees, repair,
routing, fill and GDS. Its logs stay in ``build/estevan_wce`` and its sign-off
in ``build/signoff/NAME``. The record of each run gives the failing lines, the
diagnosis and the fix. The sign-off figures of the recorded run are in
``signoff.csv``.

Runs
----

Setup and hold are the worst of both clocks over the slow and fast corners,
from our routed timing report on extracted parasitics (``make final``).
Overflow is counted against the global router's adjusted capacity after its
last incremental pass. DRC is the detailed router's final count. Area is the
final netlist's cell area without fill and taps, and utilization is that of
the detailed placer after repair at global route.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 8 10 10 8 14 30

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow (tracks)
     - DRC
     - utilization
     - sign-off
   * - ``trial_synthesis``
     - placement (ideal clocks), 32 entries
     - +29.6
     - 0
     - -9.2 (before hold repair)
     - not routed
     - not routed
     - 60.0%
     - early sign-off: lock, taps, sdc, constrained and exceptions pass
   * - ``layout_r1``
     - GDS
     - +57.8
     - 0
     - +9.4
     - 2,925
     - 0
     - 63.0%
     - slack and electrical pass; clocks stopped unfinished
   * - ``layout_r2``
     - views
     - +27.9
     - 0
     - +4.7
     - 1
     - 0
     - 64.3%
     - ir 3.51% (limit 3%), structure and crossings fail; timing audit stopped
   * - ``layout_r3``
     - views
     - +15.6
     - 0
     - +8.3
     - 1
     - 0
     - 60.2%
     - layout_full_r3: every check that ended passes (ir 1.23%), timing audit stopped; layout_full_r4: all items pass, pending rows left; layout_full_r5: SIGNOFF PASS
   * - ``layout_r6``
     - views, at the specified outline
     - +27.7
     - 0
     - +5.9
     - 0
     - 0
     - 65.0%
     - layout_r6_part (all but the slow-corner audit): passes; hold +2.6 ps at FF on one port path into a scan input
   * - ``layout_r7``
     - views
     - +27.9
     - 0
     - +15.3
     - 0
     - 0
     - 65.0%
     - not signed off: the routed hold repair padded ends that met the margin (1,491 buffers)
   * - ``layout_r8``
     - views (A0)
     - +27.7
     - 0
     - +13.4
     - 0
     - 0
     - 65.0%
     - layout_r8_record: figures recorded; layout_full_r9 (release): see layout_full_r9.rst; release_r2 (release, clean clone): SIGNOFF PASS; release_r5 (release 1.0.1, clean clone): SIGNOFF PASS
   * - ``b0_eco``
     - ECO of B0 on layout_r8, GDS
     - +27.3
     - 0
     - +13.4
     - 0
     - 0
     - 65.0%
     - b0_r1_part (all but mutants and the audit): passes; b0_r1_record: figures recorded; b0_full_r1: 25 checks pass, the audit timed out (patience missing); b0_full_r2: SIGNOFF PASS, recorded; release_r3 (release, clean clone): SIGNOFF PASS; release_r5 (release 1.0.1, clean clone): SIGNOFF PASS
   * - ``area_r2``
     - views (A0), HB delay cells for hold, scan restitched by clock leaf
     - +19.4
     - 0
     - +7.0
     - 0
     - 0
     - 61.8%
     - record_r1 (clean clone, no release bars): SIGNOFF PASS, recorded; release_r6 (release 1.1, clean clone): SIGNOFF PASS
   * - ``b0_eco`` on ``area_r2``
     - ECO of B0 on area_r2, GDS
     - +9.4
     - 0
     - +6.9
     - 0
     - 0
     - 61.8%
     - record_r1 (clean clone, no release bars): SIGNOFF PASS, recorded; release_r6 (release 1.1, clean clone): SIGNOFF PASS
   * - ``mend_r1``, 900 MHz A0
     - views, the open-line table's new miss rule (commit fa83580)
     - +18.1
     - 0
     - +5.1
     - not kept
     - not kept
     - not kept
     - not signed off: loop slack 23.5 ps, under the 30 ps kept for B0
   * - ``mend_r1``, 1 GHz A0
     - views, the same sources
     - +36.0
     - 0
     - +5.0
     - not kept
     - not kept
     - not kept
     - not signed off: loop 65.7 ps, the ECO on it 50.2 ps
   * - ``mend_r2`` and ``record_r3``, 900 MHz A0
     - views, loop margin of 45 ps in setup repair (commit 609ab89)
     - +15.5
     - 0
     - +7.3
     - 0
     - 0
     - 61.8%
     - record_r3 (clean clone, figure checks): all pass, recorded; release_r7 (clean clone, release bars): SIGNOFF PASS; release_a0_r8 (the same with the lock compared): SIGNOFF PASS
   * - ``record_r3``, 900 MHz B0
     - ECO of commit 077bf8a on that A0, GDS
     - +15.6
     - 0
     - +7.3
     - 0
     - 0
     - 61.8%
     - record_r3: all figure checks pass, recorded; release_r7: SIGNOFF PASS
   * - ``mend_r2`` and ``record_1ghz_r3``, 1 GHz A0
     - views (commit 609ab89)
     - +21.0
     - 0
     - +5.6
     - 0
     - 0
     - 61.5%
     - record_1ghz_r3 (clean clone, figure checks): all pass, recorded; audit_1ghz_r1 and checks_1ghz_r1: every other check passes (partial calls); release_1ghz_r1 (clean clone, release bars): SIGNOFF PASS
   * - ``mend_r2`` and ``record_1ghz_r3``, 1 GHz B0
     - ECO on that A0, GDS (the same with commit 077bf8a)
     - +13.0
     - 0
     - +5.6
     - 0
     - 0
     - 61.5%
     - record_1ghz_r3: all figure checks pass, recorded; audit_1ghz_r1 and checks_1ghz_r1: every other check passes (partial calls); release_b0_1ghz_r1 (clean clone, release bars): SIGNOFF PASS
   * - ``record_r4``, 900 MHz A0
     - views, line table of commit 39ab373, loop start points of commit c00becf
     - +19.8
     - 0
     - +10.2
     - 0
     - 0
     - 62.0%
     - record_r4 (clean clone, figure checks): all pass, recorded; release_a0_r9 (clean clone, release bars, lock compared): SIGNOFF PASS
   * - ``record_b0_r5``, 900 MHz B0
     - ECO of commit 90b6f4c on that A0, GDS
     - +16.8
     - 0
     - +10.1
     - 0
     - 0
     - 62.0%
     - record_b0_r5 (clean clone, all but the timing audits): all pass, recorded; release_b0_r9 (clean clone, release bars): SIGNOFF PASS
   * - ``record_1ghz_r4``, 1 GHz A0
     - views (commit c00becf)
     - +22.6
     - 0
     - +5.5
     - 0
     - 0
     - 61.4%
     - record_1ghz_r4 (clean clone, all but the timing audits): all pass, recorded; release_1ghz_r2 (clean clone, release bars): stopped in the timing audits with 23 checks passed; release_1ghz_r3 (clean clone, release bars): SIGNOFF PASS
   * - ``record_b0_1ghz_r5``, 1 GHz B0
     - ECO of commit 90b6f4c on that A0, GDS
     - +18.1
     - 0
     - +5.4
     - 0
     - 0
     - 61.4%
     - record_b0_1ghz_r5 (clean clone, all but the timing audits): all pass but ``equiv``, which left 19 registers undecided; figures recorded; release_b0_1ghz_r2 (clean clone, release bars): SIGNOFF FAIL, 30 passed, ``equiv`` the same 19 registers undecided (a tool item)

Stage times and memory
----------------------

On 8 threads, for run layout_r3:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - place
     - 45 s
     - 1.2 GB
   * - cts (tree, SRAM clock pins, repair)
     - 53 s
     - 1.9 GB
   * - route (global, antenna, detailed, fill cells)
     - 1 min 44 s
     - 2.0 GB
   * - final (fill, report, extraction)
     - 17 s
     - 1.5 GB
   * - whole chain from synthesis to views
     - 6 min 14 s
     -

Own checks seen failing
-----------------------

The clock check fails on a port-skew limit of 10 ps (run layout_r1, final
layout, typical corner)::

    CLOCK clk_core typical: 697 port registers, farthest 15.0 ps from the mean (limit 10.0) at u_closed_lists.g_slot[38].line[54]$_DFF_P_
    CLOCK clk_core typical: FAIL, port registers beyond 10 ps of the mean
    Error: clock_report.tcl, 138 1 clock checks failed at typical

The threshold check fails at a limit of 5% on the same netlist, and its
self-test runs at every ``make final``::

    FAIL thresholds: RVT 55804, LVT 6828, SLVT 5197 of 67829 cells, SLVT 7.7% (limit 5.0%)
    PASS self-test: an SLVT share of 75% is caught

Cell classes
------------

Counted by ``make layout-reports`` on the final layout.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers on scan paths
     - hold buffers on functional paths
     - inverters on register outputs
     - clock tree cells
     - ``scan_en`` tree cells
   * - ``layout_r3``
     - 1,761
     - 4,680
     - 7,262
     - 772
     - 997
   * - ``layout_r8``
     - 3,719
     - 7,293
     - 7,144
     - 793
     - 867
   * - ``area_r2``
     - 74
     - 2,170
     - 7,840
     - 793
     - 792

Other records
-------------

- ``trial_synthesis.rst``: the first synthesis, the outline and the choice
  of 24 open-line entries.
- ``b0_estimate.rst``: the size of the B0 change counted on the A0 netlist.
- ``mutants.rst``: the mutants that survived and what was done about them,
  with B0's own runs (b0_mut_r1, b0_mut_r2) and the mode-write boundary
  (b0_ctrl_sweep_r1).
- ``layout_full_r4.rst``: the whole sign-off with the timing audit finished,
  the worst paths of each mode, and the verdict of the repeat run.
- ``layout_r6.rst``: the move to the specified outline and the hold repair
  on extracted wires (layout_r6 to layout_r8).
- ``layout_full_r9.rst``: the whole sign-off of A0 at the specified outline.
- ``b0_eco.rst``: the B0 ECO, its trials and what they decided for A0.
  Its Equivalence section holds the proof runs of the routed netlists
  (b0_eco_equiv_r1 and r3, equiv_diag_r1, routed_equiv_r1).
- ``release_r2.rst``: ``make signoff`` and ``make signoff-b0`` from clean
  clones, with the release bars (release_r2, release_r3).
- ``release_r5.rst``: ``make signoff`` of release 1.0.1 from a clean clone,
  both revisions in one call, and the rebuild of release 1.0's layouts.
- ``handoff_r4.rst``: the hand-off folders of both revisions and each port's
  slack with the stand-alone SDC against sign-off's reading, per corner.
- ``area_r1.rst``: the hold buffers and register output inverters of A0 by
  what they serve, and the hold slack at FF without the buffers.
- ``area_r2.rst``: the layout that recovers most of the hold padding, class
  by class, the steps that made it and the attempts that did not stand, with
  ``area_r2_routed.png`` and ``area_r2_congestion.png``.
- ``handoff_r6.rst``: the hand-off folders with one stand-alone SDC for each
  mode and corner, and each port's slack against sign-off's reading.
- ``release_r6.rst``: ``make signoff`` of release 1.1 from a clean clone,
  both revisions in one call, with the release bars.
- ``record_r1.rst``: the whole sign-off of area_r2's A0 and its B0 ECO from
  a clean clone, which wrote ``signoff.csv``.
- ``reset_seeds.rst``: the PCIe-domain reset rule of the testbench's model,
  both reset tests at more seeds on A0 and B0 (reset_seeds_r1 and r2), and
  the planted reset fault (faults_r2, b0_faults).
- ``layout_r8_routed.png`` and ``layout_r8_congestion.png``: the routed A0
  layout and the global-route congestion map of its clock tree database.
- The loop slack and the clock-gating check of each stage are in the layout
  records (``layout_r2.rst`` and ``layout_r3.rst``).
- ``grade_r1.rst``: the 1 GHz grade's gap, measured on release 1.1's layout
  at 1.0 ns and on a first 1 GHz layout with release 1.1's settings, which
  closes; with ``grade_r1_routed.png`` and ``grade_r1_congestion.png``.
- ``rebuild_900.rst``: the 900 MHz part rebuilt from a clean clone, byte for
  byte equal to release 1.1's layouts and netlists.
- ``record_1ghz_r2.rst``: the whole sign-off of the 1 GHz A0 from a clean
  clone, which wrote its rows of ``signoff.csv``; the B0 half was not run.
- ``handoff_r7.rst``: the hand-off folders of both grades and revisions from
  one clean clone (handoff_r7 at 900 MHz, handoff_1ghz_r2 at 1 GHz), the
  rebuild check of the 900 MHz part, each port's slack per corner, and the
  drop-in comparison of the two grades' abstracts.
- ``figures_r1.rst``: per-clock slack, power split between logic and SRAMs,
  thresholds and leakage by unit, and cell counts of the four signed-off
  layouts (900 MHz and 1 GHz, A0 and B0), from partial sign-off calls and
  the project's report targets.
- ``record_b0_1ghz_r1.rst``: the whole sign-off of the 1 GHz B0 from a clean
  clone, which failed on the equivalence check's time (160 pending-count
  registers undecided) with every other check passing; its figures were not
  committed.
- ``record_b0_1ghz_r2.rst``: the whole sign-off of the 1 GHz B0 at patience
  12, which wrote its rows of ``signoff.csv``: every check passes but
  ``equiv``, left open as a tool item, and what stands in for it.
- ``mend_r1.rst``: the loop slack before and after the open-line table's
  miss rule at both grades, measured from the L-stage registers too (runs
  loop_r1, mend_r1 and mend_r2), and the flow's loop margin.
- ``record_r3.rst``: the figure checks of the four layouts from clean
  clones, which wrote ``signoff.csv`` (record_r3 and record_1ghz_r3), and the
  B0 ECO's hold cells at the new ``pair_mode`` register.
- ``release_r7.rst``: ``make signoff`` of the 900 MHz part from a clean
  clone of commit 172d569, both revisions in one call, with the release
  bars, and ``make signoff-a0 GRADE=1ghz`` and ``make signoff-b0
  GRADE=1ghz`` of the same commit (release_1ghz_r1 and release_b0_1ghz_r1),
  and ``make signoff-a0`` again with the lock compared (release_a0_r8).
- ``handoff_r8.rst``: the hand-off folders of the four new layouts
  (handoff_r8 and handoff_1ghz_r3) and the drop-in comparison.
- ``part_1ghz.rst``: the timing audits and the other checks of the 1 GHz
  layouts as partial calls (audit_1ghz_r1, checks_1ghz_r1), and their own
  checks.
- ``mend_r3.rst``: a miss right behind a barrier, laid out at both grades:
  the loop before the mend with the new start points (loop_r2), the first
  layouts and the ECO's loop margin (mend_r3), the ECO planner's wrong net,
  and the figure records of the four new layouts (record_r4,
  record_1ghz_r4, record_b0_r5, record_b0_1ghz_r5).
- ``release_r9.rst``: the whole sign-offs with the release bars of the new
  layouts from clean clones (release_a0_r9, release_b0_r9, release_1ghz_r2,
  stopped, release_1ghz_r3 and release_b0_1ghz_r2).
- ci_r13 to ci_r19: ``make ci`` (``.ci/run``) from clean clones of commits
  0e25900, 816deaa, cb566d5, 75f1d79, c0273ab, c8d9304 and da616da with an
  empty HOME: ``ci: 8 passed, 0 failed`` in 8 min 16 s, 10 min 3 s, 9 min
  26 s, 9 min 42 s, 10 min 15 s, 9 min 27 s and 10 min 2 s.
