Run layout_r3: stronger SRAM grid, recorded sign-off
====================================================

``make views`` rebuilt the block from synthesis with the grid and routing
changes of run layout_r2 (6 minutes 14 seconds). The RTL in the working tree
now sets ``OPEN_LINES`` to 24 at the top, so synthesis gave 46,783 cells and
15,142 registers, against 51,922 and 16,172 in layout_r2. The floorplan was
kept. The whole sign-off ran with ``--record`` (``build/signoff/layout_full_r3``).

The first attempt stopped in the grid step::

    [ERROR PDN-0114] Width (0.2400 um) specified for layer M5 in not a valid width, must be 0.0240, 0.1200, 0.2160, 0.3120, ...

so the SRAM straps are 0.216 um wide, not 0.24.

Layout
------

The trees and the SRAM clock pins::

    [INFO CTS-0901]  Latency 304.5 - 323.8 ps, skew 19.3 ps, largest slew at a register 49.2 ps, wire 42968 um
    [INFO CTS-0901]  Latency 251.5 - 255.9 ps, skew 4.4 ps, largest slew at a register 37.9 ps, wire 2403 um
    CLOCK clk_core typical: 12978 registers, insertion 204.9 to 232.2 ps (mean 217.3), skew 27.3 ps
    CLOCK clk_core typical: 28 SRAM clock pins, 213.2 to 232.2 ps
    CLOCK clk_pcie typical: 2164 registers, insertion 173.6 to 192.5 ps (mean 182.6), skew 18.9 ps
    CLOCK clk_pcie typical: 10 SRAM clock pins, 179.8 to 199.4 ps
    CLOCK scan_en: 997 buffers drive 15115 loads

Hold repair added 5,172 buffers after the tree and 1,269 at global route.
Global routing again left one edge over its adjusted capacity, now on M4 at
(77.5, 29.6), with free tracks; the detailed router ended with no violation.
Lowering M2 to 0 had moved the hotspot rather than removed it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS core / pcie (ps)
     - hold WNS core / pcie (ps)
     - loop slack (ps)
     - worst clock gate ENA slack (ps)
   * - place (ideal clocks)
     - +30.6 / +186.1
     - -5.7 / -4.0
     - 154.1
     - 280.9
   * - cts (estimate)
     - -6.4 / +10.2
     - -16.3 / -23.8
     - 75.0
     - 74.7
   * - final (extracted, slow and fast)
     - +19.0 / +15.6
     - +8.3 / +9.0
     - 58.2
     - 102.2

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - worst clock pin slew (ps)
   * - clk_core, slow
     - 286.4 to 325.7
     - 39.3
     - 11.7
     - 50.6
   * - clk_core, typical
     - 204.9 to 232.2
     - 27.3
     - 9.3
     - 42.0
   * - clk_core, fast
     - 158.4 to 179.9
     - 21.5
     - 9.0
     - 39.1
   * - clk_pcie, slow
     - 237.4 to 262.9
     - 25.4
     - 13.6
     - 40.4
   * - clk_pcie, typical
     - 173.6 to 192.5
     - 18.9
     - 9.8
     - 29.9
   * - clk_pcie, fast
     - 137.3 to 152.7
     - 15.4
     - 9.3
     - 25.9

The final netlist has 61,330 cells without fill and taps, of which 1,290
(2.1%) are SLVT and 3,541 LVT. Utilization after global-route repair was
60.2%.

Sign-off
--------

Every check that reached an end passed, among them slack and electrical in
both modes at all three corners, ir, drc, lvs, routing, power, gatesim, rtl
and equiv. The grid change took the drop from 3.51% to 1.23%::

    PASS  ir           2 of 2 items passed, 1266 s
    VDD  Worstcase IR drop: 8.04e-03 V   Percentage drop  : 1.15 %
    VSS  Worstcase IR drop: 8.58e-03 V   Percentage drop  : 1.23 %
    PASS  slack        36 of 36 items passed, 460 s
    PASS  electrical   13 of 13 items passed, 452 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  routing      6 of 6 items passed, 1007 s

The timing audit behind clocks, sdc, constrained and exceptions ran in one
session for each mode at the slow corner. It had not ended after 70 minutes
(about 6 MB of its table written), so those four checks, the record and the
goal are unjudged, and ``signoff.csv`` was not written by this run.

Repeat from a clean clone
-------------------------

A fresh clone at commit 8dda8ab, with CI's placement already built, ran
``make views`` in 4 minutes 5 seconds and gave the same final figures:
setup +19.0 and +15.6 ps, hold +8.3 and +9.0 ps, loop slack 58.2 ps, 1,290
SLVT cells, no router violation. The clock check at the tree stage only
reports (three ``FAIL`` lines on port registers from the estimate); at the
final stage it passes at every corner.
