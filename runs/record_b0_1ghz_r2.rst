Run record_b0_1ghz_r2: whole sign-off of the 1 GHz B0 at patience 12, recorded
==============================================================================

The run cloned commit eb7c47d (the 1 GHz B0 configuration at patience 12)
into an empty folder, with an empty HOME and an empty build folder, and
called ``make signoff-b0 GRADE=1ghz SIGNOFF_FLAGS=--record``, as run
record_b0_1ghz_r1 did. It started at 19:15 UTC on 2026-12-22 and ended at
21:33 (8,274 s), exit 2. The ECO netlist equals run record_b0_1ghz_r1's
byte for byte (``final.v`` sha256 88a22df2...), and so does every figure.

Sign-off ended::

    PASS  frozen       6 of 6 items passed, 437 s
    PASS  coverage     3 of 3 items passed, 473 s
    PASS  bench        16 of 16 items passed, 473 s
    PASS  slack        36 of 36 items passed, 517 s
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  rtl          7 of 7 items passed, 1350 s
    PASS  power        4 of 4 items passed, 1360 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  exceptions   3 of 3 items passed, 5204 s
    PASS  clocks       16 of 16 items passed, 5206 s
    PASS  constrained  19 of 19 items passed, 5207 s
    PASS  sdc          21 of 21 items passed, 5213 s
    ERROR equiv        5 of 6 items passed, 6962 s
            error registers: 32 of 15144 registers' next states are undecided: u_write_path.u_order_control.pending_count[0][1], u_write_path.u_order_control.pending_count[10][1], ... and 27 more
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 609 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL estevan_wce_b0_1ghz (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

With twice the time the check ended after 1 h 56 min and left 32 registers
undecided in place of 160: bit 1 of each of
the 32 pending counts. More time does not decide them, so the item is open
in ``signoff/pending`` as a tool item (``estevan_wce_b0_1ghz:equiv:registers``,
added after this run), and the configuration keeps patience 12, which lets
the check finish and name the registers. With the row, the same run would
end ``SIGNOFF OPEN``; that run was not made.

Figures, written to ``runs/signoff.csv`` by this run and committed: setup
+32.0 ps and hold +7.5 ps (worst of both clocks), 163.33 mW at TT on the
workload, 9,748.1 um2 of cells, 46,978 synthesis cells, 608,960 um of wire,
``bench_ingress_accept_pct`` 100, 7,661 bench cycles, ``period_ns`` 1 and
105 ECO cells added or moved. Other items read from the run's report:
lines and branches 100%; mutants 29 of 30 and 19 of 20 in control logic
caught; static IR drop 1.37% on VDD and 1.26% on VSS; clock pin slew at TT
33.9 ps (limit 60); port registers at most 17.9 ps from the mean clock
arrival (SS, ``clk_core``); ``frozen`` found no change of ports, pins, pin
order, outline or clock tree against the 1 GHz A0.

What stands in for ``equiv``
----------------------------

On the same ECO netlist (run record_b0_1ghz_r1's clone, byte-identical):

- ``make b0-eco-equiv GRADE=1ghz``: the ECO netlist equals the B0
  synthesis, the B0 synthesis equals the B0 RTL, and the copy with one gate
  changed is found different (exit 0);
- sign-off's ``rtl`` check, which compares the ECO netlist with the B0 RTL,
  passed in this run;
- ``make b0-eco-checks b0-traces routed-equiv GRADE=1ghz`` (exit 0):
  ``SCAN PASS`` through all 32 chains (15,144 flops), ``XCHECK PASS`` at
  1.0 ns (1,882 core cycles judged, 0 unknown samples), SLVT 2,242 of 56,945
  cells (3.9%), ``b0-traces: 0 of 12 runs differ``, and the 1 GHz A0's
  routed netlist equal to the A0 RTL with its bad copy found different.

B0's own checks did not run inside this ``make`` call, which stopped at the
sign-off's failure; they ran as listed above.

Layout
------

.. image:: record_b0_1ghz_r2_routed.png

The routed 1 GHz B0 of this run, drawn by ``make layout-pictures
GRADE=1ghz REPORT_BASE=build/b0_1ghz/eco`` with ``REPORT_VARS`` set to the
ECO's ``vars.tcl`` (the PNG carries its generator in its comment). The
ECO's 105 cells sit beside the configuration registers in the north-west
and along the write path; the rest is the 1 GHz A0 of run record_1ghz_r2.
