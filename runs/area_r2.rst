Run area_r2: hold buffers and register output inverters recovered
==================================================================

Run ``area_r1`` found 11,012 hold buffers (943.3 um2) and 7,144 inverters on
register outputs (342.4 um2) in the routed A0 of release 1.0.1, 28% of the
block's 65,961 standard cells. This run is the layout of commit 4d95ec0
(``make views``, eight threads), measured by ``make area-report`` and ``make
layout-reports``. The RTL, the testbench, the outline, the pins and the
limits are those of release 1.0.1. Run ``record_r1`` rebuilt the same layout
from a clean clone and signed it off (see Sign-off below).

The routed A0 now holds 2,244 hold buffers (195.5 um2) and 7,840 register
output inverters (372.3 um2), 10,084 in all against 18,156. The target was
9,078, half of release 1.0's figure, so it is missed by 1,006. The block has
57,037 cells without fill and taps, against 65,980 at release 1.0.1 and the
49,000 planned.

Hold buffers by class
---------------------

Slacks at FF in ps on the routed parasitics with the buffers, worst / median
over the endpoints of the class, as ``area_r1`` measured them.

.. list-table::
   :header-rows: 1

   * - class
     - buffers, 1.0.1
     - buffers, area_r2
     - um2, 1.0.1
     - um2, area_r2
     - endpoints, 1.0.1
     - endpoints, area_r2
     - routed slack, 1.0.1
     - routed slack, area_r2
   * - scan
     - 3,723
     - 74
     - 285.4
     - 4.5
     - 3,601
     - 74
     - +12.4 / +27.8
     - +11.4 / +21.5
   * - input port
     - 4,925
     - 1,307
     - 454.8
     - 125.6
     - 1,337
     - 1,176
     - +15.8 / +25.4
     - +12.3 / +20.8
   * - flop to flop
     - 817
     - 185
     - 64.3
     - 10.8
     - 711
     - 185
     - +18.3 / +27.7
     - +14.9 / +22.2
   * - SRAM
     - 1,505
     - 676
     - 135.6
     - 54.5
     - 1,189
     - 1,220
     - +17.4 / +38.5
     - +10.4 / +48.6
   * - through logic
     - 42
     - 2
     - 3.1
     - 0.1
     - 45
     - 3
     - +23.1 / +34.5
     - +20.5 / +21.8
   * - total
     - 11,012
     - 2,244
     - 943.3
     - 195.5
     - 6,883
     - 2,658
     -
     -

An endpoint counts where a hold buffer serves it, so the endpoint columns
follow the buffers. The SRAM class counts 1,220 pins behind 676 buffers since
one buffer often serves a data and a mask pin. Of the 2,244 buffers, 2,195 are
HB delay cells (1,136 HB4xp67, 369 HB3xp67, 203 HB2xp67, 487 HB1xp67). The
other 49 are buffers from the setup repair after the tree, which mends the
hold that it breaks while the delay cells are barred.

Register output inverters by load, 1.0.1 and area_r2:

.. list-table::
   :header-rows: 1

   * - load
     - 1.0.1
     - area_r2
   * - logic only
     - 3,994
     - 3,989
   * - flop D only
     - 1,568
     - 1,745
   * - output port only
     - 1,221
     - 1,221
   * - SRAM only
     - 44
     - 516
   * - mix
     - 317
     - 369
   * - total
     - 7,144
     - 7,840

The inverters themselves did not change. The placed netlists of 1.0.1 and
of this run are the same, with 7,909 inverters on register outputs and 11,646
in all, and after the clock tree and its repair both hold about 11,600
inverters. A hold buffer placed between a register's QN and its inverter
takes that inverter out of the count. The routed netlist of release 1.0.1
has 768 inverters behind hold buffers on a register output (696 of them in
``u_write_pipeline``, on the paths into the line buffer), this run 57. The
count therefore rises by 696 while no inverter was added.

What changed, step by step
--------------------------

Estimate against extraction. The platform gives clock wires 51 ohm/um, a
figure for M2, while the tree is routed from M4 up. Release 1.0.1 set M5's
values for the tree builder only, and every later stage went back to the
platform's. On the routed layout of release 1.0.1 we read each endpoint's
hold slack at FF on the routed parasitics and on wires estimated from the
placement. With the platform's clock wires, the estimate read up to 12.8 ps
less at one scan input in 20 and up to 21.7 ps less at one D pin in 20. With
clock wires on M5 these fell to 5.2 and 3.9 ps, and the median differences to
0.4 ps. An estimate from the extraction rules read 1.5 to 3.3 ps more than the
extraction on average, and up to 16 ps more at one D pin in 20, so we did not
use it. Every stage now loads the M5 clock wires (``flow/parasitics.tcl``).

