Run release_r5: make signoff of release 1.0.1 from a clean clone
================================================================

The run cloned the repository at commit 4a761d7 into an empty folder, with
an empty HOME, an empty build folder and the specification's locked limits
in place for the lock check, and called ``make signoff`` once: every stage
to GDS, A0's whole sign-off with the release bars and its own checks, the B0
ECO, B0's whole sign-off with the release bars and its own checks. Builds
use 8 threads (4 for the ECO). Nothing else ran on the machine (15 cores,
47 GB) during the two sign-offs, except the rebuild of release 1.0 described
below, which ran during B0's slow-corner audit.

An earlier try, release_r4 on commit af5c47e, whose files other than
documents equal those of 4a761d7, stopped when the machine was shut down
during A0's sign-off. Every check that had ended by then had passed. Its
reports were lost with the machine.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended at (UTC, 2026-12-21)
     - took
   * - clone, then synthesis to A0's timing views
     - 22:12:01
     - 3 min 3 s
   * - A0 sign-off (``signoff run signoff/estevan_wce.toml --release``)
     - 23:07:33
     - 55 min 32 s, the slow-corner audit ending at 3,265 s
   * - A0's own checks (scan shift, X check, floorplan check)
     - 23:08
     - under a minute
   * - B0 synthesis and ECO on the routed A0 layout
     - 23:09:42
     - about 2 min
   * - B0 sign-off (``signoff run signoff/estevan_wce_b0.toml --release``)
     - 23:49:07
     - 39 min 25 s, the slow-corner audit ending at 2,157 s
   * - B0's own checks (``make b0-eco-checks``)
     - 23:49:28
     - 21 s
   * - whole run, exit code 0
     - 23:49:28
     - 1 h 40 min 30 s

This machine ran the audit faster than the one of release_r2, where A0's
audit ended at 7,875 s and the whole A0 sign-off took 2 h 14 min.

A0
--

::

    PASS  mutants      2 of 2 items passed, 477 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 3263 s
    PASS  clocks       16 of 16 items passed, 3263 s
    PASS  constrained  19 of 19 items passed, 3263 s
    PASS  sdc          21 of 21 items passed, 3265 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 66 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared all 19 recorded figures with ``runs/signoff.csv``
and found them equal: among them setup +36.0 ps (``setup_slack_ns=0.036033``),
hold +10.3 ps (``hold_slack_ns=0.010277``), 156.23 mW, a die of 24,921 um2,
10,535 um2 of cells, and the bench's figures (``bench_cycles=7651``, the
workload window from 3,944 to 6,721 ns, ``bench_ingress_accept_pct=100``).
The bench's figures did not move, so ``runs/signoff.csv`` was not
re-recorded.

The faults check, not applicable at release 1.0, now applies. It planted
``tests/cases/reset_closed_lists_kept.patch`` in a copy and ran the bench
there::

    caught by bench:run/test=reset_pcie,seed=33: BENCH FAIL 10851000 TLP stream 3 addr dde4043d000070c0 length 4: dword 3779010f40001c30 value a30052a5 was never written there, or was issued before, or was lost

The mutant check caught 29 of 30 mutants (96.7%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%); survivors 19 and 109, both proved equal to the
RTL (``runs/mutants.rst``).

A0's own checks passed on the rebuilt layout::

    SCAN PASS
    XCHECK 1880 core and 2090 PCIe cycles judged, 0 unknown samples
    XCHECK PASS
    PASS self-test: a pin on the wrong side, the old outline and 49.4% are caught
    PASS utilization: 12121 um2 of cells and SRAMs, 52.0% of the core
    PASS pins: 2548 pins on their sides and layers
    PASS floorplan: 0 checks failed

The scan shift ran 660 cycles through all 32 chains of the routed netlist
(15,142 flops, 500 at most on a chain).

B0
--

The ECO made on the rebuilt A0 layout added the same 98 planned cells and
one hold buffer, and resized three cells, as in run b0_eco::

    cells to create: 98 (76 nets taken from the layout), cells to sweep: 0
    ECO timing round: 1 cells added (hold21582)
    ECO timing round: 3 cells resized (_069477_ rebuffer3882 rebuffer3883)

