Run record_r1: whole sign-off of area_r2 and its B0 ECO, figures recorded
========================================================================

The run cloned the repository at commit 4d95ec0 into an empty folder, with
an empty HOME, an empty build folder and the specification's locked limits
in place for the lock check, and called ``make signoff
SIGNOFF_FLAGS=--record`` once: every stage to GDS, A0's whole sign-off and
its own checks, the B0 ECO, B0's whole sign-off and its own checks. Each
sign-off wrote its figures to ``runs/signoff.csv`` in the clone, which was
then committed. Sign-off refuses ``--record`` beside the release bars
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so this run has no release bars and its record
check is not applicable. A first call with both stopped at that message
after the views were built.

The A0 ``final.def`` equals that of run area_r2 byte for byte. The ECO
scripts of commit 9d3c0e2 aim the ECO's hold repairs at the layout's margins
instead of the fallback of 0; made with them on the same A0, the B0
``final.def`` and ``final.v`` equal this run's byte for byte, so its B0
figures hold for that commit too.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended at (UTC, 2026-12-22)
     - took
   * - clone, then synthesis to A0's timing views
     - 01:25:33
     - 4 min
   * - A0 sign-off (``signoff run signoff/estevan_wce.toml --record``)
     - 02:22:26
     - 56 min 53 s, the slow-corner audit ending at 3,327 s
   * - A0's own checks (scan shift, X check, floorplan check)
     - 02:23
     - under a minute
   * - B0 synthesis and ECO on the routed A0 layout
     - 02:25:17
     - about 2 min
   * - B0 sign-off (``signoff run signoff/estevan_wce_b0.toml --record``)
     - 03:14:04
     - 48 min 47 s, the slow-corner audit ending at 2,674 s
   * - B0's own checks (``make b0-eco-checks``)
     - 03:14:28
     - under a minute
   * - whole run, exit code 0
     - 03:14:28
     - 1 h 53 min

A0
--

::

    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  power        4 of 4 items passed, 555 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 3323 s
    PASS  clocks       16 of 16 items passed, 3324 s
    PASS  constrained  19 of 19 items passed, 3324 s
    PASS  sdc          21 of 21 items passed, 3327 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 86 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=7651 bench_workload_start_ns=3944 bench_workload_end_ns=6721 bench_ingress_accept_pct=100 synth_cells=46764 die_area_um2=24921 core_area_um2=23312 cell_area_um2=9793.3 wire_length_um=6.321e+05 power_mw=153.54 period_ns=1.111 setup_slack_ns=0.03297 hold_slack_ns=0.00711 timed_endpoints=67070 exceptions=8 excepted_endpoints=124 max_delays_ns=1
    SIGNOFF PASS estevan_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Against release 1.0.1 (run release_r5) the cell area fell from 10,535 to
9,793 um2, the wire length from 633,876 to 632,100 um, and the
workload's power from 156.23 to 153.54 mW. Setup at SS is +33.0 ps (+36.0
before) and the worst hold at FF +7.1 ps (+10.3 before).

The worst slack of each clock, from the timing tables of both modes (the
functional and shift modes give the same figures at FF):

