Run release_r6: make signoff of release 1.1 from a clean clone
==============================================================

The run cloned the repository at commit 663839e into an empty folder, with
an empty HOME, an empty build folder and the specification's locked limits
in place for the lock check, and called ``make signoff`` once, as a new user
would: every stage to GDS, A0's whole sign-off with the release bars and its
own checks, the B0 ECO, B0's whole sign-off with the release bars and its
own checks. Builds use 8 threads (4 for the ECO). During A0's sign-off the
machine (15 cores, 47 GB) also ran the hand-off of run handoff_r6 and the
CI run of commit 0955c7b (about 15 and 8 minutes).

Commit 663839e holds the figures that run record_r1 wrote. Its layout
scripts differ from those of record_r1 (commit 4d95ec0) only in the ECO's
hold margins and in one shared scan procedure; the A0 ``final.def`` and
``final.v`` and the B0 ``final.def`` equal record_r1's byte for byte.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended at (UTC, 2026-12-22)
     - took
   * - clone, then synthesis to A0's timing views
     - 03:21:18
     - 4 min 20 s
   * - A0 sign-off (``signoff run signoff/estevan_wce.toml --release``)
     - 04:19:38
     - 58 min 20 s, the slow-corner audit ending at 3,434 s
   * - A0's own checks (scan shift, X check, floorplan check)
     - 04:20
     - under a minute
   * - B0 synthesis and ECO on the routed A0 layout
     - 04:22:00
     - about 2 min
   * - B0 sign-off (``signoff run signoff/estevan_wce_b0.toml --release``)
     - 05:07:21
     - 45 min 21 s, the slow-corner audit ending at 2,458 s
   * - whole run
     - 05:07:49, exit code 0
     - 1 h 50 min 54 s

A0
--

::

    PASS  rtl          7 of 7 items passed, 605 s
    PASS  power        4 of 4 items passed, 676 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  exceptions   3 of 3 items passed, 3432 s
    PASS  clocks       16 of 16 items passed, 3432 s
    PASS  constrained  19 of 19 items passed, 3433 s
    PASS  sdc          21 of 21 items passed, 3434 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 64 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check found all 19 figures equal to those of run record_r1:
setup +33.0 ps, hold +7.1 ps, 153.54 mW, 9,793 um2 of cells and
the bench's figures. The faults check caught the planted PCIe-reset fault
with ``test=reset_pcie,seed=33``, and the mutant check 29 of 30 and 19 of 20
(survivors 19 and 109, proved equal to the RTL in ``runs/mutants.rst``).

A0's own checks passed::

    SCAN PASS
    XCHECK 1880 core and 2090 PCIe cycles judged, 0 unknown samples
    XCHECK PASS
    PASS outline: die 133.380 x 186.840 um, ratio 1.4008, core 129.060 x 180.630 um, ratio 1.3996
    PASS utilization: 12121 um2 of cells and SRAMs, 52.0% of the core
    PASS pins: 2548 pins on their sides and layers
    PASS floorplan: 0 checks failed

The scan shift ran 660 cycles through all 32 chains of the routed netlist
(15,142 flops, 500 at most on a chain).

B0
--

The ECO made on the rebuilt A0 layout created the 98 planned cells, added
two load buffers in its repair and resized 13 cells in its timing round, as
in run record_r1::

    cells to create: 98 (76 nets taken from the layout), cells to sweep: 0
    ECO timing round: 16 setup paths under 10 ps and 0 hold paths under 10 ps run through new logic
    ECO timing round: 0 cells added ()
    cells added plus moved: 100
    ECO VERIFY PASS

B0's sign-off then read the B0 design list and bench copy that
``make b0-bench-src`` wrote::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  ir           2 of 2 items passed, 647 s
    PASS  exceptions   3 of 3 items passed, 2455 s
    PASS  clocks       16 of 16 items passed, 2456 s
    PASS  constrained  19 of 19 items passed, 2456 s
    PASS  sdc          21 of 21 items passed, 2458 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 200 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS estevan_wce_b0: 31 passed; not applicable: antenna, rebuilt, levels

The record check found all 20 figures equal to those of run record_r1:
setup +23.6 ps, hold +7.1 ps, 153.56 mW, 9,804 um2 of cells, the bench's
figures, and the ECO goal at 100 of 150 cells added or moved. With B0's own
list of runs the mutant check caught 29 of 30 mutants and 19 of 20 in
control logic, and the faults check caught the planted fault in B0's bench.

B0's own checks passed on the ECO's netlist: the scan shift (660 cycles
through all 32 chains, 15,144 flops; ``SCAN PASS``) and the X check
(``XCHECK PASS``).

Notes from the reports
----------------------

The checks' notes are those of run record_r1 (``runs/record_r1.rst``,
Notes from the reports): 130 compare points of ``rtl`` rest on random
cycles in each revision, the DRC deck ran on 54 of 266 windows, ASAP7 has no
LVS deck here, ``equiv`` and ``rtl`` hold ``scan_en`` at 0, and power and IR
drop rest on the SRAMs' stated power.

What was not run
----------------

- ``make mutant-proofs``, ``make b0-mutant-proofs`` and ``make model`` were
  not run again; the RTL and the mutants' draw did not change since release
  1.0.1.
- ``make routed-equiv``, ``make b0-eco-equiv`` and ``make b0-traces`` are
  not part of this run. They passed on the same layouts in runs
  routed_equiv_r2, b0_eco_equiv_r4 and b0_traces_r2 (``runs/area_r2.rst``).
- ``make ci`` is not part of this run. It ran from a fresh clone of commit
  0955c7b, whose build files equal those of 663839e, with an empty HOME:
  ``ci: 7 passed, 0 failed`` in 452 s.
