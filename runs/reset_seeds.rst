Run reset_seeds_r1: PCIe-domain resets at more seeds
===================================================

The testbench predicts the counters ``WRITES_IN``, ``MERGES`` and
``EVICTIONS`` as a range from its model of the write path, and checks every
TLP's data against the writes still due at the egress. A PCIe-domain reset
drops every buffered write, and a packet accepted before ``ing_ready`` falls
is processed or dropped as the reset dictates (Estevan-WCE interface
specification, Resets). All runs are on the A0 RTL unless B0 is named.

Fault
-----

The model took every packet accepted more than 8 core cycles before
``rst_pcie_n`` fell as processed, and counted it for certain. Nothing in the
specification bounds that delay. A write that waits for a line-buffer slot
holds itself and the packets behind it in the pipeline for as long as
``ing_ready`` is held low (Ingress flow control), and the flush then drops
them unprocessed. The read of ``WRITES_IN`` after the reset came out below
the model's range::

    reset_pcie seed 33: BENCH FAIL 11303000 register 018 read 506, expected 507 to 508
    reset_pcie seed 47: BENCH FAIL 14377000 register 018 read 1155, expected 1157 to 1163

The B0 bench carried a stop-gap that took back the counts of the last six
packets. It has been removed from the B0 bench patch, which now holds only
what B0 adds.

Rule now used
-------------

We count a packet as processed only on evidence that the specification ties
to processing. Packets are processed in the order they are accepted
(Ingress packets), so the following evidence covers every packet accepted
before it:

- the data of a configuration read has come back, since a read returns every
  event of the packets accepted before it (Configuration registers, Where
  requests meet);
- data of a write has left at the egress, since a write's data enters a line
  only when the write is processed.

Once ``ing_ready`` has fallen for the reset, no more evidence can arrive.
Every packet accepted before then without it is uncertain. It may or may not
count in the three counters, and its certain counts are taken back. Its data
may leave before ``egr_valid`` falls and never after the reset. The same
holds for the packets accepted between ``rst_pcie_n`` falling and
``ing_ready`` falling, since the flush empties the pipeline while
``ing_ready`` is held low.

A counter read that lands inside its range shows how many of the uncertain
events took place, so the range closes up again from that read on. Where a
lost packet would leave a register unknown (a configuration write of
``IDLE_LIMIT`` or ``ERR_STATUS``, an unlisted offset, a reserved packet, the
empty write that first set ``EMPTY_WRITE``, or a read still outstanding), the
bench fails with a ``bench:`` message instead of guessing. No run below hit
one.

The random phases of ``reset_pcie`` leave many packets without evidence, so
the first read after those resets has a wide range. To keep one reset check
tight, we added a phase at the end of ``reset_pcie``. With no credits
returned, it fills the block with whole lines until a write waits for a slot,
measuring how many lines are taken. After a drain it repeats the fill with a
``WRITES_IN`` read placed six lines short of that point. The read returns,
the writes behind it wait for at least 500 cycles, and then the reset comes.
Only those writes are uncertain::

    reset behind a read: 156 lines taken with no credits, 6 packets accepted behind the read
    rst_pcie_n falls after PCIe cycle 17073, core cycle 15367
    PCIe reset: 6 packets after packet 2008 may have been flushed unprocessed

With the old rule put back into the new bench, this phase failed at all 103
seeds tried (100 to 199, 9, 33 and 47), each time four writes short
(``register 018 read 00000000000007b1, expected 00000000000007b5`` at seed
33), because the waiting writes are older than 8 cycles. The phase comes
after the earlier stimulus, which is unchanged, so seed 33 still fails there
first at 11303000. Seed 33 replaces seed 9 in the design's list of runs.

An RTL that keeps a closed line, an open line or a FIFO entry across the
reset fails on the TLP data check (``dword ... was never written there, or
was issued before, or was lost``). At the last reset 150 whole lines stand in
the FIFOs and closed lists with no credits, and they would leave once credits
return.

Results
-------

Seeds 100 to 199 ran through ``make reset-seeds`` and ``make b0-reset-seeds``
(B0 with ``+pair``), eight at a time. "Before" is the bench of the release
commit ec0090c.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - runs
     - before
     - after
   * - ``reset_pcie`` seed 33
     - fails (506, expected 507 to 508)
     - passes
   * - ``reset_pcie`` seed 47
     - fails (1155, expected 1157 to 1163)
     - passes
   * - ``reset_pcie``, 100 seeds
     - 84 pass, 16 fail
     - 100 pass
   * - ``reset_core``, 100 seeds
     - 100 pass
     - 100 pass
   * - B0 ``reset_pcie +pair``, 100 seeds
     - 99 pass, seed 165 fails
     - 99 pass, seed 165 fails (100 pass after r2)
   * - B0 ``reset_core +pair``, 100 seeds
     - 100 pass
     - 100 pass (also after r2)
   * - ``make bench`` (twelve runs)
     - 12 pass, 16.0 s
     - 12 pass, 15.0 s

