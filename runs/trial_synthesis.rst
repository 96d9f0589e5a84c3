Run trial_synthesis: first full synthesis and the table size
============================================================

The first synthesis of the whole RTL (``make synth``, slow corner, R, L and
SL cells without the platform's ``xp`` cells, registers kept) set the outline
and the value of ``OPEN_LINES``.

.. list-table::
   :header-rows: 1

   * - ``OPEN_LINES``
     - cells
     - registers
     - cell area (um2, SRAMs included)
     - placed cells without taps
   * - 32
     - 51,621 (51,922 with the empty-barrier fence, run layout_r2)
     - 16,098 (16,172)
     - 12,770
     - 59,352 (placed with scan, before the tree)
   * - 24
     - 46,783
     - 15,142
     - 12,030
     - 61,330 (final, after the tree, hold repair and routing, run layout_r3)

The plan assumed about 49,000 placed cells. At 32 entries the placed block
held 59,352 cells without taps. Two things the plan did not count make up
most of the difference: the SDFH scan flops have only an inverted output, so
most of the 16,000 registers get an inverter (9,286 ``INVx1`` at placement),
and the open-line table with its age matrix and per-group address copies
synthesized to about 17,700 cells against 15,000 planned.

We set ``OPEN_LINES`` to 24, the lowest value the specification accepts and
so the one nearest the planned size. It removes 5,139 cells at synthesis
(against the 32-entry RTL with the same fence).
The final layout still holds 61,330 cells, because the clock tree, hold
repair (6,441 buffers) and the scan enable tree come on top, so the block
stays about 25% over the planned size. Neither function nor padding was
changed to move the figure.

The outline was derived from the 32-entry synthesis (8,320 um2 of cells and
4,448 um2 of SRAMs at 52%, height 1.4 times the width): core 132.4 x 185.5 um.
With 24 entries the same outline starts at about 49.5% utilization, inside
the floorplan check's band of 52% plus or minus 3 points.
