Estevan-WCE integration notes
=============================

``estevan_wce`` is a flat hard block on ASAP7, placed twice on the chip, once
per host port. These notes are for the chip integration team. The ports and
their behaviour are in the interface specification (Estevan-WCE interface
specification), and the floorplan and clocking in the plan (Estevan-WCE
implementation plan).

Hand-off views
--------------

Each revision of the block is handed off as one folder of views, all made
from that revision's routed layout. A0 is the routed block and B0 its ECO.
The two have the same outline, pins and abstract, so the chip takes either
one without a change to its floorplan or routing.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - content
     - made from
   * - ``estevan_wce.gds``
     - the block's layout, SRAMs as the platform's abstract cells
     - the routed layout's GDS, copied
   * - ``estevan_wce.lef``
     - abstract with pins on M4 and M6 (west and east) and on M5 and M7
       (north), supply pins VDD and VSS on M9, and every layer from M1 to
       M9 blocked over the whole block
     - the routed database, in the TT session
   * - ``estevan_wce.v``
     - the routed netlist with scan chains, without tap, fill and decap cells
     - the routed database, in the TT session
   * - ``estevan_wce_slow.lib``, ``estevan_wce_typical.lib``,
       ``estevan_wce_fast.lib``
     - timing models at SS, TT and FF
     - the routed database and its own extraction, one session a corner
   * - ``estevan_wce_slow.spef``, ``estevan_wce_typical.spef``,
       ``estevan_wce_fast.spef``
     - parasitics, for timing the netlist flat
     - extraction of the routed database, in each corner's session
   * - ``estevan_wce_func_slow.sdc``, ``estevan_wce_func_typical.sdc``,
       ``estevan_wce_func_fast.sdc``, and the same three for ``shift``
     - the block's constraints for the ``func`` and ``shift`` modes, one
       file for each corner
     - the project's constraints, read on the routed database with that
       corner alone and written out again
   * - ``MANIFEST.txt``
     - size, SHA-256, commit and run name of every file above
     - written last, once every check has passed

Timing models
~~~~~~~~~~~~~

Each Liberty file is written in a session that holds its own corner's
libraries alone, because a model written with several corners loaded can
take the slow clock-to-output times at the fast corner, which hides hold
misses at the top. The models come
from the layout's constraints, in which ``scan_en`` is free, so one model
serves both modes. The ``set_driving_cell`` lines are left out of them,
because the model would otherwise count the clock port's driver into every
arc and report hold at the top better than it is.

Parasitics
~~~~~~~~~~

ASAP7 gives one set of extraction rules for every corner, and sign-off uses
that same set at SS, TT and FF. We therefore apply no corner scaling. The
three SPEF files hold the same extraction, run again in each corner's
session. In run layout_r3 every net's total capacitance is identical in the
three files, and a few hundred coupling values, out of 3.6 million lines,
differ in their last digits.

Constraints
~~~~~~~~~~~

The SDC files stand alone. They source no other file and use no variable or
helper procedure, and every port delay is a number. The project's constraints
set port budgets against the mean clock arrival at the block's registers, and
that mean differs from corner to corner. The written files carry it as
``-reference_pin`` on the clock pin of one register for each clock, the one
nearest the mean at the file's own corner. Sign-off reads the project's
constraints with one corner loaded and picks the same pin, so a timer with the
netlist and SPEF finds the budgets that sign-off used.

There is therefore one file for each mode and corner, and the files of one
mode differ only in their reference pins. They serve timing of the hand-off
netlist with its SPEF, alone or flat in the chip. A timer that loads several
corners in one session must give each analysis view the file of its own mode
and corner:

.. list-table::
   :header-rows: 1

   * - corner
     - parasitics
     - ``func`` mode
     - ``shift`` mode
   * - SS
     - ``estevan_wce_slow.spef``
     - ``estevan_wce_func_slow.sdc``
     - ``estevan_wce_shift_slow.sdc``
   * - TT
     - ``estevan_wce_typical.spef``
     - ``estevan_wce_func_typical.sdc``
     - ``estevan_wce_shift_typical.sdc``
   * - FF
     - ``estevan_wce_fast.spef``
     - ``estevan_wce_func_fast.sdc``
     - ``estevan_wce_shift_fast.sdc``

The ``set_driving_cell`` lines name no library, so each file reads with the
libraries of its corner alone. A single file for all corners would have to
keep one pin for the three. Up to release 1.0.1 the hand-off did so, with the
pin nearest the mean at SS, TT and FF together, and in run handoff_r4 a port's
slack then moved by up to 25.7 ps against sign-off's per-corner reading.

