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

What these proofs leave out is as for A0. Survivor 10 (``drain_busy`` stuck
at 0) has no proof and no test; the README says why.

With the release bars the extra bench does not count. In run release_r3
(``runs/release_r2.rst``) B0's own twelve runs left survivors 22
(``line_table.sv``: ``~new_line_full`` stuck at 1) and 97
(``order_control.sv``: ``~pending_turn`` stuck at 1) besides 10, 19 and
109: 27 of 30 and 18 of 20 caught, above the bars of 26 and 14. The extra
bench's A0 runs catch both; no run of B0's own list does yet, and none has
been written for them.
