Estevan-WCE implementation plan
===============================

``estevan_wce`` is the posted write-combining and ordering engine of a 400G
SmartNIC's PCIe Gen5 x16 host interface. Engines post small writes on
``clk_core`` (900 MHz). The block merges them into 64-byte lines in an
open-line table, queues closed lines per stream, and drains them as memory
writes of up to 256 bytes into the PCIe clock domain (1.0 GHz), released
against posted credits. A 576-bit receive DMA bus crosses the block through
two flop stages on ``clk_pcie``. The chip has two copies, one per host port.

The block is hardened flat on ASAP7 with 19 SRAMs (``fakeregfile_64x64``).
It was planned at about 49,000 placed cells and measures 57,360 (run
record_r4, see Measured size). The ports, registers and outcomes are in the
interface specification (Estevan-WCE interface specification). This plan is
the specification of the structure, clocking and floorplan behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 55 15

   * - module
     - clock
     - function
     - est. cells
   * - ``ingress_port``
     - core
     - I0 port registers, two-entry skid buffer behind the registered ``ing_ready``
     - 2,000
   * - ``write_pipeline``
     - core
     - D stage (classify, epoch lookup), D and L data registers, W stage SRAM writes
     - 1,200
   * - ``config_regs``
     - core
     - registers, counters, error status, read return
     - 1,500
   * - ``line_table``
     - core
     - open-line table, compare, merge, allocate, age matrix, close port
     - 15,000
   * - ``order_control``
     - core
     - epochs, pending write per list, before-pending marking, append hold
     - 2,500
   * - ``slot_pool``
     - core
     - free map of the 64 line-buffer slots, next two free slots
     - 800
   * - ``write_path``
     - core
     - joins the five units above
     - 0
   * - ``line_buffer``
     - core
     - eight data SRAMs and the mask SRAM
     - 600
   * - ``closed_lists``
     - core
     - slot attributes, per-list linked lists, continue bits, eligibility
     - 8,000
   * - ``drain_scheduler``
     - core
     - round robin, piece forming, packing, header build, FIFO write, slot release
     - 5,000
   * - ``egress_fifo``
     - both
     - 8 data and 2 header SRAMs, Gray pointers, flush handshake
     - 1,200
   * - ``egress_port``
     - pcie
     - credit counts, release, beat sequencer, output registers
     - 3,000
   * - ``rx_pass``
     - pcie
     - 2 x 576 flops
     - 1,200
   * - ``reset_sync``
     - each
     - three-stage reset synchronizer, four copies
     - 20
   * - ``sram_64x64``, ``clock_gate``, ``sync_cell``
     -
     - wrappers of the SRAM, the ICG and the two-flop synchronizer
     -
   * - tree, hold, repair, scan
     -
     -
     - 7,000

The sizes are for ``OPEN_LINES`` = 32 and the platform's cell set without its
``xp`` cells. The first synthesis sets the final value of ``OPEN_LINES``
within 24 to 48 and the outline. At 32 it gave 51,621 cells (16,098
registers), which placed as about 59,000 cells without taps, well over the
49,000 planned. The QN-only scan flops alone add an inverter to most of the
16,000 registers. We therefore set ``OPEN_LINES`` to 24, the value nearest
to the plan, which synthesized to 46,783 cells then (47,139 now). Only the
combining window moves with it.

Measured size
~~~~~~~~~~~~~

The routed 900 MHz A0 of run record_r4 holds 57,360 cells without fill and
taps. Synthesis gives 47,139 cells. Placement adds the port buffers, the
``scan_en`` tree and repair, and the clock trees and hold repair add the
rest. Hold is repaired with the kit's HB delay cells to 10 ps at the fast
corner (Clock tree and scan).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - class
     - cells
   * - registers (SDFH scan flops)
     - 15,142
   * - inverters on register outputs (SDFH has only QN)
     - 7,901
   * - hold buffers on scan paths
     - 83
   * - hold buffers on functional paths
     - 2,191
   * - clock tree buffers and inverters (38 of them for SRAM clock pins)
     - 821
   * - clock gates
     - 66
   * - ``scan_en`` tree buffers and inverters
     - 880
   * - SRAMs
     - 19
   * - port buffers, other logic and repair
     - 30,257
   * - total
     - 57,360