Before the manifest is written, each file is read alone into a fresh session
with the hand-off netlist and SPEF and the libraries of its corner. Every port
delay with its reference pin, the worst setup and hold slack at every port
and the worst register slack of each clock must equal, within 0.001 ps, what
the project's constraints give on the same netlist and SPEF with that corner
alone. ``make handoff-corners-A0`` (and ``-B0``) prints the port slacks of
these readings as a table by mode, corner and check, with the number of ports
that moved and the largest differences, and fails if any port moved.

Building a revision
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - result
   * - ``make handoff-a0 HANDOFF_RUN=NAME``
     - A0 in ``build/handoff/A0``, from the routed block in
       ``build/estevan_wce``
   * - ``make handoff-b0 HANDOFF_RUN=NAME``
     - B0 in ``build/handoff/B0``, from the ECO's DEF, netlist and GDS in
       ``build/b0/eco``, and its database where it writes one
   * - ``make handoff HANDOFF_RUN=NAME``
     - both revisions, then a comparison of their abstracts; from a clean
       checkout it builds the A0 layout and the B0 ECO first

``HANDOFF_A0_BASE`` and ``HANDOFF_B0_BASE`` point a revision at another
layout folder. A revision takes about two and a half minutes on two threads.

The chip chooses a revision by taking its whole folder. Because the size,
pins and obstructions of B0's abstract must equal A0's (``make handoff``
fails otherwise), a change from A0 to B0 replaces the GDS, netlist, Liberty,
SPEF and SDC and leaves the LEF and floorplan as they are.

Speed grades
~~~~~~~~~~~~

