Runs record_r3 and record_1ghz_r3: figure checks of the four new layouts, recorded
==================================================================================

Each run cloned the tree into an empty folder with an empty HOME, built A0
with ``make views`` and the B0 ECO with ``make b0-eco`` at eight threads,
and called ``make signoff SIGNOFF_FLAGS='--record --only
bench,size,placement,power,ir,slack,electrical,routing,frozen,goals'``
(with ``GRADE=1ghz`` for record_1ghz_r3), on 2026-12-23. These are the checks
whose figures ``runs/signoff.csv`` holds but the timing audits', whose
figures (exceptions, excepted and timed endpoints, delays) do not move with
the layout. Each half also ran its own checks, as ``make signoff`` does.

- record_1ghz_r3: commit 94be4fe, 12:38 to 13:11 UTC.
- record_r3: A0 from commit 94be4fe (12:38 to 13:12 UTC). Its B0 showed
  +3.8 ps of hold at FF at the scan input of the new ``pair_mode`` register,
  from ``l_data[273]``, under the 6 ps that the block keeps for the top (the
  ECO's timing round had found the path at 3.9 ps and left it, since no net
  on it was free to buffer). The ECO of commit 077bf8a frees the net into a
  new register's pin for hold repair; B0 was made again with it and
  recorded (13:21 to 13:35 UTC, ``make signoff-b0``). The same ECO on the
  1 GHz A0 gave a B0 equal byte for byte (``final.def`` and ``final.v``) to
  the one that record_1ghz_r3 recorded.

Every check ended PASS::

    SIGNOFF PARTIAL estevan_wce (not signed off): 9 passed; not applicable: frozen, record; not run: lock, design, coverage, ...
    SIGNOFF PARTIAL estevan_wce_b0 (not signed off): 10 passed; not applicable: record; not run: lock, design, coverage, ...
    SIGNOFF PARTIAL estevan_wce_1ghz (not signed off): 9 passed; not applicable: frozen, record; not run: lock, design, coverage, ...
    SIGNOFF PARTIAL estevan_wce_b0_1ghz (not signed off): 10 passed; not applicable: record; not run: lock, design, coverage, ...

Own checks in the same calls: ``SCAN PASS`` on both grades' A0 and B0,
``XCHECK PASS`` (1,880 core and 2,090 PCIe cycles judged at 900 MHz, 0
unknown samples), ``PASS floorplan: 0 checks failed`` (12,127 um2 of cells
and SRAMs, 52.0% of the core; 2,548 pins on their sides and layers), and
``threshold_share`` on B0 (SLVT 2,264 of 57,971 cells at 900 MHz, 3.9%; 1,943
of 56,921 at 1 GHz, 3.4%).

Figures
-------

Per-clock slack from ``make clock-slack`` on each run's timing tables
(functional mode; the shift mode's hold figures are the same), IR from
``make layout-ir``, leakage from ``make threshold-report``, counts from ``make
layout-counts``, loop from ``make loop-slack``. (estimate): the worst path
is at an SRAM pin, whose only timing view is typical, or the figure counts
the SRAMs' stated power.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 900 MHz A0
     - 900 MHz B0
     - 1 GHz A0
     - 1 GHz B0
   * - setup at SS, ``clk_core``
     - +25.1 ps, ``u_drain.p_remaining[1]`` to ``tlp_length[4]``
     - +25.1 ps, the same path
     - +30.6 ps, ``u_drain.p_remaining[0]`` to ``tlp_length[6]``
     - +30.2 ps, the same path
   * - setup at SS, ``clk_pcie``
     - +103.7 ps
     - +103.7 ps
     - +77.9 ps
     - +77.8 ps
   * - hold at FF, ``clk_core`` functional
     - +13.1 ps, ``ing_data[501]`` to ``i0_packet[531]``
     - +12.8 ps, ``l_data[276]`` to ``data_wr_data[276]``
     - +7.6 ps, ``ing_valid`` to ``ing_ready``
     - +9.0 ps, the same path
   * - hold at FF, ``clk_core`` scan
     - +7.5 ps, ``scan_in[18]`` to ``l_data[173]``/SI
     - +8.7 ps, the same path
     - +9.4 ps, ``g_slot[54].line[37]`` to ``g_slot[55].line[37]``/SI
     - +9.4 ps
   * - hold at FF, ``clk_pcie`` functional
     - +10.4 ps (estimate), ``data_read_pointer[5]`` to an egress FIFO SRAM's ``raddr_in[5]``
     - +10.5 ps (estimate), the same pin
     - +8.1 ps, ``egr_cr_pd[2]`` to ``credit_data_in[2]``
     - +8.0 ps, the same path
   * - hold at FF, ``clk_pcie`` scan
     - +11.5 ps
     - +11.5 ps
     - +10.3 ps
     - +10.3 ps
   * - power at TT on the workload (estimate)
     - 153.62 mW
     - 153.64 mW
     - 163.17 mW
     - 163.19 mW
   * - leakage of the logic at TT, SLVT part
     - 55.4 uW, 40.8 uW
     - 55.5 uW, 40.9 uW
     - 44.3 uW, 29.6 uW
     - 44.4 uW, 29.7 uW
   * - static IR drop, VDD and VSS (estimate)
     - 1.32%, 1.21%
     - 1.32%, 1.21%
     - 1.37%, 1.26%
     - 1.37%, 1.26%
   * - cell area (sign-off)
     - 9,791.6 um2
     - 9,802.9 um2
     - 9,739.2 um2
     - 9,750.2 um2
   * - synthesis cells (sign-off's count)
     - 47,208
     - 47,375
     - 47,103
     - 47,401
   * - wire length
     - 651,683 um
     - 654,408 um
     - 611,027 um
     - 613,264 um
   * - cells without fill and taps
     - 57,878
     - 57,990
     - 56,832
     - 56,940
   * - hold buffers and register output inverters
     - 10,130 (2,193 and 7,937)
     - 10,132 (2,195 and 7,937)
     - 10,152 (2,116 and 8,036)
     - 10,155 (2,116 and 8,039)
   * - ECO cells (``frozen``)
     - —
     - 113 added, 1 removed, 0 moved
     - —
     - 108 added, 1 moved
   * - loop slack at SS (flow), inside ``line_table``
     - 67.4 ps, 67.4 ps
     - 51.4 ps, 67.0 ps
     - 61.0 ps, 61.0 ps
     - 53.5 ps, 59.1 ps
   * - global-route overflow of the tree database
     - 0 (28.74% of the tracks)
     - —
     - 0 (25.73%)
     - —

The A0 cell counts and loop slack equal those of run mend_r2
(``mend_r1.rst``), built from commit 609ab89 with the same sources; the
900 MHz B0 differs from mend_r2's by the two hold cells.

Layout
------

.. image:: record_r3_routed.png

The routed 900 MHz A0 (``make layout-pictures``), and its tree database's
congestion map, ``record_r3_congestion.png``.

.. image:: record_1ghz_r3_routed.png

The routed 1 GHz A0 of run record_1ghz_r3, which run release_1ghz_r1
rebuilt byte for byte, and its congestion map,
``record_1ghz_r3_congestion.png``.
