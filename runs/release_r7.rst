Run release_r7: make signoff of the 900 MHz part from a clean clone
====================================================================

The run cloned the repository at commit 172d569, which holds the figures of
run record_r3, into an empty folder, with an empty HOME and an empty build
folder, and called ``make signoff`` once: every stage to GDS, A0's whole
sign-off with the release bars and its own checks, the B0 ECO, B0's whole
sign-off with the release bars and its own checks, at 8 threads (4 for the
ECO). It started at 13:35:27 UTC on 2026-12-23 and ended at 16:12:46 with
exit code 0 (2 h 37 min 19 s). Beside it the machine (15 cores, 47 GB) ran
the 1 GHz timing audits of run audit_1ghz_r1, the hand-off of run
handoff_r8, the CI run ci_r13 and the partial checks of run checks_1ghz_r1.

A0's ``final.def`` and ``final.v`` and B0's equal those of run record_r3
byte for byte.

The specification's locked limits were not beside the clone when A0's
sign-off started, so its ``lock`` check had nothing to compare and ended
N/A. They were put in place at 14:05, during A0's timing audit, where
``signoff lock`` in the clone printed ``LOCK PASS``, and B0's ``lock``
check compared them and passed.

A0
--

::

    PASS  design       14 of 14 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 127 s       (lines 612 of 612, branches 255 of 255)
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 542 s
    PASS  mutants      2 of 2 items passed, 574 s       (29 of 30 and 20 of 20; survivor 19)
    PASS  drc          3 of 3 items passed, 578 s
    PASS  rtl          7 of 7 items passed, 709 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  sdc          21 of 21 items passed, 4854 s
    PASS  faults       1 of 1 items passed, 61 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Then ``SCAN PASS`` (15,142 flops on 32 chains of at most 500),
``XCHECK PASS`` at 1.111 ns and ``PASS floorplan: 0 checks failed``.

B0
--

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 468 s       (29 of 30 and 20 of 20; survivor 19)
    PASS  drc          3 of 3 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 688 s
    PASS  sdc          21 of 21 items passed, 3768 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS estevan_wce_b0: 31 passed; not applicable: antenna, rebuilt, levels

Then ``ECO VERIFY PASS``, SLVT 2,264 of 57,971 cells (3.9%), ``SCAN PASS``
and ``XCHECK PASS`` on the B0 sources.

Notes from the reports
----------------------

- ``rtl`` rests 129 of 49,795 compare points (A0) and 120 of 49,801 (B0)
  on 20,000 random cycles, bits of the order control's pending counts.
- The DRC deck ran on 54 of the die's 266 windows; 54,763 markers lie in 13
  rules that stock blocks break too, and are not judged.
- ``slack``: paths that touch the SRAM are estimates, its timing view being
  typical only.
- ``power`` and ``ir``: the SRAMs' power is their stated figure, so both
  are estimates.

Run release_1ghz_r1: the 1 GHz A0 with the release bars
--------------------------------------------------------

After release_r7 ended, with nothing else running, the same commit 172d569
was cloned into another empty folder, with an empty HOME and the locked
limits beside it, and ``make signoff-a0 GRADE=1ghz`` was called: every
stage of the 1 GHz A0 to GDS, its whole sign-off with the release bars and
its own checks. It ran from 16:12:55 to 17:40:50 UTC (1 h 27 min 55 s) and
exited 0; its ``final.def`` equals record_1ghz_r3's byte for byte::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  drc          3 of 3 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 534 s       (28 of 30 and 20 of 20; survivors 12 and 19)
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  sdc          21 of 21 items passed, 4936 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Then ``SCAN PASS``, ``XCHECK PASS`` at 1.0 ns and ``PASS floorplan: 0
checks failed``. The 1 GHz B0's release-bar run followed later, as run
release_b0_1ghz_r1.

Run release_b0_1ghz_r1: the 1 GHz B0 with the release bars
------------------------------------------------------------

