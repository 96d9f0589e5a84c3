Estevan-WCE integration notes
=============================

``estevan_wce`` is a flat hard block on ASAP7, placed twice on the chip, once
per host port. These notes are for the chip integration team. The ports and
their behaviour are in the interface specification (Estevan-WCE interface
specification), and the floorplan and clocking in the plan (Estevan-WCE
implementation plan).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the block's layout, SRAMs as the platform's abstract cells
   * - LEF
     - abstract with pins on M4 and M6 (west and east), M5 and M7 (north), supply pins on M9, obstructions M1 to M7
   * - Liberty
     - one timing view per corner (SS, TT, FF), each written in a session with that corner alone
   * - netlist
     - the routed netlist with scan chains
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

Clocks and resets
-----------------

- ``clk_core`` (900 MHz) and ``clk_pcie`` (1.0 GHz) enter on the north edge
  and are asynchronous to each other. The block has its own clock trees; the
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

The block's supply pins (VDD, VSS) are on M9. M8 and M9 inside the block
carry only power, so the chip's M8/M9 grid can continue over it. Static IR
drop inside the block is budgeted at 3% of the supply per rail, with 1.5 mW
per SRAM. The drop of the chip's own grid adds to it, so the chip must keep
its share within its own limit.

Timing at the top
-----------------

- The Liberty views were written from the block's SDC without its
  ``set_driving_cell`` lines, because the timing model would otherwise count
  the clock port's driver into every arc and report hold at the top better
  than it is.
- Each view was written with its own corner alone. In run layout_r3 the
  fast view's clock-to-output for ``egr_valid`` is 207 to 342 ps over its
  slew range, against 386 to 694 ps in the slow view.
- Hold inside the block closes with +5.8 ps (``clk_core``) and +8.8 ps
  (``clk_pcie``) at FF in sign-off (run layout_full_r4). Both worst paths
  are scan shift paths into SI pins. Flat timing of a top with its blocks'
  SPEF can read hold inside a block some picoseconds worse than the block
  alone, so a flat run at the top should be checked against this margin
  rather than assumed.