.. list-table::
   :header-rows: 1

   * - clock
     - setup at SS
     - hold at FF, functional paths
     - hold at FF, scan inputs
   * - ``clk_core``
     - +33.0 ps (``u_closed_lists.slot_continued[55]``)
     - +8.9 ps (``data_wr_data[451]`` from ``l_data[451]``)
     - +8.1 ps (``line_copy[2][21]`` from ``scan_in[24]``)
   * - ``clk_pcie``
     - +38.9 ps (``u_egress_port.header_credits[7]``)
     - +7.1 ps (an egress header SRAM's ``raddr_in[0]``)
     - +11.9 ps (``egr_data[469]``)

The egress header SRAM's address read 10.4 ps in our own report on the
router's extraction, so sign-off read it 3.3 ps lower, as the plan's hold
margin allows for.

Power at TT on the workload run: 153.54 mW in all. The sign-off's instance
table gives 125.04 mW, of which the 19 SRAMs' Liberty gives 97.63 mW; the
configuration adds 1.5 mW per SRAM (28.5 mW). The SRAMs' estimate is
therefore 126.1 mW and the logic draws 27.4 mW (30.1 mW at release 1.0.1,
from run release_r5's table), the hold cells 0.60 mW of it (3.01 mW).

The faults check caught the planted PCIe-reset fault with
``test=reset_pcie,seed=33``. The mutant check caught 29 of 30 mutants and 19
of 20 in control logic, coverage is 100% of lines and branches, and IR drop
is 1.32% on VDD and 1.21% on VSS.

A0's own checks passed::

    SCAN PASS
    XCHECK PASS
    PASS outline: die 133.380 x 186.840 um, ratio 1.4008, core 129.060 x 180.630 um, ratio 1.3996
    PASS utilization: 12121 um2 of cells and SRAMs, 52.0% of the core
    PASS floorplan: 0 checks failed

B0
--

The ECO on the routed A0 made the 98 planned cells, its repair added two
load buffers, and its timing round resized 13 cells::

    cells to create: 98 (76 nets taken from the layout), cells to sweep: 0
    ECO timing round: 16 setup paths under 10 ps and 0 failing hold paths run through new logic
    ECO timing round: 0 cells added ()
    cells added plus moved: 100
    ECO VERIFY PASS

The new flops hang on existing clock leaves and sit on chains 20 and 22,
which grow from 499 to 500 flops. B0's sign-off then read the B0 design list
and bench copy that ``make b0-bench-src`` wrote::

    PASS  frozen       6 of 6 items passed, 268 s
    PASS  rtl          7 of 7 items passed, 697 s
    PASS  power        4 of 4 items passed, 760 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  constrained  19 of 19 items passed, 2671 s
    PASS  sdc          21 of 21 items passed, 2674 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 181 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS estevan_wce_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +23.6 ps at SS (``u_write_pipeline.app_list[2]``, +36.0 ps
at 1.0.1), hold +7.1 ps at FF (the same egress header SRAM address as A0),
153.56 mW (27.4 mW of logic), 9,804 um2 of cells, 634,482 um of wire and the
ECO goal at 100 of 150. The frozen check found no change of ports, pins, pin
order, outline or clock tree against A0. The worst hold on ``clk_core`` is
+8.4 ps on a functional path and +9.3 ps on a scan input, on ``clk_pcie``
+7.1 and +11.9 ps. With B0's own list the mutant check caught 29 of 30
mutants and 19 of 20 in control logic, and the faults check caught the
planted fault with ``test=reset_pcie,seed=17,pair``.

B0's own checks passed on the ECO's netlist: the scan shift (660 cycles
through all 32 chains, 15,144 flops; ``SCAN PASS``) and the X check
(``XCHECK PASS``).

Notes from the reports
----------------------

- ``rtl``: 130 compare points of 49,795 (A0) and 49,801 (B0) rest on
  20,000 random cycles, not on a proof. They were 129 in each at release
  1.0.1; the new one is ``u_order_control.pending_count[10][0]`` in both,
  beside the other bits of the same counters.
- ``drc``: the deck ran on 54 of the die's 266 windows; 53,995 (A0) and
  54,069 (B0) markers in 14 rules that stock blocks break too were not
  judged.
- ``lvs``: ASAP7 has no LVS deck here; the GDS's metal and vias were traced
  to the cells' pins, and the SRAMs are black boxes.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the 32
  ``scan_out`` ports out. The own scan shift check shifts through every
  chain to its ``scan_out`` port, in shift mode only.
- Power and IR drop rest on the SRAMs' stated power, so they are estimates.

What was not run
----------------

- The release bars, which this run can't have beside ``--record``.
- ``make handoff``, ``make ci``, ``make mutant-proofs`` and ``make
  b0-mutant-proofs`` are not part of this run.
