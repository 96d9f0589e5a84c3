Estevan-WCE interface specification
===================================

``estevan_wce`` takes posted writes from the NIC's engines on ``clk_core``,
merges them into 64-byte lines and drains them to the PCIe controller as
memory-write TLPs of up to 256 bytes on ``clk_pcie``. A 576-bit receive DMA
bus passes through the block on ``clk_pcie``. This document gives everything
that is seen at the ports and in the configuration registers. The plan
(Estevan-WCE implementation plan) gives the structure behind it.

The block ships in two revisions. B0 adds pair mode, in which a barrier
orders two streams together (see Pair mode). With the pair-mode bit at 0, B0
behaves exactly as A0, except that a write of 0 or 1 to ``CTRL`` can be
refused and flagged. Text that starts with "In B0" applies to B0 alone.

Conventions
-----------

- A transfer on a valid/ready channel happens at a rising clock edge at which
  both valid and ready are 1. Nothing else is assumed of the sender: it may
  change or withdraw a request while ready is 0.
- Cycle numbers count rising edges of the channel's clock.
- A dword is 4 bytes. Dword ``i`` of a line is bytes ``4i`` to ``4i+3`` of the
  64-byte aligned line, and lane ``i`` of a 512-bit bus is bits ``32i+31:32i``.
- A line address is ``addr[63:6]``. A block is an aligned 256-byte region,
  four lines with the same ``addr[63:8]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``clk_pcie``
     - in
     - 1
     -
     - PCIe clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - core domain reset, active low, asynchronous
   * - ``rst_pcie_n``
     - in
     - 1
     -
     - PCIe domain reset, active low, asynchronous
   * - ``ing_valid``
     - in
     - 1
     - core
     - request valid
   * - ``ing_ready``
     - out
     - 1
     - core
     - request accepted; driven straight from a register
   * - ``ing_kind``
     - in
     - 2
     - core
     - 0 write, 1 configuration write, 2 configuration read, 3 reserved
   * - ``ing_addr``
     - in
     - 64
     - core
     - byte address; for configuration packets, bits 11:0 are the register offset
   * - ``ing_data``
     - in
     - 512
     - core
     - write data, dword ``i`` in lane ``i``; configuration data in bits 63:0
   * - ``ing_dw_en``
     - in
     - 16
     - core
     - dword enables of a write
   * - ``ing_first_be``
     - in
     - 4
     - core
     - byte enables of the lowest enabled dword
   * - ``ing_last_be``
     - in
     - 4
     - core
     - byte enables of the highest enabled dword
   * - ``ing_stream``
     - in
     - 5
     - core
     - stream ID
   * - ``ing_barrier``
     - in
     - 1
     - core
     - barrier flag
   * - ``ing_rd_valid``
     - out
     - 1
     - core
     - configuration read data valid
   * - ``ing_rd_ready``
     - in
     - 1
     - core
     - configuration read data accepted
   * - ``ing_rd_data``
     - out
     - 64
     - core
     - configuration read data
   * - ``egr_valid``
     - out
     - 1
     - pcie
     - beat valid; no back-pressure
   * - ``egr_sop``
     - out
     - 1
     - pcie
     - first beat of a TLP
   * - ``egr_eop``
     - out
     - 1
     - pcie
     - last beat of a TLP
   * - ``egr_hdr``
     - out
     - 128
     - pcie
     - TLP header, valid with ``egr_sop``
   * - ``egr_data``
     - out
     - 512
     - pcie
     - beat data, address-aligned lanes
   * - ``egr_cr_ph``
     - in
     - 1
     - pcie
     - one posted header credit returned in this cycle
   * - ``egr_cr_pd``
     - in
     - 5
     - pcie
     - posted data credits returned in this cycle, 0 to 16
   * - ``rxd_in``
     - in
     - 576
     - pcie
     - receive DMA bus from the packet buffer
   * - ``rxd_out``
     - out
     - 576
     - pcie
     - ``rxd_in`` delayed by exactly two ``clk_pcie`` cycles
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - scan chain outputs

``egr_hdr`` is defined only in a cycle with ``egr_sop`` and ``egr_data``
only in a cycle with ``egr_valid``. ``egr_sop`` and ``egr_eop`` are 0 whenever
``egr_valid`` is 0. The scan ports carry no function in
functional mode. The RTL ties ``scan_out`` low and the chains are stitched in
the layout. Chains 0 to 25 hold ``clk_core`` flops and chains 26 to 31
``clk_pcie`` flops.