After the change, ``make b0-bench`` passed all 19 runs and ``make b0-traces``
reported ``0 of 12 runs differ``. Because the counter ranges now close up
after each read, which also tightens the ``MERGES`` checks of the other
tests, we ran the other nine A0 tests at seeds 200 to 219 (180 runs), and
all passed. With Verilator the twelve runs of the design's list took 6.9 s,
after a build of 227 s.

Uncertain packets and the writes actually dropped, taken from the read of
``WRITES_IN`` after each reset of ``reset_pcie`` over the 100 seeds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reset
     - packets without evidence (min, median, max)
     - writes dropped
   * - first, after starved credits
     - 40, 60, 81
     - 2 to 4
   * - second, while a TLP is on the egress
     - 7, 77, 105
     - 0 to 4
   * - behind a read
     - 6, 6, 6
     - 4

The reset-seeds target was seen to fail on the release bench at seeds 33
and 47 (``reset-seeds: 0 passed, 2 failed``, exit 1). The ``bench:`` guards
were seen to fire on a copy of the last phase with an ``IDLE_LIMIT`` write
and a read placed among the waiting writes::

    BENCH FAIL 17079000 bench: packet 2012 (CONFIG_WRITE) may be lost to a PCIe reset, and its effect is unknown
    BENCH FAIL 17079000 bench: read 2013 may be lost to a PCIe reset

B0 seed 165, run reset_seeds_r2
-------------------------------

In pair mode, ``reset_pcie`` writes ``CTRL`` right behind a write that
leaves its line open, so that the mode write is refused, and after the
second reset it checks that ``PAIR`` and ``CTRL_REFUSED`` were kept. At
seed 165 the mode write was accepted 22 cycles before the reset while
``ing_ready`` was mostly low, and the flush dropped it unprocessed, which
the specification allows. The B0 model still took it as refused::

    reset_pcie seed 165: BENCH FAIL 12215000 register 010 read 0000000000000004, expected 000000000000000c

The B0 bench patch now guards such a write. A mode write whose outcome the
B0 model takes as known, or learns from the ``CTRL`` read behind it, fails
with a ``bench:`` message when it may be lost to a PCIe reset. A mode write
of open outcome needs no guard, because it must keep the pair bit and the
model already leaves ``CTRL_REFUSED`` unknown after it. The phase now reads
``ERR_STATUS`` right behind the mode write and waits for the data before it
goes on towards the reset. That read shows the write processed and also
checks ``CTRL_REFUSED`` before the reset. The reset during a TLP, the reads
after it and the first packets after ``ing_ready`` rises are unchanged.

With the guard and the old phase, 47 of the 200 seeds from 100 to 299
stopped at the mode write::

    reset_pcie seed 165: BENCH FAIL 12154000 bench: mode write 829 may be lost to a PCIe reset, so PAIR and CTRL_REFUSED are unknown

At two of them (165 and 259) the write was in fact dropped, and the old
bench failed on ``ERR_STATUS`` after the reset as well. A copy of the new
bench with the mode write moved among the writes that wait behind the read
of the last phase stopped once at each of seeds 17 and 165 with the same
message.

In run reset_seeds_r2, ``make b0-reset-seeds`` passed all 404 runs, both
reset tests at seeds 100 to 299, 17 and 165 (four at a time, 160 s).
``make b0-bench`` passed all 19 runs and ``make b0-traces`` reported
``0 of 12 runs differ``. Sign-off's mutant check alone (run b0_mut_r2)
caught 29 of 30 and 19 of 20 by the design's own bench, as before. The A0
testbench and model are unchanged and were not run again.

Planted reset fault
-------------------

``tests/cases/reset_closed_lists_kept.patch`` connects the closed lists'
clear to the core-domain reset alone, so closed lines outlive a PCIe-domain
reset. Both sign-off configurations list it as a planted fault that the
bench must fail. Sign-off applies it to a copy of the project (for B0 it
makes the B0 RTL again from the changed A0 file) and runs the bench there.
With the new bench, A0's ``reset_pcie`` at seed 33 caught it in run
faults_r2 (252 s), and B0's pair-mode ``reset_pcie`` at seed 17 in run
b0_faults (382 s)::

    caught by bench:run/test=reset_pcie,seed=33: BENCH FAIL 10851000 TLP stream 3 addr dde4043d000070c0 length 4: dword 3779010f40001c30 value a30052a5 was never written there, or was issued before, or was lost
    caught by bench:run/test=reset_pcie,seed=17,pair: BENCH FAIL 11059000 TLP stream 0 addr eda5a28b00006504 length 7: dword 3b6968a2c0001941 value 56bf9eec was never written there, or was issued before, or was lost

Open and not run
----------------

- After the two random resets the first counter read has a range of up to
  106. The specification gives no tighter bound without evidence. The range
  closes at that read.
- Sign-off was not run in this record apart from the mutant check of
  b0_mut_r2 and the faults checks above. B0's extra bench in its sign-off
  configuration takes ``reset_pcie`` at seed 33, as A0's list does.