The block comes in a 900 MHz part and a 1 GHz grade (``clk_core`` at 1.0 ns),
each in A0 and B0. Every target above takes ``GRADE=1ghz`` for the 1 GHz
grade, which goes to ``build/handoff_1ghz``. Both grades have the same die,
pins, layers, supply pins, obstructions and SRAMs, so one slot takes either.
``make drop-in`` compares the two grades' abstracts of each revision and
fails on any difference (run handoff_1ghz_r1 against release 1.1's views;
run handoff_r7 on both grades' hand-off from one clean clone).
The grades differ in their Liberty, SPEF, netlist, GDS and SDC, whose
``clk_core`` period is 1.0 ns in the 1 GHz files. The port budgets in ps are
the same in both.

Manifest
~~~~~~~~

``MANIFEST.txt`` begins with the revision, the run name and the commit that
the views were built from, followed by notes on the corners and the input
files with their sizes and SHA-256 sums. The commit is ``git rev-parse HEAD``
with ``-dirty`` added when the working tree had changes. One line for each
file follows.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``file``
     - file name within the revision's folder
   * - ``bytes``
     - size
   * - ``sha256``
     - SHA-256 of the file
   * - ``commit``
     - commit of the project that the file was built from
   * - ``run``
     - the run name given as ``HANDOFF_RUN``

Revisions A0 and B0
-------------------

Both revisions ship. B0 is A0 with pair mode (interface specification, Pair
mode), made as an ECO on the routed A0 layout, so the outline, pins, pin
order, abstract and clock tree are the same and the chip takes either
revision's folder without a change to its floorplan or routing. The figures
below are those of the 900 MHz layouts, A0 from commit c00becf and its B0
ECO from commit 90b6f4c (sign-off runs record_r4 and record_b0_r5, cell
counts and loop slack from our reports on the same layouts).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - A0
     - B0
   * - ``CTRL``
     - reserved, reads 0, writes ignored
     - bit 0 ``PAIR``, written only by a write with bits 15:1 at 0
   * - ``ERR_STATUS``
     - bits 0 to 2
     - bit 3 ``CTRL_REFUSED`` as well
   * - behaviour with ``PAIR`` at 0
     - as specified
     - the same port traces as A0, cycle for cycle, in all twelve testbench
       runs; a mode write while a slot is in use sets ``CTRL_REFUSED``
   * - cells without fill and taps
     - 57,360
     - 57,475 (116 added, 1 removed, none moved)
   * - setup at SS, hold at FF (sign-off)
     - +28.7 ps, +8.7 ps
     - +27.0 ps, +8.9 ps
   * - loop slack at SS (our report)
     - 112.1 ps
     - 48.1 ps
   * - power on the workload, TT (estimate, with the SRAMs' stated 1.5 mW each)
     - 153.52 mW
     - 153.54 mW

Software that never writes ``CTRL``, or writes it with any of bits 15:1 set,
sees A0's behaviour on either revision. To choose a revision, the chip takes
that revision's hand-off folder whole; ``make handoff`` fails if the two
abstracts differ.

Clocks and resets
-----------------

- ``clk_core`` (900 MHz, or 1.0 GHz in the 1 GHz grade) and ``clk_pcie``
  (1.0 GHz) enter on the north edge and are asynchronous to each other. The block has its own clock trees; the
  Liberty view gives the insertion delay of each.
- ``rst_core_n`` and ``rst_pcie_n`` are asynchronous, active low, and are
  synchronized inside on both clocks, assertion and release alike. They may
  come from any source, but each must stay low for at least 8 cycles of the
  slower clock, and both clocks must run while either is low.
- A reset of one domain alone is allowed at any time. Its effect on the other
  domain is given in the interface specification, Resets.

Interfaces
----------

- Ingress (west, north band): valid/ready on ``clk_core``. ``ing_ready``
  leaves a register. Inputs are budgeted to arrive 500 ps after the clock and
  outputs to be needed 550 ps after it, against the mean clock arrival at the
  block's registers.
- Egress (east, north band): ``clk_pcie``, no back-pressure. Inputs 450 ps,
  outputs 400 ps. The header always uses the 4-dword layout, also below
  4 GB; a controller that needs the 3-dword form for such addresses converts
  it. The controller must not return more credits than 255 headers or 4,095
  data credits outstanding.
- Receive DMA pass-through (west to east, south band): exactly two
  ``clk_pcie`` flop stages, 450 ps in and 400 ps out, as the neighbours'
  budgets assume. The flops sit within about 10 um of their pins.
- Scan: 32 chains, ``scan_in[31:0]`` and ``scan_out[31:0]`` on the north
  edge. Chains 0 to 25 hold ``clk_core`` flops and chains 26 to 31
  ``clk_pcie`` flops, at most 600 flops each. SDFH flops have only an inverted
  output, so a chain inverts. ``scan_en`` is 1 for shift, at 100 MHz on both
  clocks with 2.0 ns budgets in and out; in functional mode it must be 0.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 6.4 um pitch
(20 for VDD and 21 for VSS). M8 and M9 inside the block carry only power,
but the abstract obstructs every layer from M1 to M9 over the whole block,
so the chip's grid does not run across it. The chip joins the block at its
M9 pins, from straps that line up with them.

Static IR drop is budgeted at 3% of the 0.7 V supply per rail, with 1.5 mW
per SRAM, from the chip's bumps to the cells. In sign-off, fed at its M9 pins
as ideal supplies, the 900 MHz block drops as follows (run record_r4, A0 at
153.52 mW on the workload; B0 at 153.54 mW drops 1.50% on VDD and the same
on VSS, run record_b0_r5). The 1 GHz grade drops 1.65% on VDD and 1.26% on
VSS at 163.17 mW (run record_1ghz_r4).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block
     - left for the chip's grid
   * - VDD
     - 10.5 mV (1.49%)
     - 1.51% (10.6 mV)
   * - VSS
     - 8.47 mV (1.21%)
     - 1.79% (12.5 mV)

The SRAMs' power is the 1.5 mW each that the specification gives, so these
figures are estimates.

Timing at the top
-----------------

- Each view was written with its own corner alone, so the fast view's
  clock-to-output times are the fast corner's own.
- Hold inside the block keeps at least 6 ps at FF on every path, for the 4
  to 6 ps that a flat run at the top reads worse than the block alone. In
  sign-off of the 900 MHz layouts (runs record_r4 and record_b0_r5) the
  worst hold of A0 is +8.7 ps on a scan path (``slot_next[17][3]`` into the
  SI pin of ``slot_next[1][4]``, ``clk_core``), +9.7 ps on a functional
  ``clk_core`` path (``d_data[8]`` into ``l_data[8]``) and +10.0 ps
  (estimate) on ``clk_pcie``, at the read address of an egress FIFO SRAM.
  B0 reads +8.9 ps on the same scan path, +9.6 ps (estimate) at a write
  data pin of the mask SRAM and +10.1 ps (estimate) at the same FIFO SRAM
  pin. The 1 GHz A0 reads +9.3 ps on a functional ``clk_core`` path
  (``l_data[478]`` into ``data_wr_data[478]``), +7.2 ps on a scan path
  (``scan_in[18]`` into the SI pin of ``d_data[176]``) and +10.8 ps on
  ``clk_pcie`` (``rxd_in[552]`` into ``first_stage[552]``), and its B0
  +9.3, +6.8 and +10.8 ps (runs record_1ghz_r4 and record_b0_1ghz_r5). A flat run at the top should still be checked against
  this margin rather than assume it.
- A figure marked (estimate) has its worst path at an SRAM pin. The SRAM's
  only timing view is typical (tt_1.0_25.0), with a constant 50 ps setup
  and hold, and sign-off reads it at SS and FF with twice the cells'
  derate, so the margin at those pins rests on that view.
