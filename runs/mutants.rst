Runs mutants_ci and mutant_proofs: mutant survivors
===================================================

Sign-off's mutation check passed its bars in the whole run of layout_r3 with
three survivors (19, 106 and 109) and in the CI run of the landed sources
with two (19 and 109). Survivor 106 (``epoch_q[e] == l_epoch`` stuck at 1 in
one entry's match) got a better test: the ordering run now sweeps every table
entry with a partly written line, an empty barrier on its stream and a write
to the same line in the next cycle. The testbench fails on a copy of the RTL
with this fault in entry 5 ("write 3948 issues before write 3946, which
precedes barrier 3947") and passes on the real RTL.

The two that remain change no port in any run. We built each as a copy of
the RTL with only that fault and compared the ``+trace`` port logs of all
twelve runs with the real RTL's (``scripts/compare_traces.py``): every log is
identical, clk_core and clk_pcie alike.

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - why no port sees it
   * - 19
     - ``u_drain.h_last_be[0]`` inverted on the register's hold path
     - the header register is written to the FIFO only in the cycle after it loads, so a value held longer never leaves
   * - 109
     - ``p_issue`` stuck at 1 as the enable of ``u_drain.tlp_slots``
     - while no piece issues, the update either repeats the stalled piece's own slot, which it gets anyway, or adds a slot of the finished TLP after that TLP's slots were already released; the next TLP start overwrites it

Proof
-----

Run mutant_proofs is one ``make mutant-proofs`` on the frozen RTL (25 minutes
52 seconds on two threads). It builds each survivor from its patch in
``tests/mutants`` and proves it equal to the real RTL from a clear, with
every register otherwise free at power-up and both copies powering up alike.
Equivalence checking in a sequential mode ran first and gave no answer
for either mutant (exit 2), because both need a conditional relation between
the registers (details in ``tools/README.rst``). The open
property checker then proved a pair of RTL copies with one assertion on
their ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - level of the proof
     - result
   * - 19
     - ``drain_scheduler`` with ``header_in`` compared only while ``header_push`` is high
     - no answer from equivalence checking; proved by PDR
   * - 109
     - ``drain_scheduler``, every output compared in every cycle
     - no answer from equivalence checking (budget used at 679 s); proved by PDR
   * - bad (``h_last_be[0]`` inverted on the load path)
     - as for 19
     - not equivalent, found by equivalence checking (exit 1)

What the proofs leave out:

- They compare RTL with RTL. No synthesized netlist takes part.
- The proof of 19 models the header FIFO's write port. That the header SRAMs
  store ``header_in`` only while ``header_push`` is high, and that nothing
  else reads ``header_in``, was read from the RTL and not proved.
- ``clear`` is free after the first tick, which is more general than the
  block. Scan and X values are not modelled.
- In a trial outside the make target, equivalence checking of
  ``drain_scheduler`` alone found mutant 19 different, as expected:
  ``header_in`` bit 36 (``h_last_be[0]``) changes in cycles without
  ``header_push``.

B0
--

Sign-off's mutation check on B0 (run b0_full_r2) left survivor 10, new with
B0 and listed in the README, and the A0 survivors 19 and 109, in
``drain_scheduler.sv``, which B0 changes: it adds the output ``busy``
(``tlp_open``, ``f1_valid``, ``p_valid``, ``d_valid`` or ``h_valid``).
Run b0_mutant_proofs is one ``make b0-mutant-proofs`` (40 minutes 15
seconds on two threads). It applies the same patches to B0's copy of the
drain and repeats the proofs above with ``busy`` compared as well, on both
sides of each proof:

.. list-table::
   :header-rows: 1

   * - mutant
     - result on B0
   * - 19
     - no answer from equivalence checking (budget used at 654 s); proved by PDR
   * - 109
     - no answer from equivalence checking (budget used at 835 s); proved by PDR
   * - bad
     - not equivalent, found by equivalence checking (exit 1)

What these proofs leave out is as for A0.

Run b0_mut_r1: B0's own runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the release bars the extra bench does not count. In run release_r3
(``runs/release_r2.rst``) B0's own twelve runs left survivors 10, 22 and 97
besides 19 and 109, 27 of 30 and 18 of 20 caught. Of the extra bench's A0
runs, ``sameline`` (seed 3) caught 22 and ``review`` (seed 10) caught 97;
nothing caught 10. We added three phases to two pair-mode runs of the list,
and the list itself stays as it was:

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - caught by
     - first failure
   * - 22
     - ``~new_line_full`` stuck at 1 in the open bit of one line-table
       entry, so a line that one write fills stays open while it closes
     - ``pair_full_lines`` in ``ordering`` (seed 14, pair)
     - line 03c3c0000000054 carries writes 4715 and 4716 that can't share
       one line
   * - 97
     - ``~pending_turn`` stuck at 1, so a pending write always wins the
       close port over a line append
     - ``pair_flood`` in ``ordering`` (seed 14, pair)
     - pair flood: an idle line waited 753 cycles behind partial writes
   * - 10
     - ``drain_busy`` stuck at 0, so a slot counts as free once its line
       has left the closed list
     - ``mode_write_boundary`` in ``pair_config`` (seed 13)
     - register 000 read 0000000000000001, expected 0000000000000000

- ``pair_full_lines`` writes a whole line with one write, then the same
  line again from the same stream, with every table entry in turn and on
  both streams of pairs 1, 3, 5 and 7. Open lines of stream 30 hold the
  entries below, as in the A0 sweep. In the first round the second write
  comes in the next cycle. In the other three an empty barrier of the other
  stream of the pair first closes two or three of its lines, so the whole
  line waits for the close port, and the second write comes 1, 2 or 3
  cycles behind. Each round catches mutant 22 on its own. Without the held
  lines, a second write 1 to 3 cycles behind no longer catches it.
- ``pair_flood`` is the A0 review flood in pair mode. Partial writes of 15
  pairs come one a cycle, each pair every 15 cycles so that its shared
  pending write never holds the ingress, while an idle line of pair 15
  (stream 31, then 30) must leave within ``2 * IDLE_LIMIT + 4 + 150`` core
  cycles, 194 at ``IDLE_LIMIT`` 20. On the B0 RTL it leaves after 57.
- ``mode_write_boundary`` checks the cycle from which a mode write is
  taken, measured below.

The trials ran the simulator on sign-off's mutated netlist, one mutant
selected at a time. That netlist came from a first mutants run, which was
stopped once it had written it, because the bench copy changed while the
run was building it. Run b0_mut_r1 is ``signoff run
signoff/estevan_wce_b0.toml --only mutants -j 4`` on the finished bench
(522 s). By the design's own bench alone:

.. list-table::
   :header-rows: 1

   * - draw
     - release_r3
     - b0_mut_r1
     - bar
   * - all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 26
   * - control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 14

Only 19 (all modules) and 109 (control) survive, both proved above. In the
check's own build the twelve runs take 10.0 s of CPU together, against the
40 s allowed. The ordering run grew from 29,755 to 33,817 core cycles
(37.6 us, against its watchdog of 200 us).

Mode-write boundary
~~~~~~~~~~~~~~~~~~~

The specification said when a mode write is taken (every slot free, no
barrier pending) but not in which cycle of a quiet block the last slot
frees. Run b0_ctrl_sweep_r1 measured it with a scratch test in a copy of
the B0 testbench, on the B0 RTL and on a copy with mutant 10 at line 276 of
``estevan_wce.sv``. Each case starts from an empty block without
back-pressure, writes the packets below, then a mode write ``k`` cycles
behind the last of them (``k`` from 1 to 40), and reads ``CTRL`` and
``ERR_STATUS``. The cases cover both directions of the pair bit, streams 0,
1, 6, 13, 30 and 31, a new line address every time, and three credit
states: prompt credits with 24 header and 192 data credits held, prompt
credits with 1 and 16 held, and no credits at all. The last refused and the
first taken ``k`` were the same across all of them:

.. list-table::
   :header-rows: 1

   * - packets before the mode write
     - B0 RTL, refused up to, taken from
     - mutant 10
   * - one combinable write that fills a line
     - 7, 8
     - 3, 4
   * - two or four whole lines in consecutive cycles, also of two streams
       or adjacent in one block; a line filled by two writes, back to back
       or 5 cycles apart
     - 7, 8
     - 3, 4
   * - a partial write; a barrier write; a half line closed by an empty
       barrier
     - 8, 9
     - 4, 5
   * - a line with holes closed by an empty barrier; a half line closed by
       a barrier write or by a partial write to it
     - 9, 10
     - 5, 6

The boundary is therefore fixed for given traffic, whatever the stream,
address, credits or direction. It depends on the class of the last packet
(a pending write takes one cycle more than a line that closes by filling)
and on the number of TLPs the drain still has to form (one cycle for each
beyond the first). With no credits the write is still taken at 8, because
the header is in the egress FIFO although the TLP has not left. In every
case the ``CTRL_REFUSED`` flag agreed with ``CTRL``, and every ``k`` past the
boundary was taken.

``mode_write_boundary`` (in ``pair_config``) checks the first row. It
writes one whole line of stream 12 or 13 into an empty block and then a
mode write 7 cycles behind, which must be refused, or 8 cycles behind,
which must be taken, four times in each direction. The bench fails if the
packets are not accepted at the spacing meant. The interface
specification states this rule (Pair mode, Changing the bit): a mode write
accepted 1 to 7 cycles after a combinable write that fills a whole line of
an otherwise empty block is refused, and one accepted 8 or more cycles after
it is taken. The sweep covered no back-pressure, no idle or eviction close
and no traffic on other streams, and it is not a make target.

1 GHz grade: survivor 12
------------------------

Sign-off's mutation check on the 1 GHz configuration (``make ci-signoff
GRADE=1ghz``, and run record_1ghz_r1) passes its bars with a third survivor
beside 19 and 109. Mutant 12 holds ``second_stage_n`` at 1 in
``rst_early = ~second_stage_n`` of the core reset synchronizer, so
``ing_ready`` is no longer cleared one edge before the rest of the core
domain. The testbench's ``reset_core`` run (seed 8) catches it at 1.111 ns
and misses it at 1.0 ns, where both clocks have the same period and the
reset falls at another point of the core cycle. The testbench is locked for
this release, so the better test is our own reset run at more seeds at the
grade's period: ``make reset-seeds GRADE=1ghz`` on a copy of the RTL with
this fault failed 30 of the 60 core-reset seeds (``ing_ready is 1 at edge 3
of a core reset``), and on the real RTL it passes 120 of 120, as does
``make b0-reset-seeds GRADE=1ghz``. ``make reset-seeds`` is outside CI, so a
later change that hides the fault from it shows only when it is run.