On a new machine (15 cores, 47 GB), with nothing else running, the same
commit 172d569 was cloned into an empty folder, with an empty HOME, an
empty build folder and the locked limits beside it, and ``make signoff-b0
GRADE=1ghz`` was called: every stage of the 1 GHz A0 to its views, the B0
ECO on it, B0's whole sign-off with the release bars and its own checks, at
8 threads (4 for the ECO). It ran from 18:19:16 to 19:20:23 UTC on
2026-12-23 (1 h 1 min 7 s) and exited 0. The ECO added 108 cells and moved
1 (``ECO VERIFY PASS``); B0's ``final.def`` and ``final.v`` equal those of
run record_1ghz_r3 byte for byte (SHA-256 5e7c8ec3b38fc36b... and
0b1df9405895b6d7...). ``make layout-pictures GRADE=1ghz`` in that clone
drew the 1 GHz A0's routed picture byte for byte the same as the committed
``record_1ghz_r3_routed.png``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 613 s       (29 of 30 and 20 of 20; survivor 19)
    PASS  drc          3 of 3 items passed, 645 s
    PASS  rtl          7 of 7 items passed, 793 s
    PASS  sdc          21 of 21 items passed, 3072 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_cycles=7661 bench_workload_start_ns=3553 bench_workload_end_ns=6053 bench_ingress_accept_pct=100 synth_cells=47401 die_area_um2=24921 core_area_um2=23312 cell_area_um2=9750.2 wire_length_um=6.1326e+05 power_mw=163.19 period_ns=1 setup_slack_ns=0.030227 hold_slack_ns=0.008031 timed_endpoints=67078 exceptions=8 excepted_endpoints=124 max_delays_ns=1 eco_cells_added_and_moved=109
    SIGNOFF PASS estevan_wce_b0_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Then SLVT 1,943 of 56,921 cells (3.4%), ``SCAN PASS`` (15,144 flops on 32
chains, the longest 501) and ``XCHECK PASS`` at 1.0 ns on the B0 sources.
``rtl`` rests 146 of 49,801 compare points on 20,000 random cycles, bits of
the order control's pending counts; the DRC deck ran on 54 of the die's 266
windows, with 53,433 markers in the 13 rules that are not judged.

With this run every configuration of both grades has passed its whole
sign-off with the release bars from a clean clone of commit 172d569:
``make signoff`` (release_r7), ``make signoff-a0 GRADE=1ghz``
(release_1ghz_r1) and ``make signoff-b0 GRADE=1ghz`` (release_b0_1ghz_r1),
the two halves of ``make signoff-1ghz`` called one after the other.

Run release_a0_r8: the 900 MHz A0 again, with the lock compared
----------------------------------------------------------------

Since the A0 sign-off of release_r7 had its ``lock`` check N/A, the 900 MHz
A0's whole sign-off was run once more after release_b0_1ghz_r1, with nothing
else running: commit 172d569 cloned into an empty folder, with an empty
HOME, an empty build folder and the locked limits beside it, and ``make
signoff-a0``: every stage to GDS, A0's whole sign-off with the release bars
and its own checks, at 8 threads. It ran from 19:20:46 to 20:56:55 UTC on
2026-12-23 (1 h 36 min 9 s) and exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 514 s
    PASS  rtl          7 of 7 items passed, 537 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 542 s       (29 of 30 and 20 of 20; survivor 19)
    PASS  ir           2 of 2 items passed, 684 s
    PASS  sdc          21 of 21 items passed, 5380 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles=7651 bench_workload_start_ns=3944 bench_workload_end_ns=6721 bench_ingress_accept_pct=100 synth_cells=47208 die_area_um2=24921 core_area_um2=23312 cell_area_um2=9791.6 wire_length_um=6.5168e+05 power_mw=153.62 period_ns=1.111 setup_slack_ns=0.025104 hold_slack_ns=0.007497 timed_endpoints=67070 exceptions=8 excepted_endpoints=124 max_delays_ns=1
    SIGNOFF PASS estevan_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Then ``SCAN PASS`` (15,142 flops on 32 chains, 660 shift cycles at
10 ns), ``XCHECK PASS`` at 1.111 ns and ``PASS floorplan: 0 checks
failed``. Every figure on the ``figures`` line agrees with its row in
``signoff.csv``, which record_r3 wrote, to the digits printed. The files of record_r3 and release_r7 were not on this
machine, so ``final.def`` and ``final.v`` were not compared byte for byte;
their SHA-256 here begin c80deb6e83a57523 and ea33cfbe604e3528. ``make
layout-pictures`` in the clone drew the routed and placement pictures byte
for byte the same as the committed ``record_r3_routed.png`` and
``doc/layout.png``. ``rtl``
rests 129 of 49,795 compare points on 20,000 random cycles; the DRC deck
ran on 54 of the die's 266 windows, with 54,763 markers in the 13 rules
that are not judged.