B0's sign-off then read the B0 design list and bench copy that
``make b0-bench-src`` wrote::

    PASS  frozen       6 of 6 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 2154 s
    PASS  constrained  19 of 19 items passed, 2155 s
    PASS  clocks       16 of 16 items passed, 2155 s
    PASS  sdc          21 of 21 items passed, 2157 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 150 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS estevan_wce_b0: 31 passed; not applicable: antenna, rebuilt, levels

The record check found all 20 recorded figures equal to those of run
b0_full_r2: setup +36.0 ps, hold +11.7 ps (``hold_slack_ns=0.011676``),
156.25 mW, 10,545 um2 of cells, the bench's figures as for A0, and the
ECO goal at 100 of 150 cells added or moved.

With the release bars the mutant check counts only B0's own list of twelve
runs. It caught 29 of 30 mutants (96.7%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%), where release_r3 of release 1.0 counted 27 and 18.
Only survivors 19 and 109 remain, both proved equal to B0's RTL
(``runs/mutants.rst``). Mutants 22 and 97 are now caught by the pair-mode
``ordering`` run (its phases ``pair_full_lines`` and ``pair_flood``), and
mutant 10 by ``mode_write_boundary`` in ``pair_config``.

The faults check applies here too. Sign-off planted the same patch in a copy,
made the B0 RTL from it with ``make b0-bench-src`` and ran B0's bench::

    caught by bench:run/test=reset_pcie,seed=17,pair: BENCH FAIL 11059000 TLP stream 0 addr eda5a28b00006504 length 7: dword 3b6968a2c0001941 value 56bf9eec was never written there, or was issued before, or was lost

It noted that its copies of the project, which is over 3 GB with the build
folder, leave out 93 built files of over 1 MB. The bench ran in the copy all the
same and caught the fault.

B0's own checks passed on the ECO's netlist: the scan shift (661 cycles
through all 32 chains, 15,144 flops; ``SCAN PASS``) and the X check
(``XCHECK PASS``, 0 unknown samples).

Layouts against release 1.0
---------------------------

During B0's audit, another clean clone, of release 1.0's commit 147f54b,
ran ``make views b0-eco`` (6 min 1 s, exit 0). Its A0 ``final.def`` and
``final.v`` and its B0 ECO's ``final.def`` and ``final.v`` equal those of
release_r5 byte for byte. The GDS files differ only in the dates of their
library and cell headers: with those left out, both A0 GDS files and both
B0 GDS files have the same SHA-256 over all their records (10,860,055 and
10,890,128 records). Release 1.0 is therefore still built from its commit,
and release 1.0.1 signs off the same layouts. The committed pictures of the
layout (``doc/layout.png``, ``runs/layout_r8_routed.png`` and
``runs/layout_r8_congestion.png``, from run layout_r8, which release_r2
rebuilt byte for byte) therefore show this release's A0 too.

Notes from the reports
----------------------

The checks' notes are those of release 1.0 (``runs/layout_full_r9.rst``,
Notes from the report), on both revisions:

- ``rtl``: 129 compare points of 49,795 (A0) and 49,801 (B0) rest on 20,000
  random cycles, not on a proof (``pending_count`` of ``order_control``
  among them).
- ``drc``: the deck ran on 54 of the die's 266 windows; 51,402 (A0) and
  51,467 (B0) markers in 13 rules that stock blocks break too were not
  judged.
- ``lvs``: ASAP7 has no LVS deck here; the GDS's metal and vias were traced
  to the cells' pins, and the SRAMs are black boxes.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the 32
  ``scan_out`` ports out. The own scan shift check shifts through every
  chain to its ``scan_out`` port, in shift mode only.
- Power and IR drop rest on the SRAMs' stated power, so they are estimates.

What was not run
----------------

- ``make handoff`` was not run at 1.0.1. Its inputs are the layouts above
  and the steps that write the hand-off folders, which have not changed since
  the clean-clone hand-off of commit 12d07e2 (``runs/handoff_r4.rst``); only
  the measuring target ``handoff-corners`` was added after it.
- ``make mutant-proofs``, ``make b0-mutant-proofs``, ``make routed-equiv``,
  ``make b0-eco-equiv`` and ``make model`` were not run again; none of their
  inputs changed since release 1.0.
- ``make ci`` is not part of this run. It ran from a fresh clone of commit
  bd40d7f, which records this run, with an empty HOME: ``ci: 7 passed, 0
  failed`` in 394 s.