Ingress packets
---------------

Every transfer on the ingress channel is one packet, classified by
``ing_kind`` and, for writes, by its enables.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - class
     - condition
     - handling
   * - combinable write
     - kind 0, ``ing_barrier`` = 0, ``ing_dw_en`` not 0, both byte enables ``4'hF``
     - merged into an open line of its stream
   * - partial write
     - kind 0, ``ing_barrier`` = 0, ``ing_dw_en`` not 0, either byte enable not ``4'hF``
     - closes the matching open line, then issues alone after it
   * - barrier write
     - kind 0, ``ing_barrier`` = 1, ``ing_dw_en`` not 0
     - closes all open lines of its stream, then issues alone after them
   * - empty barrier
     - kind 0, ``ing_barrier`` = 1, ``ing_dw_en`` = 0
     - closes all open lines of its stream and orders them before later writes; no TLP
   * - empty write
     - kind 0, ``ing_barrier`` = 0, ``ing_dw_en`` = 0
     - dropped; sets ``ERR_STATUS.EMPTY_WRITE``
   * - configuration write
     - kind 1
     - writes the register at ``ing_addr[11:0]`` with ``ing_data[63:0]``
   * - configuration read
     - kind 2
     - returns the register at ``ing_addr[11:0]`` on the read return channel
   * - reserved
     - kind 3
     - dropped; sets ``ERR_STATUS.BAD_KIND``

``ing_addr[5:0]`` is ignored for writes. The byte enables of a write apply to
its lowest and highest enabled dword. Where only one dword is enabled, its
byte enables are ``ing_first_be & ing_last_be``. Dwords between them are
written whole. Where the dword above the lowest enabled dword is enabled
too, ``ing_first_be`` must be 4'hF, 4'hE, 4'hC or 4'h8, and where the dword
below the highest is enabled too, ``ing_last_be`` must be 4'hF, 4'h7, 4'h3
or 4'h1. Other values are forbidden there, since PCIe allows them in no TLP
that such a write forms. A barrier write may carry partial byte enables,
and they are applied in the same way.

Packets are processed in the order they are accepted, configuration packets
included. A configuration write takes effect for every packet accepted after
it.

Ingress flow control
--------------------

``ing_ready`` is 1 whenever the block can take a packet, and the block
accepts one packet per ``clk_core`` cycle for as long as it is offered
combinable writes, back-to-back writes to one line included, provided that
the drain keeps up (see Throughput). ``ing_ready`` goes to 0 when:

- a write misses, no entry is free, and the close port can't free one in
  that cycle (see Write combining);
- a write or a pending write needs a line-buffer slot and none is free;
- a barrier, empty barrier or partial write arrives for a stream whose pending
  write has not issued yet (in B0 pair mode, for either stream of a pair whose
  pending write has not issued yet);
- a configuration read arrives while the previous read's data has not been
  taken;
- either domain is in reset, or the core side is waiting for the egress
  FIFOs to be cleared (see Resets).

Each cause other than a reset holds the packet that meets it where packets
are processed, and at most three more packets are accepted behind that
packet before ``ing_ready`` falls.

Write combining
---------------

The open-line table holds ``OPEN_LINES`` (24) entries. Each has a line
address, a stream, an epoch, a 16-bit valid mask, a slot and an age.

- A combinable write hits an open entry with the same line address, stream
  and the stream's current epoch. Its enabled dwords overwrite the line's,
  and its dword enables are ORed into the valid mask.
- A combinable write that misses takes a free entry and a free slot. A
  closed line's entry is free for a miss from the cycle in which the close
  port appends the line, and a miss that finds no free entry appends, in
  that cycle, the oldest closed line that need not wait for its stream's
  pending write, and takes its entry.
- Only when every entry holds an open line does a miss evict the oldest (the
  one allocated earliest) and reuse its entry. While no entry is free and
  every closed line waits for its stream's pending write, a miss waits.
- Two writes to one line of one stream in consecutive cycles merge exactly as
  if they were further apart.
- A line closes when its mask becomes full (all 16 dwords), when it is
  evicted, when it has not been written for the idle limit, when a partial
  write to the same line of the same stream arrives, or when a barrier on its
  stream arrives.
