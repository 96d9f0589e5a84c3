Run record_1ghz_r2: whole sign-off of the 1 GHz A0, recorded
=============================================================

The run cloned commit 1e11238 into an empty folder, with an empty HOME and
an empty build folder, and called ``make signoff-1ghz SIGNOFF_FLAGS=--record``:
every stage of the 1 GHz A0 to GDS at eight threads, the whole sign-off of
``signoff/estevan_wce_1ghz.toml`` with ``--record``, and A0's own checks at
1.0 ns. It started at 11:55 UTC on 2026-12-22. A0's sign-off and own checks
finished; the run was then stopped during the B0 ECO, before B0's sign-off,
because the working session was ending. The B0 half was not run.

A0 ended::

    PASS  lock ... PASS  ir          (every check up to ir by 1,445 s)
    PASS  exceptions   3 of 3 items passed, 11696 s
    PASS  clocks       16 of 16 items passed, 11697 s
    PASS  constrained  19 of 19 items passed, 11697 s
    PASS  sdc          21 of 21 items passed, 11700 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 112 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS estevan_wce_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures written: setup +33.6 ps and hold +7.5 ps (worst of both clocks),
163.31 mW at TT on the workload, 9,737.5 um2 of cells, 46,867 synthesis
cells, 606,710 um of wire, ``bench_ingress_accept_pct`` 100, 7,661 bench
cycles, ``period_ns`` 1.

The two single-threaded timing audits at SS (functional and shift) took
3 h 15 min, against 57 min for the 900 MHz A0 in run release_r6; a whole run
of all four configurations therefore takes about 7 h 30 min, not 4 h.

A0's own checks then passed: ``SCAN PASS``, ``XCHECK PASS`` at 1.0 ns
(1,882 core cycles judged, 0 unknown samples), the floorplan check (51.9% of
the core, 2,548 pins on their sides and layers), and ``threshold_share``
(SLVT 2,235 of 56,843 cells, 3.9%).

The run's ``final.def`` has sha256 1788e4b5..., its ``final.v`` 161d2cf6...;
they were not compared with run grade_r1's files here.

Not run: the B0 ECO's sign-off with ``--record``, so ``signoff.csv`` has no
row for ``estevan_wce_b0_1ghz`` yet, and no release-bar run of either 1 GHz
configuration.

Layout
------

.. image:: record_1ghz_r2_routed.png

The routed 1 GHz A0 of this run, as the build draws it (``layout.png``).
Its global-route congestion report ends with 0 overflow; the congestion map
of the same settings is ``grade_r1_congestion.png``.
