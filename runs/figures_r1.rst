Run figures_r1: per-clock slack, power by part, thresholds and leakage of both grades
====================================================================================

This run reads the four signed-off layouts again for the figures that a
whole sign-off run does not print: each clock's worst slack, power split
between logic and SRAMs, leakage and thresholds by unit, and cell counts.
It judges nothing: every sign-off call below was partial (``--only``, its own
``--out``) and ended ``SIGNOFF PARTIAL``.

What was run
------------

The layouts are those that two clean clones of commit 388052e rebuilt from
synthesis: run record_b0_1ghz_r1's clone (the 1 GHz A0, whose ``final.def``
and ``final.v`` equal run record_1ghz_r2's byte for byte, and the 1 GHz B0
that the record signed off) and run handoff_r7's clone (the 900 MHz A0 and
B0, equal to release 1.1's byte for byte by ``make rebuild-check``).

- In the first clone: ``signoff run signoff/estevan_wce_1ghz.toml --only
  power``, ``--only slack`` and ``--only ir``. Power read 163.31 mW and
  slack +33.6 ps setup and +7.5 ps hold, as recorded by run record_1ghz_r2.
- In the second clone: ``make b0-bench-src``, then ``signoff run
  signoff/estevan_wce.toml --only power`` (153.54 mW) and the same for
  ``signoff/estevan_wce_b0.toml`` (153.56 mW), both as recorded for
  release 1.1.
- From the project's tree at commit eb08b1e, on those layouts and tables:
  ``make layout-counts``, ``make threshold-report`` (with
  ``THRESHOLD_POWER`` set to each run's ``power/instances.tsv``) and ``make
  clock-slack``, and for the 1 GHz B0 ``make clock-slack`` on the timing
  tables of run record_b0_1ghz_r1's whole sign-off.

Slack by clock
--------------

From sign-off's timing tables (functional mode; the shift mode gives the
same hold figures at FF)::

    1 GHz A0
    func SS setup clk_core functional: 33.6 ps at u_write_path.u_config_regs.read_data[31]$_DFFE_PP_/D from u_write_path.u_config_regs.write_event_q$_DFF_P_/QN
    func SS setup clk_pcie functional: 47.0 ps at u_egress_port.header_credits[6]$_DFF_P_/D from u_egress_fifo.data_read_pointer[0]$_DFF_P_/QN
    func FF hold clk_core functional: 7.5 ps at u_line_buffer.g_data[3].u_sram.u_macro/raddr_in[4] from u_drain.p_slot[4]$_DFFE_PP_/QN
    func FF hold clk_core scan: 8.5 ps at u_write_path.u_write_pipeline.l_data[27]$_DFF_P_/SI from u_write_path.u_write_pipeline.data_wr_data[18]$_DFF_P_/QN
    func FF hold clk_pcie functional: 9.5 ps at u_rx_pass.first_stage[173]$_DFF_P_/D from rxd_in[173]
    func FF hold clk_pcie scan: 11.6 ps at u_egress_port.data_credits[0]$_DFF_P_/SI from u_egress_port.data_credits[1]$_DFF_P_/QN
    1 GHz B0
    func SS setup clk_core functional: 32.0 ps at u_write_path.u_write_pipeline.app_list[0]$_DFF_P_/D from u_write_path.u_order_control.list_pending[30]$_DFF_P_/QN
    func SS setup clk_pcie functional: 47.0 ps at u_egress_port.header_credits[6]$_DFF_P_/D from u_egress_fifo.data_read_pointer[0]$_DFF_P_/QN
    func FF hold clk_core functional: 7.5 ps at u_line_buffer.g_data[3].u_sram.u_macro/raddr_in[4] from u_drain.p_slot[4]$_DFFE_PP_/QN
    func FF hold clk_core scan: 8.5 ps at u_write_path.u_write_pipeline.l_data[27]$_DFF_P_/SI from u_write_path.u_write_pipeline.data_wr_data[18]$_DFF_P_/QN
    func FF hold clk_pcie functional: 9.6 ps at u_rx_pass.first_stage[173]$_DFF_P_/D from rxd_in[173]
    func FF hold clk_pcie scan: 11.6 ps at u_egress_port.data_credits[0]$_DFF_P_/SI from u_egress_port.data_credits[1]$_DFF_P_/QN

Every hold figure of the 1 GHz grade is at least the +6 ps that the block
keeps for flat timing at the top. In shift mode at SS the scan inputs have
+7.56 ns (``clk_pcie``) and +7.61 ns (``clk_core``).

Power at TT on the workload
---------------------------

Sign-off's instance table, with the configuration's 1.5 mW per SRAM added to
the SRAMs' Liberty figure (28.5 mW for 19):

