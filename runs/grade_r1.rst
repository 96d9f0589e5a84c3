Run grade_r1: the 1 GHz grade with release 1.1's settings
=========================================================

The 1 GHz grade runs ``clk_core`` at 1.0 ns at SS with every port budget kept
in ps. Before changing anything we measured the gap twice: release 1.1's
routed A0 timed at 1.0 ns, and a first 1 GHz layout built with release 1.1's
RTL, floorplan and flow settings. This run is that layout, ``make views
GRADE=1ghz`` at eight threads from the sources of commit b69a3c5 (the later
commits up to ee0e831 change no input of the A0 layout). All slacks below are
at SS in the functional mode. The router's timer reads them from
``flow/reports/path_classes.tcl`` and ``scripts/path_classes.py``, and
sign-off's timer from ``signoff run --only slack,electrical,clocks`` (run
``t1ghz_r1``, of which the clock check was stopped unfinished).

The first layout closes. Sign-off reads +33.6 ps of setup on ``clk_core``
and +47.0 ps on ``clk_pcie``, and no endpoint of any class fails, so no
threshold, placement, clock or RTL change is justified by a path. The flow
settings of the grade (``flow/grade_1ghz.mk``) are therefore release 1.1's.

Release 1.1's layout at 1.0 ns
------------------------------

The routed A0 of run ``release_r6`` with the grade's constraints has 724
failing endpoints, all on ``clk_core``. The class is the endpoint's unit, and
the loop is a path that starts and ends in ``line_table``. Threshold shares
are of the cells on each class's ten worst paths.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst (ps)
     - total (ps)
     - SLVT / LVT / RVT on the worst paths
   * - closed lists
     - 265
     - -91.6
     - -18,992.5
     - 73% / 20% / 7%
   * - drain
     - 30
     - -82.4
     - -1,185.7
     - 15% / 58% / 27%
   * - write pipeline
     - 370
     - -78.3
     - -6,504.2
     - 21% / 58% / 22%
   * - loop
     - 59
     - -45.5
     - -814.5
     - 32% / 45% / 23%
   * - egress, pass-through
     - 0
     - 
     - 
     - 

What the worst paths show:

- Closed lists, ``app_list[1]`` to ``slot_continued[55]`` (-91.6 ps). The
  append's list selects the tail slot's attributes through a 64-way
  multiplexer and compares them with the new line. The tail select fans out
  through a BUFx16f to 24 loads (63 ps), and the RVT multiplexer cell behind
  it takes 115 ps on its long wire. The launch register's clock arrives at
  336.5 ps and the capture's at 279.6 ps, so 57 ps of skew works against the
  path.
- Drain, ``p_remaining[5]`` to ``tlp_length[4]`` (-82.4 ps). The piece length
  runs through a chain of full-adder and majority cells, mostly RVT and LVT,
  and the clocks are 57 ps apart the wrong way.
- Write pipeline, ``decrement_list[4]`` to ``app_slot[0]`` (-78.3 ps). The
  slot choice of the close port, with a 34-load inverter and an RVT AND chain
  at the end, and 55 ps of adverse skew.
- Loop, ``stream_q[0][4]`` to ``closing_q[7]`` (-45.5 ps). The stream compare
  of an entry, the hit reduction and the broadcast of the close through a
  25-load inverter and a BUFx6f. Launch and capture are both table registers,
  63 ps apart on the tree.

Every worst path thus mixes late launch clocks, RVT cells in the wide
multiplexers and long broadcast nets. All of these are in reach of the
repair after the tree when the constraints ask for 1.0 ns.

First layout at 1.0 ns
----------------------

Synthesis at 1.0 ns gives 46,886 cells and 12,019 um2 (release 1.1 at
1.111 ns: 46,783 cells, 12,030 um2), which fills 51.9% of the core, so the
floorplan check passes. Its own estimate misses 1.0 ns by 47 ps, which the
layout's repair made up.

.. list-table::
   :header-rows: 1

   * - stage (router's timer)
     - endpoints under +20 ps
     - worst setup (ps)
     - failing endpoints
     - loop slack (ps)
     - SLVT cells
   * - placement, ideal clocks
     - 64, all closed lists
     - +15.2
     - 0
     - +75.9
     - 4,782
   * - after the tree and repair
     - 41
     - -2.9
     - 10
     - +66.6
     - 3,874
   * - routed, extracted
     - 0
     - +24.6 (``clk_pcie`` +41.2)
     - 0
     - +71.0
     - 2,235

- After the tree the only failing paths are ``scan_en`` to SE pins of closed
  list and drain registers (-2.9 ps). The layout leaves ``scan_en`` free with
  a fifth of the core period as its budget; sign-off holds it at 0 in the
  functional mode and times it at 10 ns in shift mode.
- On the routed layout the closest classes are the configuration read data
  (+24.6 ps, ``write_event_q`` to ``read_data[31]``), the drain (+24.8 ps,
  ``f1_slot[0]`` to ``p_first_be[2]``) and the closed lists (+26.3 ps,
  ``list_ready[8]`` to ``head[22][0]``, 133 of the 156 endpoints under
  +45 ps). The loop has 71.0 ps, against the 30 ps kept for B0.
- Hold at FF on the routed layout, router's timer: ``clk_core`` +10.4 ps,
  ``clk_pcie`` +5.1 ps; sign-off reads +8.5 and +9.5 ps (below).

Sign-off's reading
------------------

.. list-table::
   :header-rows: 1

   * - figure (run t1ghz_r1)
     - SS setup (ps)
     - FF hold, functional and shift (ps)
   * - ``clk_core`` registers
     - +33.6
     - +8.5
   * - ``clk_pcie`` registers
     - +47.0
     - +9.5
   * - SRAM pins and ports
     - +126.6
     - +7.5 (``raddr_in[4]`` of a line buffer SRAM)

The ``slack`` check passed 36 of 36 items and ``electrical`` 13 of 13.

Thresholds
----------

SLVT is 2,235 of 56,843 cells (3.9%, the cap is 25%) and LVT 5,602. By unit
(``scripts/unit_map.py``), SLVT goes to the closed lists (867, 5.2% of their
cells), the line table (636, 4.9%), the rest of the write path (519, 3.4%),
the drain (99, 4.9%), and under 1% elsewhere. Release 1.1 had 2,009 SLVT
cells. The leakage that this costs at TT is in the grade's record run.

B0 on this layout
-----------------

``make b0-eco GRADE=1ghz`` on this layout first stopped at its own
verification: the ingress skid read pointer read ``i0_valid`` where the B0
netlist reads ``pair_mode``, with no difference over the random patterns.
The planning now takes the cone of every point that reads other inputs than
in the B0 netlist, as the verification refuses them (the 900 MHz plan is
unchanged). The ECO then added 105 cells and moved none, the two new flops
went on existing leaves and on chain 23 (501 flops), and the flow reads
+15.8 ps of setup and 70.6 ps of loop slack after it. The ECO ran on the
routed candidate rather than at global route, because the whole layout takes
five minutes.

Layout
------

.. image:: grade_r1_routed.png

.. image:: grade_r1_congestion.png

The congestion map is of global routing, as for release 1.1. The layout
keeps release 1.1's unit places, since the floorplan and the flow settings
are the same.

What was not run here: the whole sign-off (see the grade's record run), the
clock check of ``t1ghz_r1``, which was stopped, and the B0 sign-off.
