Run layout_r2: whole chain by make, first full sign-off
======================================================

``make views`` ran the block from synthesis to the hand-off views in one go
(6 minutes 19 seconds), with the global-route adjustment and the clock check
of run layout_r1. The whole sign-off then ran on it
(``build/signoff/layout_full_r2``).

What it showed
--------------

Global routing on this placement left a single M2 edge over the adjusted
capacity, at the ``rxd_out`` pins in the south-east corner::

    violation type: Horizontal congestion
      srcs: net:rxd_out[544] net:rxd_out[545] net:rxd_out[546] net:rxd_out[547] ...
      bbox = (124.2600, 6.2700) - (124.8300, 6.8400) on Layer -
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Setup, hold, electrical, routing, DRC, LVS, power, equivalence and the
gate-level runs of the bench passed. The timing audit behind the checks
clocks, sdc, constrained and exceptions ran at the slow corner for 35 minutes
without an end, and the run was stopped there to leave time for the next
layout, so those four were not judged. Three checks failed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5064 % (at most 3), 24.5 mV at u_egress_fifo.g_data[4].u_sram.u_macro (94.134, 171.6)
            fail drop/VSS: 3.5129 % (at most 3), 24.6 mV at u_egress_fifo.g_data[6].u_sram.u_macro (94.134, 115.44)
    FAIL  structure    5 of 6 items passed
            fail constant_output: 32 constant outputs not listed under [[allow]] ...: ing_rd_data[32], ...
    FAIL  crossings    5 of 6 items passed
            fail other/rst_core_n: rst_core_n, rst_pcie_n: matches no crossing that an earlier entry has not taken

Diagnosis
---------

The worst standard cell dropped 1.3%, so the drop sits between the M6
straps and the SRAMs. In the current map around ``g_data[4]`` the vias from
the SRAM grid's M5 straps to M6 carried up to 2.0 mA each at 22 places, and
those from M4 to M5 up to 0.6 mA. A 0.12 um strap holds one or two cuts of
11.8 ohm on either via, which alone accounts for most of the extra 2.2%.

The upper word of ``ing_rd_data`` is zero by design, because no
configuration register is wider than 32 bits. The second reset crossing
entry, for the shift mode, matched nothing, because sign-off does not
search the shift mode for crossings.

Fixes
-----

- The SRAM grid's M5 straps went from 0.12 um every 2 um to 0.24 um every
  1 um, and the core grid's M6 straps from every 10.8 um to every 5.4 um
  (``flow/pdn.tcl``), which gives about four times the V4 and V5 cuts under
  each SRAM.
- M2 joined M6 at an adjustment of 0 (``flow/global_route.tcl``).
- ``ing_rd_data[32]`` to ``[63]`` are listed under ``[[allow]]`` as constant
  outputs, and the shift-mode reset crossing entry was removed.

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
     - +16.2 / +161.1
     - -4.6 / -4.9
     - 137.1
     - 293.0
   * - cts (estimate)
     - +6.6 / -5.6
     - -39.7 / -35.8
     - 73.5
     - 96.4
   * - final (extracted, slow and fast)
     - +27.9 / +65.9
     - +4.7 / +9.3
     - 87.8
     - 113.2

Behind the tree our report reads the DEF without the routing layers of the
clock nets, so its estimate is far from the repair's own (which closed hold
at +10 ps). The final figures are on extracted parasitics, one SPEF read for
each corner.