The register output inverters remain. Sign-off's equivalence checks pair
registers by their stored value, so no register may store the complement of
its source to absorb one, and synthesis keeps the source polarity under the
register policy that those checks need.

Clocks and resets
-----------------

``clk_core`` clocks the write path, the line buffer, the closed lists, the
drain and the write side of the egress FIFOs. ``clk_pcie`` clocks the read side
of the egress FIFOs, ``egress_port`` and ``rx_pass``. The two clocks are
asynchronous and share only the egress FIFOs and their handshake.

Every reset synchronizer is three flops on the destination clock with no
reset of their own: two ``sync_cell`` stages and one output register. The
second stage gives an early reset, which clears ``ing_ready`` and the read
return one edge before the rest of the domain. All logic inside a domain is
reset synchronously, since no ASAP7 scan flop has an asynchronous reset.
We synchronize assertion as well as release. An asynchronously asserted reset
would reach state that survives it (the credit counts, the engine that
samples ``ing_ready``) at an arbitrary point of the cycle and corrupt it, and
it would need a timing exception.

Egress FIFO flush. Both resets end in one handshake that empties the FIFOs.

- The core side has three states: ``REQ``, ``SETTLE`` and ``RUN``. A core
  reset puts it in ``REQ``, and so does the synchronized PCIe reset seen in
  ``RUN``. Outside ``RUN`` the core data path is held cleared (open lines,
  closed lists, pending writes, slots, drain) and ``ing_ready`` is 0; the
  configuration is kept. In ``REQ`` the request is 1. When the synchronized
  acknowledge is 1 and the PCIe domain is out of reset, both FIFO write
  pointers are cleared and the state moves to ``SETTLE`` for four cycles, with
  the request still 1, so that the cleared pointers are stable at the PCIe
  side before it resumes. Then ``RUN`` drops the request.
- The PCIe side leaves its reset waiting for a request. It releases nothing
  while the synchronized core reset or request is 1. When it sees the request
  and no TLP is being sent, it clears both read pointers and raises the
  acknowledge, and it drops the acknowledge when the request falls.
- The PCIe side ignores the write pointers except in its run state, so the
  pointer jump at the clear is never read as data.

Speed grades
------------

The block comes in two grades with the same RTL, outline, pins, SRAMs and
layout settings. The 900 MHz part runs ``clk_core`` at 1.111 ns and the
1 GHz grade at 1.0 ns. ``clk_pcie`` is 1.0 ns in both. The port budgets are
the same in ps, because the neighbours' delays don't shrink with the clock,
so the core side of an ingress input has 465 ps at 1 GHz against 576 ps. The
scan ports take a fifth of the core period (200 ps), and shift stays at
10 ns. Every testbench, scan shift, X check and reset run of a grade uses
that grade's core period (``make ... GRADE=1ghz``).

Sustained rate with both clocks at 1 GHz:

- Ingress accepts one combinable write per core cycle, up to 64 bytes, so
  64 GB/s (512 Gb/s). The workload run offers 2,500 combinable writes back to
  back and the block accepts all of them in 2,500 core cycles at 1.0 ns, as
  at 1.111 ns.
- The drain forms one piece, at most one 64-byte beat, per core cycle, and
  the egress port sends one beat per PCIe cycle and starts the next TLP in
  the cycle after the last beat. Both are 64 GB/s at 1 GHz, so with full-line
  writes the ingress, the drain and the port run at the same rate, 28% above
  the 400G line rate of 50 GB/s. At 900 MHz the drain (57.6 GB/s) is the
  limit and the port waits one cycle in ten.
- Partial lines cost one drain cycle per piece, and the workload's mix of
  16, 32 and 64-byte writes fills about half a line per write, so the drain
  runs at about half its rate there.

The 1 GHz grade closes with the 900 MHz settings (runs grade_r1 and
record_1ghz_r4), with 78.2 ps of loop slack at SS against the 30 ps kept
for B0; the B0 ECO on it leaves 52.3 ps. Setup repair holds the loop to 45 ps of
slack at both grades: the 30 ps kept for B0 and 15 ps for the ECO, which took
15.5 ps of the 1 GHz loop when the repair had no such margin (run mend_r1).
Without it the 900 MHz A0 kept 23.5 ps. The B0 ECO's own repair holds the
loop to the 30 ps, which its bypass XOR missed without it (run mend_r3).

