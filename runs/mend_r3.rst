Runs loop_r2, mend_r3, record_r4 and record_b0_r5: a miss behind a barrier, laid out at both grades
====================================================================================================

A barrier write or empty barrier closes its stream's open lines through the
marking registers of ``order_control``, which act in the cycle after L
processed the barrier. The stale lines enter ``closing_q`` only at the end of
that cycle, so a miss right behind the barrier saw no closing entry and, with
every entry occupied, evicted the oldest open line. The idle tick had the
same gap within its own cycle. Commit 39ab373 counts both as closing in the
miss decision, so that such a miss waits one cycle and takes the closed
line's entry. Commit 308ec77 adds review case (d) to the testbench, which
fails on the old line table and passes on the new one (its message gives the
log lines).

Commit c00becf takes ``order_control``'s marking registers and
``list_pending`` into the loop's start points, since both feed the miss
decision, and sets the loop margin in the B0 ECO's repair. Commit 90b6f4c
makes the ECO planner prove every net that it takes from the layout.

All runs were on 2026-12-23, at eight threads for A0 and four for the ECO.

Run loop_r2: the loop before the mend, new start points
-------------------------------------------------------

``make loop-slack`` with the new report ran on the layouts of commit 172d569
(release 1.2, kept in the clones of runs release_a0_r8 and
release_b0_1ghz_r1; the 900 MHz B0 was made again there with ``make
b0-eco``, and its loop equals the recorded 51.4 ps). In each layout the worst
path from the new start points runs from ``list_pending``.

Run mend_r3: first layout of the mended RTL
-------------------------------------------

A clone with the mend and the new start points (the tree of commit c00becf
without the ECO's loop margin) built A0 with ``make views`` and B0 with
``make b0-eco`` at both grades, 22:22 to 22:32 UTC. Both A0 layouts closed
with more loop slack than before. The 900 MHz B0 kept only 25.3 ps, less
than the 30 ps kept for B0, on a path from ``list_pending[1]`` through the
pending test of the pipeline advance and B0's epoch bypass into
``l_epoch``::

    91.28 1320.66 ^ eco_b0_cell_205/Y (XOR2x2_ASAP7_75t_R)
     5.05 1325.71 ^ u_write_path.u_write_pipeline.l_epoch$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
    SLACK loop: 25.3 ps
    SLACK loop from the marking and pending registers: 25.3 ps

The same path keeps 124.4 ps in A0. The ECO's repair is held to the new
cells and saw 25 ps of plain setup slack, so it left the bypass XOR as
synthesis sized it. With the loop set as a maximum delay of the period less
30 ps in both of the ECO's repair sessions (``eco/loop.tcl``), the same B0
kept 49.4 ps and the 1 GHz B0 52.9 ps (42.7 ps without).

Runs record_r4 and record_1ghz_r4: A0 figures
---------------------------------------------

Each run cloned commit c00becf into an empty folder with an empty HOME and
called ``make signoff`` with ``SIGNOFF_FLAGS='--record --only ...'``.

- record_1ghz_r4 (``GRADE=1ghz``, 22:43 UTC) ran every check but the timing
  audits (exceptions, clocks, constrained, sdc), lock and record. The 1 GHz
  A0 ended ``SIGNOFF PARTIAL estevan_wce_1ghz (not signed off): 24 passed``
  with every check passing. Its B0 failed sign-off's ``rtl`` check::

      fail registers: 1 of 15260 registers' next states differ from the RTL: u_write_path.u_order_control.decrement_list[0]

  The ECO planner had tapped the wrong layout net for ``decrement_list_bit0``
  (commit 90b6f4c gives the two nets), and the ECO's own checks, which
  compare on random patterns, had passed. The run was stopped during its
  ``equiv`` check.
- record_r4 (900 MHz) started at the same time with the same list and was
  killed by the kernel at 22:53 (out of memory, two such runs side by side
  on 47 GB). It ran again from 23:01 to 23:35 with the figure checks alone
  (bench, size, placement, power, ir, slack, electrical, routing, frozen,
  goals) and ``-j 4``: ``SIGNOFF PARTIAL estevan_wce (not signed off): 9
  passed``. Its B0 is that of the old planner and is not used.

Both A0 layouts are the same with and without commit 90b6f4c, which changes
only the ECO, so their rows of ``signoff.csv`` come from these runs.

Runs record_b0_r5 and record_b0_1ghz_r5: B0 figures
---------------------------------------------------

Each run cloned commit 90b6f4c and called ``make signoff-b0`` with every
check but the timing audits, lock and record, and ``-j 3``, both grades side
by side from 23:43 UTC.

- record_b0_r5 (23:43 to 00:28 UTC): the planner refused the same kind of
  wrong net on the 900 MHz A0 (``ECO NOTE not proved equal, so not taken:
  _039851_ for u_write_path.u_order_control.decrement_list_bit0``), the ECO
  added 116 cells, and every check passed: ``SIGNOFF PARTIAL
  estevan_wce_b0 (not signed off): 25 passed``, ``rtl`` and ``equiv``
  included.
- record_b0_1ghz_r5: the planner refused ``_038817_`` again, the ECO added
  124 cells, and every check but ``equiv`` passed, ``rtl`` included. The
  equivalence check ended undecided after 3,144 s::

      ERROR equiv        5 of 6 items passed, 3144 s
              error registers: 19 of 15144 registers' next states are undecided: u_write_path.u_order_control.pending_count[20][1], ...

  so the run ended ``SIGNOFF FAIL estevan_wce_b0_1ghz (not signed off): 24
  passed; failed: equiv``. It still wrote its figures, which are recorded.
  The same check decided release 1.2's 1 GHz B0 in 421 s on an idle
  machine; this one ran beside record_b0_r5 with ``-j 3``. ``make
  b0-eco-equiv GRADE=1ghz`` in the same clone found the ECO's routed
  netlist equal to the B0 synthesis, that equal to the B0 RTL, and a copy
  with one gate changed different.

Results
-------

Our routed report on extracted wires at SS for the loop (``make
loop-slack``), sign-off's timing tables for setup and hold (``make
clock-slack``, functional paths; the scan column is the worst scan input),
and ``make layout-counts``. 172d569 is release 1.2's layout, measured with
the new start points (run loop_r2); the other rows are this run's layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - loop (ps)
     - loop from marking and pending registers (ps)
     - setup ``clk_core`` / ``clk_pcie`` (ps)
     - hold ``clk_core`` functional / scan (ps)
     - cells
   * - 900 MHz A0, 172d569
     - 58.9
     - 58.9
     - +25.1 / +103.7
     - +13.1 / +7.5
     - 57,878
   * - 900 MHz B0, 172d569
     - 51.4
     - 57.4
     - +25.1 / +103.7
     - +12.8 / +8.7
     - 57,990
   * - 1 GHz A0, 172d569
     - 61.0
     - 71.2
     - +30.6 / +77.9
     - +7.6 / +9.4
     - 56,832
   * - 1 GHz B0, 172d569
     - 48.2
     - 48.2
     - +30.2 / +77.8
     - +9.0 / +9.4
     - 56,940
   * - 900 MHz A0, record_r4
     - 112.1
     - 124.4
     - +28.7 / +82.7
     - +9.7 / +8.7
     - 57,360
   * - 900 MHz B0, record_b0_r5
     - 48.1
     - 48.1
     - +27.0 / +82.7
     - +9.6 / +8.9
     - 57,475
   * - 1 GHz A0, record_1ghz_r4
     - 78.2
     - 79.8
     - +31.2 / +156.7
     - +9.3 / +7.2
     - 56,790
   * - 1 GHz B0, record_b0_1ghz_r5
     - 52.3
     - 59.8
     - +31.0 / +156.7
     - +9.3 / +6.8
     - 56,913

