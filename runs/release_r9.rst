Runs release_a0_r9, release_b0_r9, release_1ghz_r2, release_1ghz_r3 and release_b0_1ghz_r2: the new layouts with the release bars
===============================================================================================================================

Each run cloned the tree into an empty folder, with an empty build folder,
an empty HOME and the locked limits beside the clone, and called one make
target at eight threads (four for the ECO), which builds every stage to GDS,
runs the whole sign-off with the release bars and then the project's own
checks. One whole sign-off ran at a time.

Run release_a0_r9: 900 MHz A0
-----------------------------

``make signoff-a0`` from commit 442357a, from 00:23:39 to 01:46:51 UTC on
2026-12-24 (1 h 23 min), exit code 0. Beside it ran the B0 record runs of
``runs/mend_r3.rst``, CI run ci_r16 and an equivalence call on the 1 GHz B0.
The timing audits took most of it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 557 s
            note: not a full proof: 129 of 49795 compare points rest on 20000 random cycles (u_write_path.u_order_control.pending_count[0][0], ...)
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  exceptions   3 of 3 items passed, 4607 s
    PASS  sdc          21 of 21 items passed, 4609 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS estevan_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks in the same call: ``SCAN PASS`` (660 shift cycles), ``XCHECK
PASS`` (1,880 core and 2,090 PCIe cycles judged at 1.111 ns, 0 unknown
samples), ``PASS floorplan: 0 checks failed``, and ``PASS thresholds``
(SLVT 1,402 of 57,341 cells, 2.4%). Its ``final.def`` and ``final.v`` are
the same byte for byte as those of runs record_r4 and record_b0_r5
(SHA-256 18cd84898f99d880... and 4a9be6e72ad689e4...).

Run release_b0_r9: 900 MHz B0
-----------------------------

``make signoff-b0`` from commit 75f1d79, from 01:46:51 to 02:30:42 UTC on
2026-12-24 (44 min), exit code 0, with nothing else running but an
equivalence call that ended at 01:49. It built A0 again, the B0 synthesis
and the ECO (the planner refused ``_039851_`` for ``decrement_list_bit0`` as
in record_b0_r5, 116 cells added, ``ECO VERIFY PASS``, loop 48.1 ps), then
the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  rtl          7 of 7 items passed, 592 s
    PASS  exceptions   3 of 3 items passed, 1836 s
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS estevan_wce_b0: 31 passed; not applicable: antenna, rebuilt, levels

B0's own checks in the same call: ``SCAN PASS`` on the ECO's netlist,
``XCHECK PASS`` on the B0 sources (1,880 core and 2,090 PCIe cycles judged,
0 unknown samples) and ``PASS thresholds`` (SLVT 1,405 of 57,456 cells,
2.4%). Its ECO ``final.def`` and ``final.v`` are the same byte for byte as
record_b0_r5's (SHA-256 9d9225c173938099... and d40ee5d08aadb6e5...).

Run release_1ghz_r2: 1 GHz A0, stopped
--------------------------------------

``make signoff-a0 GRADE=1ghz`` from commit 75f1d79 started at 02:30:42 UTC
and its sign-off at 02:34. It was stopped at 04:20, with no other run
beside it, to end the working session. By then 23 checks had passed (lock,
placement, size, structure, design, grid, macros, bench, coverage,
crossings, equiv, lvs, electrical, parasitics, corners, slack, gatesim, drc,
routing, mutants, power, ir, rtl); exceptions, clocks, constrained and sdc
had not ended after 1 h 46 min, and goals, faults and record had not run.
That run signed nothing off; run release_1ghz_r3 repeated it.

Run release_1ghz_r3: 1 GHz A0
-----------------------------

