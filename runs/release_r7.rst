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
checks failed``. The 1 GHz B0's release-bar run (``make signoff-b0
GRADE=1ghz``) was not made: after this one there was not time for it
before the end of the working session.