Every loop figure is at least the 30 ps kept for B0. The 1 GHz B0's scan
hold of 6.8 ps, from ``scan_in[18]`` into ``d_data[176]``, is the closest to
the 6 ps that the block keeps for the top.

.. image:: record_r4_routed.png

The routed 900 MHz A0 of run record_r4; its congestion map is
``record_r4_congestion.png`` (no overflow at global route). The 1 GHz A0's
are ``record_1ghz_r4_routed.png`` and ``record_1ghz_r4_congestion.png``.

Own checks in the same clones: scan shift, the X check and the floorplan
check passed inside the record runs, B0's ECO checks on both B0s, and
``make routed-equiv``, ``make b0-eco-equiv`` (each equal, each copy with one
gate changed different) and ``make b0-traces`` (0 of 12 runs differ) at
both grades.

Not run in these runs: the timing audits (exceptions, clocks, constrained,
sdc), lock and record, and on the 900 MHz A0 every check but the figure
checks. They belong to the whole sign-offs with the release bars.

Run equiv_b0_1ghz_r6: the 1 GHz B0's equivalence alone
-------------------------------------------------------

``signoff run signoff/estevan_wce_b0_1ghz.toml --only equiv`` in the clone
of record_b0_1ghz_r5, from 01:16 UTC beside run release_a0_r9's timing
audits, ended as before::

    ERROR equiv        5 of 6 items passed, 1956 s
            error registers: 19 of 15144 registers' next states are undecided: u_write_path.u_order_control.pending_count[20][1], ...

The item stands in ``tb/pending`` as a tool item, with ``make
b0-eco-equiv GRADE=1ghz`` in its place.
