Run mutants_ci: mutant survivors after the entry sweeps
========================================================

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

Neither survivor was proved equivalent by a tool: sign-off's analysis left
them undecided, and a proof was not run. The evidence is the argument above
and the identical port traces.
