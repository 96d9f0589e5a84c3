Run handoff_r4: hand-off folders of A0 and B0, reference pins by corner
======================================================================

``make handoff HANDOFF_RUN=handoff_r4`` on the layouts of runs layout_r8 (A0)
and b0_eco (B0), then ``make handoff-corners-A0`` and ``make
handoff-corners-B0``. The manifests name commit 101af65 for A0 and 98761cb for
B0; the revision's commit is read when its folder is started, and the two
differ only in the mutant-proof script, the B0 make targets and the report
paths, none of which the hand-off reads. All stand-alone, port delay, slack,
view and abstract checks passed (5,090 port delays and 5,097 slack values in
each mode of each revision). Both folders took 14 minutes on two threads.

Reference pins by corner
------------------------

The stand-alone SDC keeps one reference pin for each clock for the three
corners; sign-off reads the project's constraints one corner at a time and
picks it for that corner. The tables compare each port's slack with the
stand-alone file at one corner ("alone") against the project's constraints
read at that corner by itself ("per-corner"). "changed" counts ports whose
slack moved by more than 0.001 ps; the lowest and highest differences name
their port. Output of ``scripts/handoff_corners.py``
(``build/handoff/work/REV/corners.txt``), whole. The run's own tables cut
port names at 12 characters; the script now prints them whole, and these
tables are its output at the commit that adds this record, read from the
run's slack files (the figures are the same).

A0::

    mode   corner   check  ports  changed  alone minus per-corner, ps (port)                   worst port slack, ps
                                           lowest                    highest                 per-corner   alone
    func   slow     setup   2513      696    -25.68 scan_out[21]       +15.69 scan_out[0]           27.69    27.69
    func   slow     hold    2511      696    -25.60 scan_out[23]       +15.77 scan_out[0]           28.70    25.46
    func   typical  setup   2513     2509     -8.25 scan_out[1]         +6.77 scan_out[0]          307.44   307.41
    func   typical  hold    2511     2509     -8.01 scan_out[8]         +7.01 scan_out[0]           18.37    17.91
    func   fast     setup   2513     2511    -14.44 scan_out[17]       +10.17 egr_data[215]        368.46   368.64
    func   fast     hold    2511     2509    -14.15 scan_out[17]       +10.46 egr_data[215]         12.23    11.19
    shift  slow     setup   2513      696    -25.68 scan_out[21]       +15.69 scan_out[0]          815.24   815.24
    shift  slow     hold    2511      696    -25.60 scan_out[23]       +15.77 scan_out[0]           28.70    25.46
    shift  typical  setup   2513     2509     -8.25 scan_out[1]         +6.77 scan_out[0]          880.23   880.23
    shift  typical  hold    2511     2509     -8.01 scan_out[8]         +7.01 scan_out[0]           18.37    17.91
    shift  fast     setup   2513     2509    -14.44 scan_out[17]       +10.17 egr_data[215]        914.83   914.83
    shift  fast     hold    2511     2509    -14.15 scan_out[17]       +10.46 egr_data[215]         12.23    11.19

B0::

    mode   corner   check  ports  changed  alone minus per-corner, ps (port)                   worst port slack, ps
                                           lowest                    highest                 per-corner   alone
    func   slow     setup   2513      696    -16.05 scan_out[25]       +16.39 scan_out[0]           27.30    27.30
    func   slow     hold    2511      696    -15.82 scan_out[20]       +16.62 scan_out[0]           27.95    25.40
    func   typical  setup   2513     2509    -14.47 scan_out[9]        +13.38 egr_data[221]        307.56   307.20
    func   typical  hold    2511     2509    -14.12 scan_out[9]        +13.03 egr_data[221]         18.26    17.87
    func   fast     setup   2513     2511     -5.89 scan_out[1]         +5.41 scan_out[0]          368.48   368.51
    func   fast     hold    2511     2509     -5.51 scan_out[8]         +5.79 scan_out[0]           11.10    11.07
    shift  slow     setup   2513      696    -16.05 scan_out[23]       +16.39 scan_out[0]          815.24   815.24
    shift  slow     hold    2511      696    -15.82 scan_out[20]       +16.62 scan_out[0]           27.95    25.40
    shift  typical  setup   2513     2509    -14.47 scan_out[9]        +13.38 egr_data[221]        880.23   880.23
    shift  typical  hold    2511     2509    -14.12 scan_out[9]        +13.03 egr_data[221]         18.26    17.87
    shift  fast     setup   2513     2509     -5.89 scan_out[1]         +5.41 scan_out[0]          914.83   914.83
    shift  fast     hold    2511     2509     -5.51 scan_out[8]         +5.79 scan_out[0]           11.10    11.07

Ports whose slack moved by more than 5 ps, by port group (functional mode,
setup):

.. list-table::
   :header-rows: 1

   * - revision
     - SS
     - TT
     - FF
   * - A0
     - ``ing_rd_data`` 32, ``scan_out`` 26, ``ing_rd_valid`` 1, ``ing_ready`` 1
     - ``scan_out`` 3
     - ``ing_rd_data`` 32, ``egr_data`` 26, ``scan_out`` 8, ``clk_core`` 1, ``ing_rd_valid`` 1, ``ing_ready`` 1
   * - B0
     - ``ing_rd_data`` 32, ``scan_out`` 26, ``ing_rd_valid`` 1, ``ing_ready`` 1
     - ``egr_data`` 434, ``egr_hdr`` 128, ``scan_out`` 6, ``egr_eop``, ``egr_sop``, ``egr_valid`` 1 each
     - ``scan_out`` 3

The counts were taken from the same slack files by a one-off reading that is
not part of the make target. The worst port slack of each corner moved by at
most 3.3 ps, and every port slack stays positive with either reading (least
11.07 ps, hold at FF, B0). What this means for the chip is in the
integration notes (Hand-off views, Constraints).