- A line takes no part in the compare from the cycle in which its close is
  decided. A write that arrives after that misses and opens a new line, which
  issues after the closed one.
- Writes of different streams never merge, also when they address the same
  line. Their order at the egress is free.

Idle close. A counter ticks once every ``IDLE_LIMIT`` core cycles. A line
that has not been written between two consecutive ticks closes at the second.
An open line therefore closes between ``IDLE_LIMIT`` and
``2 * IDLE_LIMIT + 4`` core cycles after its last write. A line whose idle
close falls in the cycle in which a write to it is processed closes, and the
write opens a new line.

Ordering
--------

Each stream has its own closed list, in which lines, partial writes and
barrier writes queue in the order in which they will issue. The rules below
hold for each stream. Between streams nothing is ordered.

- Of the closed lines of a stream that wait to be appended, the one opened
  (allocated) first is appended first, whatever the reason for its close.
- A barrier write (or empty barrier) advances the stream's epoch, so no later
  write merges into an older line. It closes all the stream's open lines
  (they become stale) and is appended after all lines of the stream that were
  opened before it. Lines opened after it are appended after it.
- A partial write is never merged. It closes the matching line of its stream,
  if any, and is appended after every line of its stream that had closed
  before it arrived. Lines that close after it, including a new line for the
  same address, are appended after it.
- A stream holds at most one barrier or partial write that has not been
  appended (its pending write). A second one on that stream waits at the
  ingress.
- The drain issues each list in order. A TLP never carries data of two
  streams.

As a result, at every address the data of a stream reaches the egress in the
order in which it was written, and the last value written is the last one
issued. A barrier's data (if any) issues after the data of all writes of its
stream accepted before it, and before the data of all writes of its stream
accepted after it.

Pair mode
---------

In B0, bit 0 of ``CTRL`` (``PAIR``) joins the even stream ``2k`` and the odd
stream ``2k+1`` into pair ``k``, for ``k`` from 0 to 15. While ``PAIR`` is
1, the ordering rules above apply to a pair where they name a stream, and
merging and packing stay per stream:

- Each stream keeps its own epoch. A write merges only into an open line of
  its own stream in that stream's current epoch, as with ``PAIR`` at 0.
- A barrier write or empty barrier on either stream of a pair closes the
  open lines of both streams (they become stale) and advances both epochs.
  It is appended after every line of the pair that was opened before it,
  and lines of either stream opened after it are appended after it.
- A partial write closes only the matching line of its own stream. It is
  appended after every line of the pair that had closed before it arrived.
- The pair has one closed list and one pending write. A barrier, empty
  barrier or partial write on either stream waits at the ingress while the
  pair's pending write has not been appended.
- Lines of the two streams are never packed into one TLP, also where they
  are adjacent in one block. The Tag of every TLP is the stream of its data.

As a result, a barrier's data issues after the data of all writes of both
streams of its pair accepted before it, and before the data of all writes of
both streams accepted after it. An empty barrier orders the two streams in
the same way without a TLP. Apart from barriers, the order between the two
streams of a pair is free, and pairs are not ordered against each other.

Changing the bit. Only a write to ``CTRL`` whose ``ing_data[15:1]`` are all
0 is a mode write. Any other write to ``CTRL`` is ignored and flags nothing,
as in A0, so that software written for A0 (which may write ones to a reserved
register) never turns pair mode on. ``PAIR`` can change only while the block
holds no write. A mode write is taken when every line-buffer slot is free and
no barrier is pending. Otherwise it is ignored, whatever its bit 0, and sets
``ERR_STATUS.CTRL_REFUSED``. The test is made when the write is processed, so
it counts every packet accepted before the write, and the new value applies
to every packet accepted after it, the next one included.

- A slot is in use from the cycle in which its write is processed (a line
  opened, or a partial or barrier write with data) until the header of the
  last TLP that carries its data has entered the egress FIFO, which is before
  that TLP leaves at the egress.
- An empty barrier takes no slot. It counts as pending in the two cycles
  after the one in which it is processed, and for as long as lines closed
  before it still wait to be queued.

Without back-pressure every packet is processed a fixed number of cycles
after it is accepted, so a testbench can rely on these cases. A mode write
accepted right behind a combinable write that leaves its line partly
filled is refused, because that line is still open. A combinable write
that fills a whole line, accepted while no other write is held, holds its
slot until the header of its TLP has entered the egress FIFO, whatever the
credits, so a mode write accepted 1 to 7 cycles after it is refused and one
accepted 8 or more cycles after it is taken. A mode write is taken when
every TLP of the writes accepted before it has left at the egress and no
empty barrier was accepted in the two cycles before it.

