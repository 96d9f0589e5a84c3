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
