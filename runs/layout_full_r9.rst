Run layout_full_r9: whole sign-off of A0 at the specified outline
==================================================================

The layout is that of run layout_r8. Its figures were recorded first in run
layout_r8_record (``--record`` with the checks that give them), and this run
is the whole sign-off with the release bars (``--release``), which compares
its figures with that record. It ran on 8 cores; the slow-corner timing
audit, which traces each of the 2,548 ports before and after the exceptions
in each mode, took most of the time.

Result
------

The run took 2 hours 41 minutes. The audit ended after 9,117 s, against
6,840 s on layout_r3 (run layout_full_r5): the netlist is 8% larger, and
other runs shared the machine for part of the time. Every check passed, and the
record check compared all 19 recorded figures::

    PASS  slack        36 of 36 items passed, 570 s
    PASS  ir           2 of 2 items passed, 2072 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  exceptions   3 of 3 items passed, 9112 s
    PASS  clocks       16 of 16 items passed, 9112 s
    PASS  constrained  19 of 19 items passed, 9113 s
    PASS  sdc          21 of 21 items passed, 9117 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``goals`` holds the die area (24,921 um2, at most 24,950) and the workload's
ingress acceptance (100%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, ``clk_core`` / ``clk_pcie`` (func)
     - +37.2 / +36.0 ps
   * - hold at FF, ``clk_core`` / ``clk_pcie`` (func and shift)
     - +10.3 / +14.7 ps
   * - setup at SS in shift mode
     - +7.64 ns
   * - IR drop, VDD / VSS
     - 1.32% / 1.21% (9.2 / 8.5 mV)
   * - power on the workload, TT
     - 156.2 mW, 126.1 mW of it in the SRAMs by their Liberty view (an estimate)
   * - die area
     - 24,921 um2 (goal at most 24,950)
   * - lines and branches covered
     - 100% / 100%
   * - mutants caught
     - 96.7% (29 of 30), control 95% (19 of 20)
   * - clock pin slew at TT, clock skew at SS
     - 41.4 ps (limit 60), 39.2 ps
   * - port registers from the mean clock arrival, worst at SS
     - 20.1 ps
   * - exceptions, endpoints they cover, endpoints timed
     - 8, 124, 67,070

Worst paths
-----------

Setup at SS in the functional mode::

    clk_pcie 0.0360 u_egress_fifo.data_write_pcie[0]$_DFF_P_ -> u_egress_port.data_credits[11]$_DFF_P_
    clk_core 0.0372 u_drain.p_remaining[5]$_DFFE_PP_ -> u_drain.tlp_length[4]$_DFFE_PP_

Setup at SS in the shift mode, where the pass-through input budget binds::

    clk_pcie 7.6373 rxd_in[2] -> u_rx_pass.first_stage[2]$_DFF_P_

Hold at FF, the same in both modes::

    clk_core 0.0103 ing_valid -> u_write_path.u_ingress_port.i0_valid$_SDFF_PP0_
    clk_core 0.0117 scan_in[22] -> u_write_path.u_line_table.mask_q[13][12]$_DFFE_PP_ (SI)

Notes from the report
---------------------

- ``rtl``: 129 of 49,795 compare points rest on 20,000 random cycles, not a
  proof (``pending_count`` of ``order_control`` among them).
- ``drc``: the deck ran on 54 of the die's 266 windows; 51,402 markers in 13
  rules that stock blocks break too were not judged.
- ``lvs``: ASAP7 has no LVS deck here; the GDS's metal and vias were traced
  to the cells' pins, and the SRAMs are black boxes.
- ``antenna``: not applicable, since the kit has no antenna rules.
- ``mutants``: survivors 19 and 109, proved equal to the RTL in run
  mutant_proofs (``mutants.rst``).
- Power and IR drop rest on the SRAMs' stated power, so they are estimates.
