Run b0_estimate: size of the B0 change on the A0 netlist
=========================================================

B0 adds the pair-mode bit. We counted what it touches in the A0 RTL and the
synthesized netlist of run layout_r3 (``OPEN_LINES`` = 24), with the B0
provisions of the plan in place: the two stream bit-0 predecode lines
(``u_order_control.list_bit0_low`` and ``list_bit0_high``) survive synthesis
as kept nets with 46 and 71 loads, the epoch bypass select is registered in
D, and each slot stores stream bit 0.

.. list-table::
   :header-rows: 1

   * - change
     - cells added (estimate)
   * - ``CTRL`` bit 0 flop, its write enable and read-back bit
     - 3
   * - refusal while any slot is in use: AND of the 64 free-map bits, ``ERR_STATUS`` bit 3 and its read-back
     - 26
   * - force both predecode bit-0 lines in pair mode (epoch flip, stale and before-pending marking, pending and list index)
     - 2
   * - append hold: the pending vector seen by odd-stream entries taken from the even list in pair mode (16 muxes shared by all entries)
     - 16
   * - epoch bypass select in D: bit 0 of the stream compare ignored in pair mode
     - 2
   * - close-port list index: bit 0 cleared in pair mode
     - 1
   * - total
     - about 50

The continue test already compares stream bit 0 and the header tag already
takes bit 0 from the slot, so neither changes. With about 50 added cells,
their legalization is expected to move a similar number of neighbours,
which leaves the change inside the 150 cells added or moved that the ECO
allows. The new flop needs a leaf of the ``clk_core`` tree near
``u_write_path.u_config_regs`` and a place on a core scan chain. The loop
slack at the final layout of run layout_r3 is 58.2 ps against the 30 ps kept
for B0.

This is a count, not a trial ECO. The B0 change itself, its testbench runs
(set and clear of the bit with lines queued, barriers on both streams of a
pair, no packing across a pair) and the ECO run are still to come.