Margins. Sign-off must read at least +6 ps of hold at FF, the margin that
the top level's flat reading keeps, and sign-off has read up to 3.3 ps less
than our extraction. The repair on the extracted wires after routing
therefore keeps 10 ps, as before. With the estimate within 5 ps of the
extraction at 19 endpoints in 20, the repair after the tree now aims at the
same 10 ps, where it aimed at 16 ps. Global routing's own repair keeps no
hold margin. It runs with the delay cells barred and used to add 2,816
buffers to reach 16 ps on global-route wires.

Hold cells. The platform's don't-use list takes out every ``xp`` cell, the
HB delay cells with the weak gates. HB4xp67 gives about 43 ps at FF for
0.10 um2, BUFx2 15 ps for 0.07 um2. Both hold repairs now lift the HB cells
for their own call and bar them again after it. Port buffers, repair and the
clock tree keep the platform's list. A first try freed them for every step.
Port buffering then took 1,194 HB cells at the inputs and 1,121 at the
outputs, repair 298, and the tree builder three clock leaves, and the clock
check failed with ``clk_core`` port registers 35 ps from the mean at SS
(limit 30).

Scan order. The chains were stitched by location after global placement, so
consecutive flops often hung on different clock leaves. After the tree, each
clock's flops are now stitched again leaf by leaf, along a snake over the
leaves' centres, nearest neighbour inside each leaf (``flow/scan_order.tcl``).
Chains keep their ports, their count (26 on ``clk_core``, 6 on ``clk_pcie``)
and at most 500 flops each, and synchronizers stay whole and in order. Only
the step from one leaf to the next crosses a skew. A first version kept each
chain's flops and sorted its leaves by clock arrival, latest first. Its scan
wires crossed the chain's whole band at every leaf, global routing grew from
780,730 to 840,606 um with an overflow of 2,842 tracks, and detailed routing
stopped with 3,074 violations. The snake gives 776,896 um and no overflow.