A core-domain reset clears ``PAIR`` and ``CTRL_REFUSED``, so the block leaves
that reset with pair mode off. A PCIe-domain reset keeps both, and since its
flush drops every buffered write, all slots are free when ``ing_ready``
rises again.

Drain and TLP forming
---------------------

The drain serves the 32 closed lists round robin and forms one TLP at a time.
In B0 pair mode the odd stream's list of each pair stays empty.
It moves to another list only where a TLP ends at the end of a line, so the
TLPs of a line split at holes follow each other.

- A TLP starts at the first valid dword of the head line at or after the
  drain's position in that line.
- A TLP covers contiguous dwords only. It ends at a dword hole, at the end
  of a block, at the end of a barrier or partial write's line, or where the
  next line of the list does not continue it.
- The next line of the list continues a TLP when it had been appended
  before the drain began reading the current line, it is a line of the same
  stream with the next line address in the same block, both lines are
  ordinary (not barrier or partial writes), the current line's dword 15 and
  the next line's dword 0 are valid.
- A line with holes is split at them into several TLPs, in address order.
- Barrier and partial writes are never packed with other lines, and lines on
  either side of an empty barrier never share a TLP.

Packing is opportunistic: whether two continuing lines are packed depends on
whether the second was queued in time, so a checker must accept either form.

TLP format
----------

Every TLP is a 64-bit-address memory write with data (4-dword header), with
1 to 64 dwords of data inside one block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``egr_hdr`` bits
     - field
     - value
   * - 31:29
     - Fmt
     - ``3'b011``
   * - 28:24
     - Type
     - ``5'b00000``
   * - 23:10
     - TC, attributes, TD, EP, AT
     - 0
   * - 9:0
     - Length
     - data dwords, 1 to 64
   * - 35:32
     - First DW BE
     - ``4'hF``, or the write's first byte enables for the piece holding its lowest enabled dword
   * - 39:36
     - Last DW BE
     - ``4'hF``, or the write's last byte enables for the piece holding its highest enabled dword; 0 when Length is 1
   * - 44:40
     - Tag
     - stream ID
   * - 63:45
     - Requester ID and reserved
     - 0 (the controller fills in the requester ID)
   * - 95:64
     - Address 63:32
     - upper address
   * - 127:98
     - Address 31:2
     - dword address of the first data dword
   * - 97:96
     - reserved
     - 0

