Runs mend_r1 and mend_r2: the line table's miss rule and the loop figure, laid out at both grades
==================================================================================================

The line table changed so that a miss with no free entry takes the entry of
the oldest closed line that the close port can append, and evicts an open
line only when every entry is open (commit 9e42cd0). The flow's timing report
changed so that the loop slack starts at the pipeline's L-stage registers as
well as at the table's, and ends at both and at the D and L clock-gate
enables (commit fa83580). Each run built A0 from a clean clone with ``make
views`` at eight threads and the B0 ECO on it with ``make b0-eco``, for the
900 MHz part and the 1 GHz grade side by side, on 2026-12-23.

Loop slack before the change
----------------------------

``make loop-slack`` ran the new report on the four layouts built from
commit 95ee0c2, the line table before the change (run loop_r1). These are
release 1.1's 900 MHz layouts and release 1.2's candidate 1 GHz layouts. On
the 1 GHz B0 the loop kept 30.03 ps, on a path from ``l_stream[2]`` through
the compare, the hit reduction and the pipeline advance into the load of
``line_copy[0][10]``, which the old figure left out::

    SLACK loop: 30.0 ps
    SLACK loop inside line_table: 70.6 ps

Run mend_r1: the new line table, flow unchanged
-----------------------------------------------

Built from commit fa83580 in 9 to 11 minutes for A0 and 6 to 7 for the ECO.
The 1 GHz A0 kept 65.7 ps of loop, but the 900 MHz A0 kept only 23.5 ps::

    Startpoint: u_write_path.u_line_table.stream_q[4][4]$_DFFE_PP_
    Endpoint: u_write_path.u_line_table.closing_q[10]$_DFFE_PP_
    SLACK loop: 23.5 ps

The path runs from an entry's stream through the held test and the age
terms of the line candidate into the entry write enable, which a miss on a
full table now selects. The 900 MHz repair stops at the clock's own margin,
so nothing pushed this path further. The 1 GHz ECO took 15.5 ps of its A0's
loop (65.7 to 50.2 ps).

Run mend_r2: a loop margin in the flow's repair
-----------------------------------------------

Commit 609ab89 holds setup repair after the tree and at global route to
45 ps of loop slack: 30 ps that B0 keeps and 15 ps for the ECO. The margin is
a maximum delay of the core period less 45 ps over the loop's start and end
points, which keeps the clock latencies, uncertainty and pessimism removal
of the clock check, and it is lifted before global routing writes its
constraints. Both stages print it::

    LOOP MARGIN 45 ps from 3182 start points to 3184 end points
    LOOP MARGIN lifted

``4_cts.sdc`` holds one ``set_max_delay`` more than ``5_1_grt.sdc``, which
equals the plain constraints' count (3), and so do ``5_route.sdc`` and
``6_final.sdc``. A0 took 634 s at 900 MHz and 457 s at 1 GHz, the ECO 386 s
and 364 s.

Results
-------

Our routed report on extracted wires at SS (setup) and FF (hold), worst of
the registers of each clock, and the ECO's own report for B0:

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - loop (ps)
     - inside line_table (ps)
     - setup ``clk_core`` / ``clk_pcie`` (ps)
     - hold ``clk_core`` / ``clk_pcie`` (ps)
   * - 900 MHz A0
     - 95ee0c2
     - 65.5
     - 65.5
     - +19.4 / +32.9
     - +10.1 / +7.0
   * - 900 MHz B0
     - 95ee0c2
     - 64.9
     - 64.9
     - +9.4 / +32.9
     - +9.9 / +6.9
   * - 1 GHz A0
     - 95ee0c2
     - 59.6
     - 71.0
     - +24.6 / +41.2
     - +10.4 / +5.1
   * - 1 GHz B0
     - 95ee0c2
     - 30.0
     - 70.6
     - +15.8 / +41.2
     - +10.4 / +5.1
   * - 900 MHz A0
     - fa83580
     - 23.5
     - 23.5
     - +18.1 / +101.3
     - +10.0 / +5.1
   * - 900 MHz B0
     - fa83580
     - 23.7
     - 23.7
     - +17.9 / +101.2
     - +10.1 / +5.1
   * - 1 GHz A0
     - fa83580
     - 65.7
     - 66.3
     - +36.0 / +72.5
     - +5.0 / +6.8
   * - 1 GHz B0
     - fa83580
     - 50.2
     - 58.8
     - +22.9 / +71.9
     - +5.0 / +6.8
   * - 900 MHz A0
     - 609ab89
     - 67.4
     - 67.4
     - +15.5 / +99.6
     - +7.3 / +8.5
   * - 900 MHz B0
     - 609ab89
     - 51.4
     - 67.0
     - +15.6 / +99.6
     - +3.9 / +8.5
   * - 1 GHz A0
     - 609ab89
     - 61.0
     - 61.0
     - +21.0 / +69.6
     - +8.1 / +5.6
   * - 1 GHz B0
     - 609ab89
     - 53.5
     - 59.1
     - +13.0 / +69.5
     - +8.0 / +5.6

The hold figures here read the flow's constraints, in which ``scan_en`` is
free; sign-off's figures are in the run records of the sign-off runs.

Of run mend_r2 (``make layout-counts``, ECO reports):

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz A0
     - 900 MHz B0
     - 1 GHz A0
     - 1 GHz B0
   * - cells without fill and taps
     - 57,878
     - 111 added, 1 removed
     - 56,832
     - 56,940
   * - hold buffers and register output inverters
     - 10,130 (2,193 and 7,937)
     - —
     - 10,152 (2,116 and 8,036)
     - 10,155 (2,116 and 8,039)
   * - ECO cells added plus moved (limit 150)
     - —
     - 111 (0 moved)
     - —
     - 109 (108 added, 1 moved, 7 resized)
   * - LVT and SLVT share (flow)
     - 11.5% (2,258 SLVT)
     - —
     - 11.9% (1,934 SLVT)
     - —
   * - global-route overflow after the tree
     - —
     - —
     - 0 (25.73% of the tracks)
     - —

Own checks of the 1 GHz layouts
-------------------------------

In the same clone, one after the other (``checks.log``):

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make scan-sim GRADE=1ghz NETLIST=.../final.v``
     - ``SCAN PASS``, 15,142 flops on 32 chains
     - 25 s
   * - ``make xcheck GRADE=1ghz``
     - ``XCHECK PASS`` at 1.0 ns, 1,882 core cycles judged, 0 unknown samples
     - 1 s
   * - ``make check-floorplan GRADE=1ghz``
     - ``PASS floorplan: 0 checks failed``; synthesis at 52.0% of the core; the self-test's three bad inputs fail
     - 6 s
   * - ``make b0-eco-checks GRADE=1ghz``
     - SLVT 1,943 of 56,921 cells (3.4%), ``SCAN PASS`` through 15,144 flops, ``XCHECK PASS`` on the B0 sources
     - 23 s
   * - ``make b0-traces GRADE=1ghz``
     - ``b0-traces: 0 of 12 runs differ``
     - 35 s
   * - ``make routed-equiv GRADE=1ghz``
     - ``EQUIVALENT``; the copy with one gate changed ``NOT-EQUIVALENT``, as expected
     - 175 s
   * - ``make b0-eco-equiv GRADE=1ghz``
     - both steps ``EQUIVALENT``; the bad copy different, as expected
     - 281 s

Not run here: sign-off of these layouts (see the sign-off run records), the
congestion map and counts of the 900 MHz B0, and any other loop margin than
45 ps.