Scan inputs in shift mode. Sign-off's shift-mode timing of release 1.0.1
(run ``release_r5``, ``timing/shift/*/sta.tsv``) holds a setup and a hold
slack for each of the 15,142 SI pins at SS, TT and FF, so it times every scan
input, the 3,601 that had buffers included. The 2,677 scan inputs that
``area_r1`` found untimed were untimed in openroad's trial only, which carries
no rising edge through a clock gate whose test enable is held at 1. The shift
constraints were not changed. The project's hold report, on the router's
timer, times all of them too.

Attempts that did not stand
---------------------------

- Register polarity. ``flow/polarity.tcl`` (not committed) let a register
  whose D came from an inverter and whose QN fed only inverters store the
  complement: 1,770 registers, 3,392 inverters removed. Sign-off's ``equiv``
  and ``rtl`` checks pair registers by their stored value and failed
  (2,439 and 2,438 registers' next states differ, 704 of 1,285 outputs).
  The equivalence job cannot take complemented registers either, since the
  checker allows them only for paired registers with plain controls. Synthesis
  without the same-polarity rule gave the same netlist, and with the free
  register policy all 15,142 registers still stored the source value (7,837
  inverters on QN). Nor is the inversion left in the logic by choice: a
  register's QN already drives every gate that takes the complement (for
  ``u_line_table.stream_q[0][4]``, eight AO32 inputs), and the inverter
  serves the gates that need the stored value.
- SRAM clock pins one level above the leaves. The SRAMs ask 50 ps of hold,
  and 670 of their 1,332 pins needed padding in the first full layout of
  this flow. Two runs drove the SRAM clock buffers from the net above the
  leaf. With both clocks' SRAMs moved, the ``clk_pcie`` port registers lay
  34.4 ps from the mean at SS (limit 30); that run also aimed the repair
  after the tree at 5 ps, and the routed repair then stopped at 8.8 ps. With
  the ``clk_core`` SRAMs alone moved, every check passed, and the SRAM class
  fell from 676 buffers to 370, but the input port class grew from 1,307 to
  1,468, flop to flop from 185 to 356 and through logic from 2 to 67: 2,332
  hold buffers in all against 2,244, a scan input at +7.7 ps on the routed
  wires and 41.5 ps of loop slack against 65.5. Both were taken back.
- The first ``rxd`` stage one level above its leaves. The input port class
  needs about 24 ps more at the median endpoint, and the long wire between
  the two pass-through stages could absorb a skew between them. Each group of
  first-stage flops on a leaf got a copy of the leaf buffer driven from the
  net above. The ``clk_pcie`` tree is shallow, so the first group already hung
  on a net two levels from the root: at SS the port registers then lay
  45.2 ps from the mean (limit 30), and at FF 82.5 ps on the estimate after
  the tree. Taken back. Our clock check keeps port registers within 30 ps of
  the mean at every corner, and a shift earlier grows about 1.8 times from
  FF to SS, so no more than about 17 ps at FF is available to these
  registers in any case.

From the reports
----------------

From ``make area-report AREA_DIR=build/area/area_r2`` (``summary.log``) and ``make
layout-reports`` on this layout::

    AREA scan: 74 buffers, 74 endpoints, 1.00 per endpoint; worst/median routed +11.4/+21.5, ...
    AREA input port: 1307 buffers, 1176 endpoints, 1.11 per endpoint; worst/median routed +12.3/+20.8, ...
    AREA sums: 2244 of 2244 hold buffers, 7840 of 7840 inverters
    COUNT cells without fill and taps: 57037
    HOLD functional clk_core: 9.9 ps at u_write_path.u_ingress_port.i0_packet[594]$_DFF_P_/D from ing_addr[52], 14898 endpoints, fast corner
    HOLD functional clk_pcie: 10.4 ps at u_egress_fifo.g_header[0].u_sram.u_macro/raddr_in[0] from u_egress_fifo.header_read_pointer[0]$_DFF_P_/QN, 3436 endpoints, fast corner
    HOLD scan clk_core: 9.6 ps at u_write_path.u_write_pipeline.line_copy[2][21]$_DFF_P_/SI from scan_in[24], 13004 endpoints, fast corner
    HOLD scan clk_pcie: 12.4 ps at u_egress_port.egr_data[469]$_DFF_P_/SI from u_rx_pass.rxd_out[17]$_DFF_P_/QN, 2170 endpoints, fast corner
    CONGESTION global route of build/estevan_wce/cts.def: 26.79% of the tracks used, total overflow 0, worst edge 0 horizontal and 0 vertical

From the flow (``make views``)::

    Scan order of clk_core: 12978 flops in 12967 units on 537 clock leaves
    Scan order of clk_pcie: 2164 flops in 2145 units on 81 clock leaves
    ROUTED HOLD before repair: worst -3.7 ps, margin 10 ps
    ROUTED HOLD repair: 36 cells added, 29 resized, 130 nets rerouted
    ROUTED HOLD after repair: worst 9.8 ps
    SLACK clk_core setup at registers: worst 19.4 ps, total 0.0 ps over 0 endpoints
    SLACK clk_pcie setup at registers: worst 32.9 ps, total 0.0 ps over 0 endpoints
    SLACK loop: 65.5 ps

The routed layout by unit and the congestion map of global routing after the
tree are ``area_r2_routed.png`` and ``area_r2_congestion.png``.

Sign-off
--------

Run record_r1 (``runs/record_r1.rst``) signed the layout off from a clean
clone, without the release bars, and recorded its figures:

- A0: ``SIGNOFF PASS estevan_wce: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, record``; setup +33.0 ps at SS, hold +7.1 ps at
  FF (+8.1 ps on a scan input), 153.54 mW, 9,793 um2 of cells.
- B0, the ECO made on this A0: ``SIGNOFF PASS estevan_wce_b0: 30 passed; not
  applicable: antenna, rebuilt, levels, record``; setup +23.6 ps, hold
  +7.1 ps, 100 cells added and none moved, the clock tree frozen.

Sign-off read the worst hold 3.3 ps below our extraction (an egress header
SRAM address, +10.4 ps in ``make layout-reports``), which the routed margin
of 10 ps allows for.

Equivalence and traces
----------------------

On this layout, in a build folder of its own with the same A0 and B0
``final.def`` as run record_r1:

- ``make routed-equiv`` (run routed_equiv_r2, 1 min 31 s on four threads):
  the routed A0 netlist against the A0 RTL ``EQUIVALENT (exit 0)``, and the
  copy with one gate changed ``NOT-EQUIVALENT (exit 1)``;
- ``make b0-eco-equiv`` (run b0_eco_equiv_r4, 2 min 3 s): the ECO's routed
  netlist against the B0 synthesis and that against the B0 RTL, both
  ``EQUIVALENT (exit 0)``, and the changed copy ``NOT-EQUIVALENT (exit 1)``;
- ``make b0-traces`` (run b0_traces_r2, 21 s): ``b0-traces: 0 of 12 runs
  differ``.

Not run or not examined
-----------------------

- The estimate comparison was made once, on the routed layout of release
  1.0.1, and not repeated on this one.
- ``make layout-reports`` stopped at its IR step, which reads a sign-off run
  that this build folder did not have.