``make signoff-a0 GRADE=1ghz`` from commit a0c52d0, from 04:52:54 to
07:12:10 UTC on 2026-12-24 (2 h 19 min), exit code 0, with no other run
beside it. Its sign-off started at 04:57; the timing audits took most of
it (two single-threaded audit sessions, functional and shift, each over two
hours)::

    PASS  lock         3 of 3 items passed, 0 s
            note: open as faults of signoff itself, and not yet confirmed on the locked list: estevan_wce_b0_1ghz:equiv:registers
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  rtl          7 of 7 items passed, 732 s
            note: not a full proof: 131 of 49795 compare points rest on 20000 random cycles (u_write_path.u_order_control.pending_count[0][0], ...)
    PASS  mutants      2 of 2 items passed, 650 s
            note: survivor 12 (all): rtl/reset_sync.sv:22: u_core_reset.second_stage_n stuck at 1 ...
            note: survivor 19 (all): rtl/drain_scheduler.sv:279: u_drain.h_last_be[0] inverted ...
    PASS  exceptions   3 of 3 items passed, 8001 s
    PASS  constrained  19 of 19 items passed, 8001 s
    PASS  clocks       16 of 16 items passed, 8002 s
    PASS  sdc          21 of 21 items passed, 8004 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 74 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=163.17 period_ns=1 setup_slack_ns=0.031224 hold_slack_ns=0.007152 timed_endpoints=67070 exceptions=8 excepted_endpoints=124 max_delays_ns=1

    SIGNOFF PASS estevan_wce_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks in the same call: ``SCAN PASS`` (660 shift cycles at 1.000 ns,
32 chains, 15,142 flops), ``XCHECK PASS`` (1,882 core and 1,882 PCIe cycles
judged at 1.000 ns, 0 unknown samples), ``PASS floorplan: 0 checks failed``
and ``PASS thresholds`` (SLVT 3,016 of 56,771 cells, 5.3%). Its
``final.def`` and ``final.v`` are the same byte for byte as those of run
record_1ghz_r4 (SHA-256 1e4833149f113086... and 4a874e2f5b13a4a9...).

Run release_b0_1ghz_r2: 1 GHz B0
--------------------------------

``make signoff-b0 GRADE=1ghz`` from commit a0c52d0, from 07:12:16 to
08:50:14 UTC on 2026-12-24 (1 h 38 min), started when run release_1ghz_r3
ended, with no other run beside it. It built the 1 GHz A0 again, the B0
synthesis and the ECO (the planner refused ``_038817_`` for
``decrement_list_bit0`` as in record_b0_1ghz_r5, 124 cells added,
``ECO VERIFY PASS``, loop 52.3 ps), then the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
            note: open as faults of signoff itself, and not yet confirmed on the locked list: estevan_wce_b0_1ghz:equiv:registers
    PASS  frozen       6 of 6 items passed, 247 s
    PASS  rtl          7 of 7 items passed, 792 s
            note: not a full proof: 141 of 49801 compare points rest on 20000 random cycles (u_write_path.u_order_control.pending_count[0][0], ...)
    ERROR equiv        5 of 6 items passed, 2002 s
            error registers: 19 of 15144 registers' next states are undecided: u_write_path.u_order_control.pending_count[20][1], ... and 14 more [open: tool: ...]
    PASS  exceptions   3 of 3 items passed, 5202 s
    PASS  sdc          21 of 21 items passed, 5205 s
    PASS  faults       1 of 1 items passed, 203 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=163.19 period_ns=1 setup_slack_ns=0.031047 hold_slack_ns=0.006808 ... eco_cells_added_and_moved=124

    SIGNOFF FAIL estevan_wce_b0_1ghz (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels

The undecided bits are the same 19 as in runs record_b0_1ghz_r5 and
equiv_b0_1ghz_r6 (``points.txt`` the same line for line). The release bars
fail an open item, so the 1 GHz B0 is not signed off while the solver leaves
them undecided. The make target stopped at the failed sign-off, so B0's own
checks were called next in the same clone: ``make b0-eco-checks
GRADE=1ghz`` (``PASS thresholds``, SLVT 3,032 of 56,894 cells, 5.3%;
``SCAN PASS``, 660 shift cycles through 15,144 flops; ``XCHECK PASS``,
1,882 core and 1,882 PCIe cycles judged, 0 unknown samples) and ``make
b0-eco-equiv GRADE=1ghz`` (08:54 to 08:56 UTC: the ECO's routed netlist
equal to the B0 synthesis, that equal to the B0 RTL, and the copy with one
AND gate made an OR different, as expected). Its ECO ``final.def`` and
``final.v`` are the same byte for byte as record_b0_1ghz_r5's (SHA-256
b8bd5aaf2e4cb7b8... and f8bbbe044ee009ab...).

The routed ECO layout of this run, by unit, drawn by ``make layout-pictures
GRADE=1ghz REPORT_BASE=build/b0_1ghz/eco`` in the same clone (with the
1 GHz A0's flow variables for ``REPORT_VARS``):

.. image:: release_b0_1ghz_r2_routed.png
