Run record_b0_1ghz_r1: whole sign-off of the 1 GHz B0, failed on equivalence
============================================================================

The run cloned commit 388052e into an empty folder, with an empty HOME and
an empty build folder, and called ``make signoff-b0 GRADE=1ghz
SIGNOFF_FLAGS=--record``: the 1 GHz A0 to GDS and its views at eight
threads, the B0 ECO on it, B0's design list and bench copy, and the whole
sign-off of ``signoff/estevan_wce_b0_1ghz.toml`` with ``--record``. It
started at 16:37 UTC on 2026-12-22 and ended at 18:35 (7,034 s), exit 2.
The rebuilt 1 GHz A0 has the same ``final.def`` (sha256 1788e4b5...) and
``final.v`` (161d2cf6...) as run record_1ghz_r2.

The ECO added 105 cells and moved none (3 swept), put the two new flops on
existing clock leaves and on chain 23 (499 to 501 flops), and ended ``ECO
VERIFY PASS``; its timing round found no setup or hold path under 10 ps
through new logic, and loop slack went from 71.0 to 70.6 ps (flow).

Sign-off ended::

    PASS  frozen       6 of 6 items passed, 490 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  rtl          7 of 7 items passed, 1605 s
    PASS  power        4 of 4 items passed, 1731 s
    PASS  ir           2 of 2 items passed, 1932 s
    ERROR equiv        5 of 6 items passed, 4376 s
            error registers: 160 of 15144 registers' next states are undecided: u_write_path.u_order_control.pending_count[0][0], ... and 155 more
    PASS  exceptions   3 of 3 items passed, 5795 s
    PASS  clocks       16 of 16 items passed, 5796 s
    PASS  constrained  19 of 19 items passed, 5796 s
    PASS  sdc          21 of 21 items passed, 5799 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 392 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL estevan_wce_b0_1ghz (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

Every other check passed. The figures it printed: setup +32.0 ps, hold
+7.5 ps, 163.33 mW, 9,748.1 um2 of cells, 46,978 synthesis cells, 608,960 um
of wire, ``ingress_accept_pct`` 100, 105 ECO cells added or moved. They were
not committed, since the run failed. B0's own checks (``make
b0-eco-checks``) did not run after the failure.

Cause
-----

The 160 undecided registers are all bits of the order control's 32 pending
counts, whose next state loads the population count of the 24 marked lines.
B0 changes the marking, so the B0 synthesis maps that cone anew, while the
ECO keeps the 1 GHz A0's count and adds the new marking in front of it. The
two cones differ: the B0 synthesis has 419 cells in the fan-in of
``pending_count[0][2]`` (30 full adders), the ECO's netlist 536 and the
1 GHz A0's synthesis 450, arranged differently. The check's solver spent its
hour (patience 6) on them. At 900 MHz the same check on B0 passes in 84 s
(``--only equiv`` on the rebuilt 900 MHz B0 of run handoff_r7).

``make b0-eco-equiv GRADE=1ghz`` on this run's ECO netlist passed: the
netlist equals the B0 synthesis and the B0 synthesis equals the B0 RTL, and
the copy with one gate changed was found different (exit 0).

The 1 GHz B0 configuration now has patience 12, and the record is made
again in run record_b0_1ghz_r2.
