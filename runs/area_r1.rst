Run area_r1: hold buffers and register output inverters of A0
==============================================================

The routed A0 layout of run layout_r8 (release 1.0) holds 65,961 standard
cells of 10,535 um2 without fill, taps and SRAMs. Of these, 11,012 are hold
buffers (943.3 um2, 9.0% of the cell area) and 7,144 are inverters on the QN
output of an SDFH register (342.4 um2, 3.3%). This run sorts both by what they
serve and measures, for each class of hold buffer, the hold slack at FF that
its endpoints would have without it. Nothing in the layout was changed.

The command was ``make area-report AREA_DIR=build/area/area_r1``, which took
19 to 22 s in three runs on two timer sessions of two threads each and ended
with every class accounted for::

    AREA sums: 11012 of 11012 hold buffers, 7144 of 7144 inverters

Method
------

``scripts/area_report.py classify`` reads ``final.def`` with the cell LEFs.
Each hold buffer (an instance named ``hold`` and a number) is followed back
through buffers and inverters, hold buffers included, to the pin that drives
its chain, and forward through buffers and inverters to the endpoint pins it
serves: register and SRAM inputs, clock gate inputs and output ports. Six
buffers reach only logic gates, and for them the logic cone is followed to the
next endpoints. Each endpoint takes one class:

- scan: an SI pin or a ``scan_out`` port;
- SRAM: an SRAM input pin, or a chain driven by an SRAM output;
- input port: a chain driven by a top input port through buffers and
  inverters only;
- through logic: a chain driven by a logic gate or ending in one;
- flop to flop: a chain from a register's QN with no logic gate in it.

A buffer takes the class of the endpoints it serves. A buffer that serves
several classes counts once, in the order SRAM, input port, through logic,
flop to flop, scan, so that a functional endpoint outranks a scan input. This
applies to 199 buffers that feed a D pin and an SI pin and to 7 that feed an
SRAM pin and an SI pin.

The layout counts in the implementation plan (Measured size) give 3,719
buffers on scan paths where we find 3,723. They count the 3 buffers in the
``scan_en`` tree as scan and the 7 buffers whose net also drives a logic gate
as functional. We count a buffer by the endpoints reached through buffers and
inverters only, which puts the 3 under input port and the 7 under scan.

``flow/reports/report_hold_buffers.tcl`` loads ``final.def`` with the FF
libraries as ``report_hold.tcl`` does, reads the routed SPEF and then the
constraints, so that each port budget takes its reference register from the
extracted clock tree as in sign-off, and propagates the clocks. It times every
endpoint three times:

1. on the routed parasitics, with the hold buffers;
2. on wires estimated from placement (``estimate_parasitics -placement``),
   with the hold buffers;
3. on estimated wires, after each buffer's loads are moved to its input net
   and the buffer and its output net are deleted in memory.

The clock tree stays as built and placed, but its wires are estimated in the
second and third readings too. The functional classes are read with the
functional constraints and the scan class with the shift constraints, which
sign-off also reads in its shift mode. Both sessions run side by side. The
slacks contain the 8 ps hold uncertainty. Hold repair aimed at 16 ps on
estimated wires after the clock tree and at global route, then at 10 ps on
the extracted wires after routing, so the table counts the endpoints that
would fall below 0 and below 16 ps on the estimate.

The estimate reads less slack than the extraction (worst scan endpoint
-5.2 ps against +12.4 ps, both with the buffers). We therefore also give the
routed slack less the buffers' delay as the estimate sees it, that is the
routed slack minus the difference of the second and third readings. This
figure is the nearer guess of what the routed layout would show without the
buffers.