.. list-table::
   :header-rows: 1

   * - 
     - 900 MHz A0
     - 900 MHz B0
     - 1 GHz A0
     - 1 GHz B0
   * - total (sign-off's figure)
     - 153.54 mW
     - 153.56 mW
     - 163.31 mW
     - 163.33 mW
   * - SRAMs: Liberty, and with the stated 28.5 mW
     - 97.63, 126.13 mW
     - 97.63, 126.13 mW
     - 105.18, 133.68 mW
     - 105.18, 133.68 mW
   * - logic (internal, switching, leakage)
     - 27.41 mW (17.16, 10.20, 0.052)
     - 27.43 mW (17.17, 10.21, 0.052)
     - 29.63 mW (18.76, 10.82, 0.048)
     - 29.65 mW (18.77, 10.84, 0.048)
   * - SRAM leakage (Liberty)
     - 2.45 mW
     - 2.45 mW
     - 2.45 mW
     - 2.45 mW

The workload runs on both clocks' periods of its grade, so the 1 GHz
figures are higher by the faster core clock, not by the layout: the
logic's switching and internal power grow with it, and its leakage is
lower at 1 GHz (47.9 against 52.1 uW).

Thresholds and their leakage by unit
------------------------------------

``make threshold-report`` on each A0 (units as ``scripts/unit_map.py``
assigns them; leakage at TT from the power table above)::

    900 MHz A0
    unit             cells   SLVT  SLVT %    LVT     RVT   leak uW  SLVT uW   LVT uW   RVT uW
    closed_lists     17212    741     4.3   2215   14256      21.2     14.1      4.3      2.9
    drain             1814     73     4.0    157    1584       1.3      0.9      0.2      0.2
    egress_fifo       1465     18     1.2     45    1402       0.3      0.2      0.0      0.1
    egress_port       2787     13     0.5     39    2735       0.7      0.3      0.1      0.4
    line_buffer       1407      2     0.1      3    1402       0.2      0.0      0.0      0.1
    line_table       12887    563     4.4   1535   10789      11.8      8.3      2.0      1.4
    other              353     39    11.0    113     201       1.6      1.2      0.3      0.0
    rx_pass           4138     84     2.0      7    4047       2.7      2.3      0.0      0.5
    write_path       14955    476     3.2   1055   13424      12.3      8.7      1.8      1.9
    all              57018   2009     3.5   5169   49840      52.1     36.0      8.7      7.4

    1 GHz A0
    unit             cells   SLVT  SLVT %    LVT     RVT   leak uW  SLVT uW   LVT uW   RVT uW
    closed_lists     16564    867     5.2   2530   13167      19.7     13.2      3.7      2.7
    drain             2011     99     4.9    213    1699       1.9      1.4      0.3      0.2
    egress_fifo       1538     15     1.0     27    1496       0.4      0.2      0.0      0.1
    egress_port       2776      8     0.3     24    2744       0.5      0.1      0.0      0.4
    line_buffer       1487     16     1.1      7    1464       0.3      0.2      0.0      0.1
    line_table       12885    636     4.9   1699   10550      11.2      7.7      2.2      1.3
    other              292     35    12.0     86     171       1.0      0.8      0.2      0.0
    rx_pass           4120     40     1.0     11    4069       1.5      1.0      0.0      0.4
    write_path       15170    519     3.4   1005   13646      11.4      7.9      1.5      2.0
    all              56843   2235     3.9   5602   49006      47.9     32.5      8.1      7.3

The B0s add the ECO's cells: 900 MHz B0 2,016 SLVT of 57,118 (3.5%,
52.2 uW of logic leakage, 36.0 uW in SLVT), 1 GHz B0 2,242 of 56,945 (3.9%,
48.0 uW, 32.6 uW in SLVT). The cap is 25% of cells.

The 1 GHz grade spends its SLVT budget where its paths are: the closed lists
(867 cells, 5.2% of the unit),
the line table with the loop (636, 4.9%), the drain (99, 4.9%) and the write
path (519, 3.4%); the pass-through and the egress side use fewer SLVT cells
than at 900 MHz. SLVT cells take about two thirds of the logic's leakage in
both grades (32.5 of 47.9 uW at 1 GHz, 36.0 of 52.1 uW at 900 MHz), and
the logic's whole leakage is 0.03% of the block's workload power at TT.

Cells
-----

``make layout-counts``: cells without fill and taps 57,037 and 57,137 at
900 MHz (A0, B0), 56,862 and 56,964 at 1 GHz; hold buffers 2,244 at 900 MHz
and 2,268 at 1 GHz; inverters on register outputs 7,840 and 7,843 at
900 MHz, 8,092 and 8,094 at 1 GHz. Hold buffers and inverters together
(the target is 9,078) are therefore 10,084 and 10,087 at 900 MHz and 10,360
and 10,362 at 1 GHz, missed in both grades.

Static IR drop of the 1 GHz A0 (``--only ir``): 1.37% on VDD (9.61 mV at a
line-buffer SRAM) and 1.26% on VSS (8.81 mV), against 3%.

Not run here: the audits (``exceptions``, ``clocks``, ``constrained``,
``sdc``) and every other check; they belong to the whole runs named above.