Write path
----------

The core write pipeline has four stages: I0, D, L and W.

- I0 registers the ports. A two-entry skid buffer behind it holds the
  packets that arrive while ``ing_ready`` falls.
- D classifies the packet, looks up the stream's current epoch and computes
  the epoch bypass select, which is 1 when L holds a barrier of the same
  stream (or, in B0 pair mode, of the same pair).
- L is the loop. It compares the write with every entry, merges or
  allocates, picks the victim, runs the close port, and updates the table,
  all in one cycle. Configuration packets execute in L too, so a read sees
  the events of every packet ahead of it.
- W writes the data into the line buffer at the slot from L with the dword
  enables as write masks, and writes the mask SRAM for the line that the close
  port appended or the pending write that L created.

The loop. The address is registered in D with one copy per group of eight
entries, so the broadcast is a short buffer tree. An entry matches when it is
open (not closing), and its line address, stream and epoch equal the
write's. The victim is the line candidate, or the oldest entry when every
entry is open, both read from a registered 32 x 32 age matrix and the entry
states, so it is ready before the compare ends. Hit reduction, allocate
select and entry write enables are one-hot. The first RTL is simply correct.
Every later restructuring of the loop keeps the testbench's port trace
identical cycle for cycle, and its slack is recorded in the run records. We
keep 30 ps of loop slack at the slow corner for B0. The loop slack is the
worst setup path at SS that starts at a table register or an L-stage
register of the pipeline (the line address copies, ``l_stream``, ``l_epoch``
and the rest of L) or at a marking or pending register of ``order_control``,
which feed the miss decision, and ends at a table or L-stage register or at
the enable of the D or L clock gate.

The D and L data registers (512 data bits, dword and byte enables) are
clock-gated with the pipeline advance as enable. That enable comes from the
loop, so the clock-gating check is reported with the loop paths.

Entries. Each entry holds a state (free, open, closing), line address (58
bits), stream, epoch (1 bit), valid mask, slot, a touched bit for the idle
close, and a before-pending bit.

Epochs. Each stream has a one-bit epoch. A barrier in L flips it. The
stream's open lines of the old epoch are marked closing in the next cycle,
from the registered barrier stream, which keeps the barrier's stream compare
out of the loop; in that cycle only the epoch compare keeps a new write from
merging into them. One bit is enough, because a second barrier of a stream
waits until the first has been appended, and by then no line of the older
epoch remains.

Close port. The close port appends at most one line or pending write a cycle
to its closed list.

- A pending write is held in ``order_control``, one register per closed
  list, with its slot and kind. In the cycle after it is created, every entry
  of its list that is closing (stale lines included) gets its before-pending
  bit. The pending write is ready once that marking is done and no entry of
  its list has the bit.
- An entry of a list whose pending write is full and whose before-pending bit
  is 0 is held: it is not appended until the pending write is.
- Of the closing entries that are not held, the oldest (allocation order,
  from the age matrix) is the line candidate. Within a list this appends
  lines in allocation order, whatever their reason for closing, and no
  reason class can starve another.
- A closing entry is free for a miss in the cycle in which the port appends
  its line. A miss with no free entry takes the line candidate's entry, and
  the port appends the candidate in the same cycle. Only when every entry is
  open is the oldest entry the victim, closed by eviction and appended in its
  place. If closing entries exist but all are held, or the open victim is
  held, the miss waits. Stale lines count as closing in the marking cycle,
  and untouched lines in the cycle of the idle tick, although they enter the
  closing state only at its end. A miss in that cycle with no line candidate
  therefore waits one cycle and then takes a closed line's entry.
- When a ready pending write and a line candidate compete, they alternate:
  the class that lost the previous contest wins. Among pending writes, lists
  are served round robin. A miss that loses the port waits one cycle.
- In a cycle in which L creates a pending write, the close port appends
  nothing, because the pending write's mask takes the mask SRAM's write port
  in W.
- An empty barrier takes no slot and never takes the close port: its pending
  register clears as soon as it would be ready. It then sets a fence flag on
  its closed list, so the next line appended there does not continue the
  tail and no TLP spans the barrier.