Register output inverters are the inverters whose input is a register's QN,
as in the layout counts. Their loads are followed through buffers and
inverters, port and hold buffers included, to the first pin that is no
repeater input. An inverter whose loads are all of one kind counts under that
kind (a register's D and SI pins both count as flop), and one with loads of
several kinds counts under mix.

Hold buffers by class
---------------------

Slacks at FF in ps, worst / median over the endpoints of the class. The
last column counts endpoints on the estimate without buffers.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - um2
     - endpoints
     - buffers per endpoint
     - with buffers, routed
     - with buffers, estimated
     - without, estimated
     - routed less buffer delay
     - without, below 0 / below 16
   * - scan
     - 3,723
     - 285.4
     - 3,601
     - 1.03
     - +12.4 / +27.8
     - -5.2 / +22.9
     - -40.4 / +8.4
     - -19.1 / +13.1
     - 748 / 2,971
   * - input port
     - 4,925
     - 454.8
     - 1,337
     - 3.68
     - +15.8 / +25.4
     - +1.8 / +16.3
     - -70.5 / -41.3
     - -35.5 / -24.3
     - 1,176 / 1,176
   * - flop to flop
     - 817
     - 64.3
     - 711
     - 1.15
     - +18.3 / +27.7
     - +9.2 / +20.1
     - -12.0 / +7.9
     - +1.3 / +15.3
     - 116 / 635
   * - SRAM
     - 1,505
     - 135.6
     - 1,189
     - 1.27
     - +17.4 / +38.5
     - +1.9 / +29.2
     - -44.0 / +4.8
     - -19.2 / +12.3
     - 504 / 719
   * - through logic
     - 42
     - 3.1
     - 45
     - 0.93
     - +23.1 / +34.5
     - +7.4 / +20.1
     - -15.3 / +8.8
     - +0.4 / +22.4
     - 1 / 43
   * - total
     - 11,012
     - 943.3
     - 6,883
     - 1.60
     -
     -
     -
     -
     -

Where the classes concentrate, by buffers:

- Input port: ``rxd_in`` takes 3,053 buffers on the 576 first-stage
  registers of ``u_rx_pass`` (5.3 each), ``ing_data`` 1,605 on 512 registers,
  ``ing_addr`` 151 and ``ing_dw_en`` 48. The 160 SE pins behind the 3 buffers
  in the ``scan_en`` tree are untimed in both modes, because ``scan_en`` is
  held by case analysis there.
- Scan: ``u_closed_lists`` 2,146, ``u_write_pipeline`` 587, ``u_line_table``
  430 and ``u_ingress_port`` 165. Of the 3,601 SI pins, 3,300 have one buffer
  and 11 are fed from ``scan_in`` ports.
- SRAM: 1,250 on the line buffer SRAMs, 229 on the egress FIFO SRAMs and 26 on
  the mask SRAM. Every one pads a path into an SRAM input (578 ``wdata_in``
  and 512 ``wmask_in`` pins, 86 address and 13 enable pins), and none a path
  from an SRAM output.
- Flop to flop: 814 in ``u_write_pipeline``, on the ``data_wr_data`` (379)
  and ``l_data`` (324) stages. The egress FIFO synchronizers take 3.

Register output inverters by load
---------------------------------

.. list-table::
   :header-rows: 1

   * - load
     - inverters
     - um2
     - where
   * - logic only
     - 3,994
     - 178.5
     - ``u_line_table`` 2,173, ``u_closed_lists`` 739, ``u_drain`` 308, ``u_order_control`` 281
   * - flop D only
     - 1,568
     - 91.3
     - ``u_write_pipeline`` 944, ``u_rx_pass`` 573 (first to second stage), ``u_egress_fifo`` 44, reset synchronizers 7
   * - output port only
     - 1,221
     - 53.4
     - ``u_egress_port`` 643, ``u_rx_pass`` 576 (``rxd_out``)
   * - SRAM only
     - 44
     - 3.1
     - ``u_write_pipeline`` 40, ``u_egress_fifo`` 4
   * - mix
     - 317
     - 16.1
     - flop D and logic 234, SRAM and logic 40, logic and port 32, SI and logic 10, D, SI and logic 1
   * - total
     - 7,144
     - 342.4
     -

No inverter drives only SI pins, since the chains take QN directly. Counted by
load pin instead of once per inverter:

.. list-table::
   :header-rows: 1

   * - load
     - inverters with such a load
     - load pins
   * - logic
     - 4,311
     - 19,458
   * - flop D
     - 1,803
     - 5,876
   * - flop SI
     - 11
     - 11
   * - output port
     - 1,253
     - 1,253
   * - SRAM
     - 84
     - 245

From the reports
----------------

From ``build/area/area_r1/summary.log`` and the timer logs::

    AREA func: routed wires, with hold buffers: 33508 endpoints timed, worst 12.2 ps at u_write_path.u_ingress_port.i0_packet[582]$_DFF_P_/D
    AREA func: removed 11012 hold buffers, 128334 instances left
    AREA func: estimated wires, without hold buffers: 33508 endpoints timed, worst -70.5 ps at u_rx_pass.first_stage[563]$_DFF_P_/D
    AREA scan endpoints: 3601 timed in shift mode, 0 in func mode only; on the 3601 timed in both the slacks differ by at most 0.01 ps from registers and 0.01 ps from scan_in ports
    AREA input port: 4925 buffers, 1337 endpoints, 3.68 per endpoint; worst/median routed +15.8/+25.4, estimated with buffers +1.8/+16.3, without -70.5/-41.3, routed less buffer delay -35.5/-24.3 ps; 1176 below 0 and 1176 below 16 ps without, 160 untimed

What the figures show
---------------------

Input ports carry 45% of the hold buffers and 48% of their area, on 1,337
endpoints. These paths have no logic, and their hold is set by the minimum
input delay of 0 against the mean clock arrival, so every timed one falls
below 0 without its buffers (median -24.3 ps on the routed figure less the
buffer delay). The ``rxd_in`` pass-through alone holds 3,053 buffers.

Scan and the other register paths are the opposite case. Their median
endpoint keeps +12 to +15 ps on the routed figure without the buffers. On the
estimate, 2,971 of the 3,601 scan endpoints fall below the 16 ps margin but
only 748 below 0, so most scan endpoints would meet hold without their
buffers and miss only the margin.

Of the inverters, 1,568 drive only register D pins and 1,221 only output
ports, mainly the receive pass-through (573 and 576) and the write pipeline
and egress port registers.

Checks seen to fail
-------------------

Each was run against a bad input and stopped the target or the summary with
a nonzero exit:

- a folder without ``final.def``: ``FAIL area classify: no DEF at
  build/area/checks/nothing/final.def``;
- the placed DEF, which has no hold buffers: ``FAIL area classify: no hold
  buffers (instances named hold*) in build/area/checks/placed/final.def``;
- a DEF without the flow's results beside it: both timer sessions stopped on
  the missing ``vars.tcl`` and the target failed after printing their last
  lines;
- a slack line with ``12.3x``: ``FAIL area summarize:
  build/area/checks/bad_line/hold_shift.log:48: '12.3x' is no slack``;
- a timer log without its line on the removed buffers: ``FAIL area
  summarize: build/area/checks/no_removed/hold_func.log: no line on the
  removed buffers``;
- a class report whose flop to flop count was lowered by one: ``FAIL area
  summarize: build/area/checks/wrong_sum/classes.log: the hold classes add up
  to 11011 buffers, not the 11012 found``.

Approximations and what was not run
-----------------------------------

- The slacks without buffers rest on wires estimated from placement, for the
  clock tree as well. Nothing was rerouted or extracted without the buffers,
  and no buffer was resized or moved to fill the gap.
- The buffers were removed all at once, so an endpoint's figure without
  buffers also loses the buffers of any endpoint that shares its chain.
- A path through logic is classed by the gate that drives the chain. For 2
  of the 42 buffers in that class the gate's fan-in also holds an input port
  (``ing_rd_ready``).
- The make target times with the router's timer, as ``make layout-reports``
  does. We also ran the same script under openroad (two threads a mode, about
  6.5 minutes a mode). In the functional mode the two agree with a median
  difference of 0.01 ps. On the routed wires 19 endpoints differ by more than
  1 ps, and on the estimate 625 (most of them port paths by about 1 ps), the
  largest by 9.3 ps at ``u_closed_lists.tail_fenced[4]``. In the shift mode
  openroad leaves 2,677 scan inputs untimed. Each of them belongs to a register
  behind a clock gate, and openroad carries only the falling clock edge
  through a gate whose test enable is held at 1, so these registers see no
  rising edge. The router's timer times all 3,601. The tables hold the
  router's figures only.
- Sign-off was not run, and no sign-off figure was compared beyond the worst
  routed slacks (+12.4 ps on a scan path here, +11.7 ps in sign-off).
