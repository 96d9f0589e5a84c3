Runs layout_full_r4 and layout_full_r5: whole sign-off with the timing audit
===========================================================================

The layout is that of run layout_r3, rebuilt unchanged from the committed
files (final DEF identical). In layout_full_r3 the slow-corner timing audit
had been stopped after 70 minutes. It traces each of the 2,548 ports on its
own, before and after the exceptions, in one session for each mode. Here
``patience`` in the sign-off configuration went from 2 to 6 and the run was
left to end: 1 hour 53 minutes on 8 cores, of which the audit took about
1 hour 40 minutes (0.9 to 2.2 s a port).

Result
------

Every check passed its items. The six checks that stood in the pending list
failed only on their own pending rows::

    FAIL  clocks       16 of 17 items passed, 6739 s
            fail pending/*: nothing fails under the pending row estevan_wce:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 6740 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pcie_n
    FAIL  sdc          21 of 22 items passed, 6743 s
    FAIL  exceptions   3 of 4 items passed, 6738 s
    FAIL  goals        1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL estevan_wce (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, goals, record

The pending list was then emptied, and run layout_full_r5 repeated the whole
sign-off on the same layout (1 hour 54 minutes). It wrote the same 17
figures to ``signoff.csv`` and ended::

    PASS  exceptions   3 of 3 items passed, 6839 s
    PASS  constrained  19 of 19 items passed, 6840 s
    PASS  clocks       16 of 16 items passed, 6840 s
    PASS  sdc          21 of 21 items passed, 6844 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS estevan_wce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` had nothing to compare, because the recorded file came from
layout_full_r4 and the figures were unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - clock pin slew, TT
     - 41.3 ps (limit 60)
   * - port registers from the mean, ``clk_core`` SS
     - 10.8 ps (limit 55.6), 691 registers
   * - port registers from the mean, ``clk_pcie`` SS
     - 12.6 ps (limit 50), 1,803 registers
   * - exceptions
     - 8, all with reasons, covering 124 endpoints
   * - timed endpoints
     - 67,070
   * - ``bench_ingress_accept_pct``
     - 100 (goal at least 100)

Worst paths
-----------

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run. Setup is
at SS, hold at FF, each path group's worst path.

.. list-table::
   :header-rows: 1

   * - mode, check
     - clock
     - from
     - to
     - slack (ps)
   * - func, setup
     - clk_core
     - ``u_drain.round_robin_mask[23]``
     - ``u_closed_lists.head[28][1]``
     - +29.0
   * - func, setup
     - clk_pcie
     - ``u_egress_fifo.data_write_pcie[0]``
     - ``u_egress_port.header_credits[7]``
     - +22.3
   * - func, setup
     - crossing (set_max_delay 1 ns)
     - ``u_egress_fifo.acknowledge``
     - ``u_egress_fifo.u_acknowledge.first_stage``
     - +810.3
   * - func, hold
     - clk_core
     - ``scan_in[14]``
     - ``u_write_path.u_write_pipeline.attr_stream0`` (scan input)
     - +5.8
   * - func, hold
     - clk_pcie
     - ``u_rx_pass.rxd_out[32]``
     - ``u_rx_pass.rxd_out[34]`` (scan input)
     - +8.8
   * - shift, setup
     - clk_core
     - ``scan_in[1]``
     - ``u_closed_lists.g_slot[31].line[44]``
     - +7,654.6
   * - shift, setup
     - clk_pcie
     - ``scan_in[26]``
     - ``u_rx_pass.first_stage[544]``
     - +7,680.8
   * - shift, hold
     - clk_core, clk_pcie
     - as in func
     -
     - +5.8, +8.8

The worst ``clk_core`` setup path has 26 gates from the drain's
round-robin mask through the list selection into a closed-list head
register. Both worst hold paths end on a scan flop's SI pin. They show in
the functional mode too, although ``scan_en`` is held at 0 there, so the
functional hold figure is set by shift paths. Sign-off reads 10 ps more setup
slack than the flow's final report (+19.0 ps) and 2.5 ps less hold slack on
``clk_core`` (+8.3 ps there).
