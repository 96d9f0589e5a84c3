Runs layout_r6 to layout_r8: the block at the specified outline
=================================================================

The outline moved from the one sized for the 32-entry table (die
136.728 x 189.81 um, 49.4% at the start, die edges 1.388 times) to a core of
2,390 sites by 669 rows and a die of 133.38 x 186.84 um (52.0% at the start,
die edges 1.4008 times, core edges 1.3996 times). Macro columns, pins,
fences and the power grid follow the outline by query. The SRAM rows count
their 2.16 um grid from the die's origin, since the core now starts 2.97 um
up, off that grid. Hold repair keeps 16 ps instead of 10, for the top level's
flat timing. Each run went from the floorplan to the hand-off views in about
ten minutes on 8 threads.

The floorplan check was tightened to one point of utilization, and checks the
die's ratio and grid as well as the core's. On the old layout with its
settings it fails::

    FAIL outline: 1 problems
         die west and east edges are 1.3882 times north and south, more than half a row from 1.4
    FAIL utilization: 1 problems
         synthesis netlist fills 49.4% of the core, not 52%

and on layout_r8 it passes::

    PASS outline: die 133.380 x 186.840 um, ratio 1.4008, core 129.060 x 180.630 um, ratio 1.3996
    PASS utilization: 12121 um2 of cells and SRAMs, 52.0% of the core

layout_r6
---------

The core is about 5% smaller, and the detailed placer's utilization after
repair at global route rose from 64.3% to 65.0%. Global routing asked for
more than detailed routing can fill in 10% of the die, as on layout_r3 (up to
139% near the line-buffer columns), with no gcell edge short of free tracks,
and the detailed router finished with no violation. Setup improved, but hold
did not follow the larger margin. A sign-off run of everything but the
slow-corner audit (layout_r6_part) passed slack with::

    hold_slack_func_FF_ns 0.002572
    Startpoint: scan_in[24] (input port clocked by clk_core)
    Endpoint: u_write_path.u_line_table.line_q[22][20]$_DFFE_PP_  (SI)

Repair at global route had brought this path to +16.0 ps on estimated
wires. On the extracted wires it read +4.5 ps in our report and +2.6 ps in
sign-off. It was the only endpoint below 12 ps in our report, so the margin
was not short everywhere: one port path lost 13 ps between global and
detailed routing. The next functional endpoint in sign-off was
``ing_valid`` into ``i0_valid`` at +10.3 ps.

layout_r7 and layout_r8
-----------------------

A stage after detailed routing (``flow/route_hold.tcl``) now extracts the
routed wires, repairs hold below 10 ps on them, legalizes only the new and
resized cells, and routes their nets again. In layout_r7 the repair also
padded ends that already met the margin and added 1,491 buffers and resized
1,720 cells for one missing end. With ``-hold_missed_only``, no cell moves
and no downsizing (layout_r8) it resized one cell and rerouted two nets.

.. list-table::
   :header-rows: 1

   * - figure (our final report, extracted)
     - layout_r3
     - layout_r6
     - layout_r8
   * - setup ``clk_core`` / ``clk_pcie``, SS (ps)
     - +19.0 / +15.6
     - +27.7 / +29.0
     - +27.7 / +29.0
   * - hold ``clk_core`` / ``clk_pcie``, FF (ps)
     - +8.3 / +9.0
     - +5.9 / +15.3
     - +13.4 / +15.3
   * - loop slack, SS (ps)
     - 58.2
     - 71.7
     - 71.7
   * - cells without fill and taps
     - 61,349
     - 65,980
     - 65,980
   * - LVT and SLVT share
     - 7.9%
     - 11.2%
     - 11.2%
   * - detailed router violations
     - 0
     - 0
     - 0

The 4,600 cells over layout_r3 are hold buffers of the larger margin. The
whole sign-off of layout_r8 is run layout_full_r9.