Timing of the close port, as the model check settled it:

- Before-pending marking covers the entries of the list that are closing at
  the start of the marking cycle and the stale lines marked in it. Lines
  that L closes in that cycle (full, idle, eviction) are not marked and are
  held. A line that the idle tick closes in the cycle of the partial write
  counts as closed before it.
- The hold starts in the cycle after the pending write is created, so no
  line of that list is appended in the marking cycle. A pending write is
  ready at the earliest in the cycle after its last marked line is appended.
- An empty barrier also leaves the close port idle in the cycle in which it
  is created.
- A miss that needs the port and loses the contest leaves the table as it
  is and tries again in the next cycle, so an open victim stays open. A miss
  with no free slot stalls before it takes an entry, and a miss that finds
  only held closing entries, a held open victim, or no closing entry but
  stale or idle lines closing in its cycle, waits without evicting.
- The contest preference flips only in a cycle in which a ready pending
  write and a line candidate both compete.

Slots. ``slot_pool`` keeps a 64-bit free map and offers the two lowest free
slots from registers, so L takes a slot without a priority encoder in the
loop. A slot is taken by a new line or a pending write and freed by the
drain when the header of the last TLP that uses it has been pushed.

Drain
-----

``closed_lists`` stores, per slot, the line address, the kind (line,
barrier, partial), both byte enables, stream bit 0, the valid bits of dwords
0 and 15, the next slot, and whether the slot continues its predecessor
(computed at append from the tail's attributes). Each list has head and tail
pointers. A line becomes eligible for the drain two cycles after its append,
when its last data write and its mask write have landed.

``drain_scheduler`` picks a list round robin at a TLP boundary and then forms
one piece per cycle (a piece is one TLP's share of one line):

1. read the head slot's mask and data from the SRAMs;
2. from the mask and the position in the line, form the piece (a run of
   valid dwords), mask the other lanes to 0 and write the beat into the data
   FIFO; accumulate length and byte enables;
3. if the run ends at dword 15 and the next line is eligible and continues
   it, go on with the next line in the same TLP; otherwise push the header
   after the last beat;
4. free every slot whose last piece is in the TLP when its header is pushed.

The drain stalls while the data FIFO has fewer than three free entries,
since its room flag lags by one edge and two beats are in flight. The header
FIFO needs no room check. Every header that has not been released has at
least one beat in the 64-entry data FIFO, so at most 64 headers wait.

Without credits, the block takes one-line writes until the data FIFO holds
64 beats, every one of the 64 slots holds a closed line, and four more
packets wait in the pipeline (one each in L, D and I0 and one in the skid
buffer). Only then does ``ing_ready`` stay low. The testbench holds the
block to this count.

Egress
------

The data FIFO has 64 entries of 512 bits (eight SRAMs) and the header FIFO 64
entries of 128 bits (two SRAMs), written on ``clk_core`` and read on
``clk_pcie``. Each has a 7-bit Gray write pointer and read pointer, crossing
through ``sync_cell`` pairs. ``egress_port`` prefetches the next header,
computes its beat count and data credits, and releases it when the header is
visible, all its beats are visible through the data pointer, and the credit
counts suffice. It reads the beats one per cycle into the output registers and
may start the next TLP in the cycle after the last beat.

Sizes and margins
-----------------

- Flops: about 3,100 in the write pipeline, 3,400 in the table, 4,800 in the
  closed lists, 1,150 in ``rx_pass`` and 900 on the PCIe side of the egress,
  about 14,900 in all, of which about 2,100 on ``clk_pcie``. With chains of at
  most 600 flops this gives 26 core chains and 6 PCIe chains, 32 in all.
- SRAM timing. Clock to output is 218 ps in the only (typical) view, 240 ps
  with the 10% derate that a typical-only view takes. Setup and hold are
  50 ps. The lane path from a line-buffer SRAM through the lane mask into the
  data FIFO SRAM then has about 750 ps at the slow corner for 64 wires and one
  AND, so lane ``k`` of both arrays sit at the same height.
- Port budgets. Ingress inputs arrive 500 ps after the clock, leaving 576 ps
  to the I0 registers after 35 ps of uncertainty, and the outputs leave from
  registers. The pass-through has 450 ps in and 400 ps out of 1,000 ps, so its
  flops sit within 10 um of their pins.

Floorplan
---------

The block is a rectangle whose west and east edges are 1.4 times its north
and south edges, and its core starts at 52% utilization. The 24-entry
synthesis has 7,673 um2 of cells and the SRAMs 4,448 um2, so the core holds
about 23,310 um2: 2,390 sites (129.06 um) by 669 rows (180.63 um), which the
synthesized cells and SRAMs fill to 52.0%. The die adds 40 sites (2.16 um)
west and east of the core for the pins and their buffers, and 23 rows north
and south, 11 below the core and 12 above. That gives a die of
133.38 x 186.84 um (24,921 um2) whose edges lie on the site and row grid. Its
west and east edges are 1.4008 times its north and south edges, the nearest
to 1.4 that whole rows allow, and the core's are 1.3996 times. The SRAM rows
count their 2.16 um grid from the die's origin. The data flow runs west to
east.

::

                     north: clocks, resets, scan
   +-----------------------------------------------------------------+
 W | I0  | line_table |  LB    | drain, closed  | FIFO   | egress_port| E
 i | cfg | (loop)     |  cols  | lists          | cols   | out regs   | g
 n |     | W stage    |  (2)   |                | (2)    |            | r
 g |-----------------------------------------------------------------|
 r | rxd stage 1 fence | pass-through wires on M6 above | rxd stage 2  | r
 x |                   | macros and logic               | fence        | x
   +-----------------------------------------------------------------+
                                 south

- The nine line-buffer SRAMs stand in two columns west of the centre, the
  ten FIFO SRAMs in two columns east of it. Lane ``k`` of the line buffer is
  at the height of lane ``k`` of the data FIFO. SRAM pins face the logic that
  they serve, and columns are flush with the core edge or keep 10 um channels.
- ``line_table`` was planned next to the ingress address pins in the
  north-west, away from the ``rxd_`` band. The placer puts its entries
  between the line-buffer and FIFO columns and east of them, with the write
  pipeline in the north-west (run record_r4, the README's picture); the
  loop closes with 112.1 ps at SS.
- Ingress pins and ``rxd_in`` are on the west edge, egress, credits and
  ``rxd_out`` on the east edge, in two bands: the ingress or egress band to
  the north, ``rxd_`` to the south, on M4 and M6. Clocks, resets and scan are
  on the north edge.
- The ``rxd_`` flops are fenced within about 10 um of their pins. Their wires
  cross on M6 and M7, which the macros leave free.
- Signals use M1 to M7. M8 and M9 carry only power.

Power grid
----------

M1 and M2 rails, sparse M5, M6 and M7 straps, dense M8 and M9 for power
only, with the block's supply pins on M9. The SRAMs' M4 supply pins are
joined by macro grids on M5. Static IR drop stays within 3% per rail, with
1.5 mW per SRAM.

Clock tree and scan
-------------------

Both clocks enter on the north edge. The SRAM clock pins are taken off the
clock nets before clock tree synthesis and joined to the register tree
afterwards, each through its own buffer attached at leaf depth, so the macros
form no separate early tree and leaves stay within the 60 ps clock slew
limit. Clock gates (``clock_gate``, the ICG) serve the D and L data
registers and the slot attribute array.

Scan is mux-D with SDFH flops, swapped after the floorplan and stitched by
location after the first global placement. Once the clock tree is built,
each clock's flops are stitched again leaf by leaf, along a snake over the
leaves' centres, so that a scan input is driven from a flop on its own clock
leaf and shift paths need no hold padding. Only the step from one leaf to the
next crosses a skew. SDFH has only QN, so chains invert. There are 26 chains
on ``clk_core`` and 6 on ``clk_pcie`` of at most 500 flops each. Chains never
mix clocks, synchronizers stay whole and in order, no chain ends on a
synchronizer's first stage, and ``scan_en`` has its own buffer tree and
drives the clock gates' test enable.

Hold margin. A flat timing run at the top reads hold inside a block 4 to
6 ps worse than the block alone, so the block keeps at least 6 ps at FF on
every path, scan paths included. Sign-off reads hold up to 3.3 ps below our
extraction, so after detailed routing the wires are extracted and every
endpoint under 10 ps is repaired. The repair after the clock tree aims at the
same 10 ps on wires estimated from the placement. Its estimate takes the
clock wires on M5, where the tree is routed, and then reads within 5 ps of
the extraction at 19 endpoints in 20 (run area_r2). Global routing's repair
keeps no hold margin. Both hold repairs use the kit's HB delay cells, which
give about three times a buffer's delay for each cell. Port buffers, other
repair and the clock tree keep the platform's cell list, which bars them.
With the HB cells free in every step, port buffering took them for most
inputs and outputs and the tree builder for three clock leaves, and the
``clk_core`` port registers then lay 35 ps from the mean (limit 30). The
platform's other ``xp`` cells are weak gates, not delay cells, and stay
barred as synthesis and repair have always had them. In sign-off of run
record_r1 the worst hold at FF is +7.1 ps, at an egress header SRAM's
address on ``clk_pcie``, and +8.1 ps on a scan input.

B0 provisions
-------------

B0 adds a configuration bit that makes a barrier on either stream of an
even/odd pair close both streams' lines and advance both epochs, with one
closed list and one pending register shared by the pair. A0 prepares for it:

- Every vector indexed by the barrier's stream (epoch update, stale marking,
  pending and list index, append hold) comes from one stream predecode whose
  two bit-0 lines are kept through synthesis. B0 forces both lines in pair
  mode. Synthesis merged these lines with ``l_stream[0]``, so they also
  drive the line compare, ``stream_q``, the slot's stream bit and the epoch
  bypass compare. The ECO therefore drives the forced lines anew and moves
  to them only the loads that B0 changes, and the others keep the old net.
- The epoch bypass select is computed in D and registered, so the pair term
  lands outside the loop.
- Each slot stores stream bit 0, and the continue test compares it, so lines
  of two streams sharing a list in pair mode are never packed into one TLP.
- The ECO takes its cells from the B0 synthesis and places them in free
  sites, so the A0 layout keeps free sites and spare leaf fanout rather than
  spare gates, which would serve only a change in the metal layers. A trial
  of the ECO on the routed layout_r3 and again on layout_r8 settled what is
  needed (run b0_eco). On layout_r8 the 98 copied cells and two repair cells
  found free sites within 16 um of their first places with every A0 cell
  locked, so no cell moved. The area within 10 um of ``order_control``,
  ``line_table`` and the configuration registers is 38 to 44% free. The
  ``clk_core`` leaves have at most 64 sinks and 24 on average, and the
  leaf nearest the configuration registers drives 41. The two new flops
  joined leaves of 52 and 40 sinks and chains of 500 flops, against the
  limit of 600. The A0 layout therefore needs nothing more than its
  placement leaves.

Model check
-----------

The ordering protocol and the L stage were model-checked in Murphi before
``line_table`` and ``order_control`` were written (``make model``, outside
CI). Both models use two streams that form one B0 pair, two adjacent lines of
one block, two entries and four slots, and run with the pair bit both ways.
They check slot ownership, per-stream data order (a version per line, which
is stricter than per dword), barrier and partial-write order, and deadlock.
Every review case that they can reach is a cover property, so a run that
never reaches it fails.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 15 33

   * - model
     - pair bit
     - states
     - time (4 threads)
     - result
   * - messages
     - 0
     - 1,234,890
     - 71 s
     - pass
   * - messages
     - 1
     - 701,078
     - 32 s
     - pass
   * - lstage
     - 0
     - 645,920
     - 215 s
     - pass
   * - lstage
     - 1
     - 115,140
     - 35 s
     - pass

Neither model found a violation, so no counterexample became a test. Each
check was seen to fail on a broken copy (line append without the hold, and a
merge into a closing line). The close-port timing rules above are the
decisions that the L-stage model had to make. The models leave out:

- piece forming, so a line with holes and the slot release with its last
  piece's header are checked only by the testbench;
- a cycle bound on a pending barrier under eviction traffic (the wait
  counters exist but make the run exceed five minutes), so only the
  deadlock check covers it and the testbench measures the bound;
- in ``lstage``, ten of the 24 packet kinds (stream 1 never holds a
  pending write with a slot);
- the skid buffer, the eligibility delay, configuration packets, resets and
  the egress.