Where Length is 1, First DW BE carries the byte enables of that dword (the
AND of both sets where it is the write's only enabled dword) and Last DW BE
is 0. For an ordinary line every byte enable is ``4'hF``.

Beats. A TLP takes one beat for each line that it touches, sent on
consecutive ``clk_pcie`` cycles with ``egr_valid`` = 1. The first beat has
``egr_sop`` = 1 and carries the header, the last has ``egr_eop`` = 1 (both on
a one-beat TLP). Beat ``j`` carries the line ``j`` after the first, with each
dword in its address lane and every lane outside the TLP at 0. A dword that
the TLP carries holds the written data, including bytes that its byte
enables exclude.

Posted credits
--------------

The block keeps a posted header credit count (8 bits) and a posted data
credit count (12 bits), both 0 after a PCIe-domain reset. Each cycle adds
``egr_cr_ph`` and ``egr_cr_pd`` (16 bytes a credit). A TLP is released only
when its header and all its beats are in the egress FIFOs and the counts
hold at least 1 header credit and ``ceil(Length / 4)`` data credits, which
are subtracted at release. Credits returned in the cycle of a release count
from the next cycle. The controller must never have more than 255 header or
4,095 data credits outstanding to the block.

Once released, a TLP's beats follow one per cycle without a gap, and the next
released TLP may start in the cycle after the previous one's last beat. With
credits returned promptly, the egress therefore carries one beat per
``clk_pcie`` cycle.

Credit inputs are ignored while the PCIe domain is in reset. Let edge 1 be the
first rising edge of ``clk_pcie`` at which ``rst_pcie_n`` is sampled high.
Credits presented at edge 3 and later count; those presented at edges 1 and 2
are ignored. (The synchronizer can take one edge more when ``rst_pcie_n``
rises close to an edge.)

Configuration registers
-----------------------

Registers are 64 bits wide at 8-byte aligned offsets. A configuration write
writes the whole register from ``ing_data[63:0]``; ``ing_dw_en`` and the byte
enables are ignored. Reserved bits read 0. An access to an offset not listed
here sets ``ERR_STATUS.BAD_ADDR``; a write to it is ignored and a read
returns 0. Writes to the read-only registers are ignored, and so are writes
to ``CTRL`` in A0.
Registers and counters keep their values through a PCIe-domain
reset and are cleared by a core-domain reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - in B0, bit 0 ``PAIR``, written only by a write with bits 15:1 at 0 (see Pair mode); in A0 reserved, reads 0 and writes are ignored
   * - 0x008
     - ``IDLE_LIMIT``
     - RW
     - 0x40
     - bits 15:0, core cycles between idle ticks; 0 acts as 1
   * - 0x010
     - ``ERR_STATUS``
     - RW1C
     - 0
     - bit 0 ``BAD_KIND``, bit 1 ``BAD_ADDR``, bit 2 ``EMPTY_WRITE``, in B0 also bit 3 ``CTRL_REFUSED``; writing 1 clears a bit
   * - 0x018
     - ``WRITES_IN``
     - RO
     - 0
     - bits 31:0, writes accepted (kind 0, all classes), wraps
   * - 0x020
     - ``MERGES``
     - RO
     - 0
     - bits 31:0, combinable writes that hit an open line, wraps
   * - 0x028
     - ``EVICTIONS``
     - RO
     - 0
     - bits 31:0, lines closed by eviction, wraps
   * - 0x030
     - ``TLPS_OUT``
     - RO
     - 0
     - bits 31:0, TLPs formed by the drain, wraps

A counter counts an event in the cycle in which the write is processed, so a
read returns every event of the packets accepted before it. Packets that a
flush drops before they are processed are not counted. ``TLPS_OUT``
counts TLPs as the drain forms them, which runs independently of the
ingress.

Read return. A configuration read produces one 64-bit word on ``ing_rd_data``
with ``ing_rd_valid`` = 1, held until ``ing_rd_ready`` is 1. Only one read
is outstanding: a second read waits at the ingress until the first one's data
has been taken. Other packets behind an outstanding read proceed.

Receive DMA pass-through
------------------------

``rxd_out`` equals ``rxd_in`` two ``clk_pcie`` cycles earlier, bit for bit.
It has no reset and no enable, and the PCIe-domain reset does not affect it.

Resets
------

Each reset input is synchronized into its own domain by a three-stage
synchronizer, assertion and release alike, and also into the other domain.
State that survives a reset of the other domain therefore sees only a
synchronized reset. The clocks must run during reset, and each reset must
stay low for at least 8 cycles of the slower clock.

Power-up. Both resets are asserted. The block is ready when ``ing_ready``
rises.

``rst_core_n`` alone. The core domain clears its open lines, closed lists,
pending writes, slots, counters and configuration registers.
Counting the first rising edge of ``clk_core`` that samples ``rst_core_n``
low as edge 1, ``ing_ready`` and ``ing_rd_valid`` are 0 from edge 3, one
edge before the core logic is cleared, and a read response still waiting is
lost. The PCIe side finishes the TLP that it is sending, releases no
further TLP, clears the read side of its FIFOs and reports this to the core
side. Counting the first rising edge of ``clk_pcie`` that samples
``rst_core_n`` low as edge 1, no TLP starts (``egr_sop``) after edge 4, or
one edge later when the reset falls close to an edge. Writes still held in
the FIFOs are lost. The credit counts are kept. ``ing_ready`` rises once
the core domain has left reset and the FIFOs have been cleared.

``rst_pcie_n`` alone. The PCIe domain clears its FIFO read side, its output
registers and both credit counts. ``egr_valid`` is 0 from the fourth rising
edge of ``clk_pcie`` that samples ``rst_pcie_n`` low, also in the middle of
a TLP. Because the FIFO contents are lost, the core side drops every
buffered write (open lines, closed lists, pending writes and the write
pipeline), keeps its configuration and counters, and holds ``ing_ready`` at
0 until the FIFOs have been cleared after the PCIe domain has left reset.
Counting the first rising edge of ``clk_core`` that samples ``rst_pcie_n``
low as edge 1, ``ing_ready`` and ``ing_rd_valid`` are 0 from edge 4 (one
edge later when the reset falls close to an edge), and the flush drops every
packet not processed by edge 5. Without back-pressure, a packet is
processed three edges after it is accepted.
The flush empties the write pipeline whole, so a configuration packet still
in it is dropped too, and a read response that is waiting on
``ing_rd_valid`` is withdrawn. Software reissues such an access after a
PCIe reset.
Nothing issued after the reset was accepted before it, so a later write or
barrier of a stream never issues after an earlier write was lost.

A packet accepted before ``ing_ready`` falls is processed or dropped as the
reset in progress dictates. No port accepts a transfer while the logic
behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two combinable writes to one line of one stream, any spacing, back to back included
     - merged while the line is open; where both enable a dword, the later data wins
   * - combinable write to a line whose close is decided in the same cycle (full, idle, evicted)
     - the write opens a new line, appended after the closed one
   * - one line written by two streams
     - two lines, two lists; the order at the egress is free
   * - partial write, then a combinable write to the same dword
     - the partial write issues first, then the new line with the combinable write's data
   * - combinable write, then a partial write to the same line
     - the line issues first, then the partial write
   * - barrier on a stream with open and closed lines
     - all of them issue before the barrier's data; lines opened later issue after it
   * - barrier, then a write to the same line in the next cycle
     - the write opens a new line in the new epoch, issued after the barrier
   * - miss with a full table in a cycle in which a pending write takes the close port
     - the miss waits one cycle
   * - miss with a full table in the cycle after a barrier closed a line (in B0 pair mode, a barrier on either stream of its pair), or in the cycle of the idle tick that closes a line, with no other closed line to append
     - the miss waits one cycle and takes a closed line's entry; no line is evicted
   * - write that needs a slot when none is free
     - waits at the ingress until a TLP has freed one
   * - configuration write of ``IDLE_LIMIT`` while lines are open
     - takes effect from the next cycle; ticks already counted are kept
   * - configuration read of a counter
     - includes every event of the packets accepted before it
   * - credits returned in the cycle of a release
     - counted from the next cycle
   * - two TLPs ready with credits for only one
     - the oldest is released; TLPs leave in the order the drain formed them
   * - in B0, write of ``CTRL`` with any of data bits 15:1 set, at any time
     - ignored; nothing is flagged
   * - in B0, mode write (data bits 15:1 at 0) while any slot is in use or a barrier is pending
     - ignored, whatever its bit 0; ``ERR_STATUS.CTRL_REFUSED`` is set and the mode stays as it was
   * - in B0, mode write while every slot is free and no barrier is pending
     - taken; the packet accepted right after it, in the next cycle included, is handled in the new mode, and a read of ``CTRL`` right after it returns the new value
   * - in B0, mode write in the first or second cycle after an empty barrier is processed
     - refused, since the empty barrier is still pending
   * - in B0 pair mode, barrier on stream 5 while the barrier of stream 4 waits for stale or held lines of stream 4 or 5
     - the barrier of stream 5 waits at the ingress until that of stream 4 has been appended; the issue order is the lines of both streams opened before the first barrier, the first barrier, the lines of both streams opened between the two, the second barrier
   * - in B0 pair mode, partial write on one stream while the pair's pending write waits
     - waits at the ingress until the pending write has been appended
   * - in B0 pair mode, barrier on one stream, then in the next cycle a combinable write of the other stream to a line that it holds open
     - the open line closes as stale and issues before the barrier; the write opens a new line in the new epoch, issued after the barrier
   * - in B0 pair mode, one line written by both streams of a pair
     - two lines, never merged; their order is free unless a barrier of the pair lies between the writes
   * - in B0 pair mode, full lines 0x1000 of stream 4 and 0x1040 of stream 5, adjacent in one block
     - never one TLP; two TLPs with Tags 4 and 5, in either order
   * - in B0, ``rst_core_n`` alone with ``PAIR`` at 1
     - ``PAIR`` and ``CTRL_REFUSED`` are cleared; the block leaves reset with pair mode off
   * - in B0, ``rst_pcie_n`` alone with ``PAIR`` at 1
     - ``PAIR`` and ``CTRL_REFUSED`` are kept; buffered writes are dropped as with ``PAIR`` at 0, and the first packet accepted after ``ing_ready`` rises is handled in pair mode
