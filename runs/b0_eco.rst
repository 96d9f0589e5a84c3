Run b0_eco: the B0 change on the routed A0 layout
==================================================

B0 is the frozen A0 RTL with ``eco/b0/rtl.patch``. ``make b0-eco``
synthesizes it (47,019 cells in sign-off's count, 15,144 registers, two more than A0) and copies
into the routed A0 database the fan-in cones of the points that
``eco/b0/points.txt`` lists: the two new registers (``CTRL.PAIR`` and
``ERR_STATUS.CTRL_REFUSED``), 38 changed registers and the two kept
stream-predecode nets. Each cone stops at nets that the A0 layout already
has with the same function. Only the new and resized cells are legalized,
with every A0 cell locked, and only their nets are routed again. A second
round repairs setup and hold on paths through the new logic on extracted
wires. Then the stage repairs antennas, fills, extracts and merges the GDS.

Trials
------

The first trial ran on layout_r3, the routed layout at the old outline,
while the new outline was being closed. The second ran on layout_r8, the A0
layout at the specified outline, and is the ECO that ships as B0.

.. list-table::
   :header-rows: 1

   * - figure
     - trial on layout_r3
     - b0_eco on layout_r8
   * - cells added (copied, repair)
     - 102 (96, 6)
     - 100 (98, 2)
   * - cells moved, removed
     - 0, 0
     - 0, 0
   * - cells resized
     - 3
     - 3
   * - nets rerouted
     - 308
     - 258 of 68,476
   * - detailed router violations
     - 0
     - 0
   * - largest move of a new cell from its first place
     - 17 um
     - 16 um
   * - ``clk_core`` setup at SS, before and after (ps)
     - +19.0, +3.8
     - +27.7, +27.3
   * - hold at FF, before and after (ps)
     - +8.3, +8.0
     - +13.4, +13.4
   * - loop slack at SS, before and after (ps)
     - 58.2, 57.1
     - 71.7, 70.5

Figures are from our own reports on extracted wires (``eco_report.txt``).
On layout_r3 a B0 cell tapped the QN net of ``list_pending[17]`` and took
15 ps from a path that had 19 ps. On layout_r8 the same paths have more slack
and lost 0.4 ps.

The new flops: ``error_status[3]`` sits at (58.8, 150.4) um on leaf
``clknet_leaf_99_clk_core`` (52 to 53 sinks) and joined chain 22 (500 to 501
flops). ``pair_mode`` sits at (58.8, 142.0) um on leaf
``clknet_leaf_114_clk_core`` (40 to 41 sinks) and joined chain 20 (500 to 501
flops). Both sit where their logic is, next to ``order_control`` and the
slot-use test, rather than beside the configuration registers. No clock
buffer was added and the tree is otherwise untouched; the clock check passes
at every corner.

What the trial decided for A0
-----------------------------

With every A0 cell locked, the new cells found free sites within 16 um of
their first places, so no A0 cell moved and the 150 cells allowed are not
approached. The free area within 10 um of ``order_control``, ``line_table``
and the configuration registers is 38 to 44% on layout_r8
(``make layout-reports``), the leaves have spare fanout, and the chains are
100 flops under their limit. The A0 layout was therefore closed as it was
placed, without spare gates: B0's cells come from synthesis, and spare gates
would serve only a change in the metal layers.

Kept nets
---------

Synthesis merged the kept lines ``list_bit0_low`` and ``list_bit0_high``
with ``l_stream[0]``, so in the A0 netlist they also drive the line compare,
``stream_q``, the slot's stream bit and the epoch bypass compare. Forcing
them in place, as the plan first intended, would have changed those. The
ECO drives new nets and moves to them only the loads whose function differs
in B0 (35 of 111 loads); the rest stay on the old nets.

Checks
------

- ``eco/cone_copy.py verify`` compares every register input, macro pin,
  clock-gate enable and output of the final netlist with the B0 netlist over
  random patterns: pass. It is not a proof. Sign-off's ``equiv`` proves the
  final netlist against the B0 synthesis.
- ``make b0-eco-checks``: the scan shift simulation through every chain of
  the B0 netlist and the four-state X check on the B0 sources.
- The B0 sign-off configuration (``signoff/estevan_wce_b0.toml``) freezes
  ports, pins, pin order, outline and clock tree against the A0 DEF, except
  the two new flops, and has the goal of at most 150 cells added plus moved.
- ``make b0-eco-equiv`` proves the final netlist equal to the B0 RTL in two
  steps (Equivalence, below).

Equivalence
-----------

The ECO's routed netlist is compared as ``make equiv`` compares A0's placed
netlist: ``scan_out`` left out, ``scan_en`` held at 0, registers free, the
reference powering up in whatever state serves. Compared with the B0 RTL in
one step (run b0_eco_equiv_r1, about 14 minutes on 4 threads), the checker
gave no answer: 8,604 points differed when it paired registers by name, and
no trace showed a difference at a port. Diagnostic runs (equiv_diag_r1)
then proved A0's routed netlist against the A0 RTL in 37 s, the ECO's
routed netlist against the B0 synthesis netlist in 93 s, and that
synthesis netlist against the B0 RTL in 29 s. So the A0 part of the routed
netlist is no obstacle; the one-step comparison of the ECO is.

``make b0-eco-equiv`` now makes the last two comparisons. Since each lets
its reference start in any state that serves, they chain: every run of the
routed netlist is matched by one of the synthesis netlist, and every run of
that by one of the RTL. It then changes the first ``AND2x2`` of the routed
netlist into an ``OR2x2`` and passes only if that copy is found different.
Run b0_eco_equiv_r3 (4 threads, 4 min 8 s, on the ECO as ``make b0-eco``
rebuilt it at commit 831674b):

.. list-table::
   :header-rows: 1

   * - comparison
     - verdict
   * - routed netlist against the B0 synthesis netlist
     - equivalent (exit 0); 17,655 free inputs and register outputs a side, all
       34,507 compare points of the reference compared
   * - B0 synthesis netlist against the B0 RTL
     - equivalent (exit 0); all 4,219 compare points of the RTL compared
   * - routed netlist with one AND made an OR, against the B0 synthesis
     - not equivalent (exit 1), first at a line-buffer SRAM read address

``make routed-equiv`` does the same for A0 in one step (run
routed_equiv_r1, 2 min 50 s): the routed netlist of layout_r8 is equivalent
to the A0 RTL, and its changed copy is found different.

Sign-off
--------

Run b0_r1_part passed every check but the mutants and the slow-corner audit
(24 checks, ``frozen`` and the ECO goal at 100 of 150 among them), and run
b0_r1_record recorded B0's figures. The whole run b0_full_r1 then passed 25
checks, the mutants among them (90% of all and of control mutants by the
design's own bench alone, with survivors 10, 19 and 109), and failed on the
four checks of the audit::

    ERROR sdc          0 of 1 items passed, 4619 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL estevan_wce_b0 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions

The B0 configuration had been written without the ``patience = 6`` of the A0
one, so the audit, which takes well over an hour a mode on this layout, was
stopped at its default time-out. The setting was added and the whole run
repeated as b0_full_r2.

Run b0_full_r2 repeated the whole sign-off with ``--record`` and ended::

    PASS  mutants      2 of 2 items passed, 2328 s
    PASS  exceptions   3 of 3 items passed, 6306 s
    PASS  clocks       16 of 16 items passed, 6308 s
    PASS  constrained  19 of 19 items passed, 6308 s
    PASS  sdc          21 of 21 items passed, 6313 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS estevan_wce_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


Run release_r3 repeated the whole sign-off with the release bars, from a
clean clone of commit f502af3, and ended ``SIGNOFF PASS estevan_wce_b0: 30
passed; not applicable: antenna, rebuilt, levels, faults``, the record
compared on all 20 items (``runs/release_r2.rst``).
