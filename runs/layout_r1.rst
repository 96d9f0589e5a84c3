Run layout_r1: first pass to GDS
================================

The placed database of ``make place`` was taken through the clock trees,
repair, routing and fill with the new hooks, and the sign-off subset
``slack,electrical,clocks`` was run on it (``build/signoff/layout_r1``).

What it showed
--------------

The trees were built with ``-max_skew 40`` after the 38 SRAM clock pins (a
``wclk`` and an ``rclk`` on each of the 19 SRAMs) had been taken off the
clock nets. Each pin then got a copy of the nearest leaf buffer, fed from the
leaf's own input net::

    [INFO CTS-0901]  Latency 300.6 - 323.4 ps, skew 22.8 ps, largest slew at a register 45.2 ps
    [INFO CTS-0901]  Latency 259.2 - 263.8 ps, skew 4.6 ps, largest slew at a register 36.2 ps
    SRAM clock u_egress_fifo.g_data[0].u_sram.u_macro/rclk on clk_pcie: BUFx10_ASAP7_75t_R from clknet_3_5__f_clk_pcie, 50.1 um away

Hold repair after the tree added 5,591 buffers, almost all on scan paths
(``SI`` pins), and 2,066 more at global route. Setup and electrical sign-off
passed at every corner in both modes. The clock check of sign-off had not
finished after 14 minutes and was stopped, because the next layout was ready.

Global routing ended with 2,925 tracks over the adjusted capacity on 2,878
edges, 2,668 of them on M6, where the ``rxd_`` wires cross the block. Every
edge still had free tracks, and the detailed router finished with no
violation.

Our clock check, read on the placement estimate, put the ``clk_pcie``
registers 73 ps apart at the typical corner, where the tree builder had
reported 4.6 ps. Read on the extracted parasitics of the final layout, the
same tree was 14.8 ps wide. The estimate behind the tree is too coarse for a
limit of 30 ps, so the check only reports there and enforces at ``final``.

Fixes
-----

- The global-route layer adjustment went from the platform's 0.25 to 0.05,
  and to 0 on M6 (``flow/global_route.tcl``). On this placement that left 41
  edges over at 0.1 on M6 and none at 0.05.
- The clock check takes the functional constraints, so that ``scan_en`` and
  the scan inputs do not make every register a port register (13,944 of
  13,944 before, 697 after).
- The check finds the SRAMs by LEF class, since the timer reads them as plain
  cells and counted their ``rclk`` pins as registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - final
   * - setup WNS, worst corner (ps)
     - 10.0 (repair's own)
     - +57.8
   * - hold WNS, fast corner (ps)
     - +10.0 (repair's own)
     - +9.4
   * - global-route overflow (tracks)
     - 2,925
     -
   * - detailed-route violations
     -
     - 0
   * - SLVT share of the cells
     -
     - 7.7%
