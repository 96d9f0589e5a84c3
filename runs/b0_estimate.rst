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

Against the ECO
---------------

The ECO on layout_r8 (run b0_eco) added 100 cells and moved none, twice the
estimate, and still within the 150 cells allowed.

.. list-table::
   :header-rows: 1

   * - change
     - estimate
     - ECO
   * - ``CTRL.PAIR`` flop, write enable, read-back
     - 3
     - 6 (the flop, 3 cells of its enable, 2 of the read-back)
   * - refusal while any slot is in use, its flag and read-back
     - 26
     - 47 (the flag flop, 45 cells of its cone, which tests the 64 free-map
       bits, the closed lists, the pending writes and the append stage, and 1
       of its read-back)
   * - forcing the bit-0 predecode lines
     - 2
     - 4, and 35 loads moved to the new nets
   * - pending vector shared by each pair
     - 16
     - 32 (both registers of each pair change, one gate each)
   * - epoch bypass select
     - 2
     - 7
   * - close-port list index
     - 1
     - 2 (``app_list[0]`` and ``decrement_list[0]``)
   * - repair on the new nets (slew buffer, hold buffer)
     - 0
     - 2
   * - cells moved
     - about 50
     - 0

The estimate missed the refusal test, which the specification widened to
every slot and every pending barrier, the second register of each pair's
pending write, and the merge of the predecode lines with ``l_stream[0]``.
It overestimated the moved cells: with every A0 cell locked the new cells
found free sites, so none had to move.
