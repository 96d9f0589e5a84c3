Run handoff_r7: hand-off folders of both grades from one clean clone
====================================================================

One clean clone of commit 388052e, with an empty HOME and an empty build
folder, ran these steps in turn, each with exit 0 (times from the run's own
log, on eight threads for the layouts and two for the hand-off):

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``make handoff HANDOFF_RUN=handoff_r7`` (the 900 MHz A0 and B0 built
       from synthesis, then their hand-off)
     - 1,325
   * - ``make rebuild-check``
     - 1
   * - ``make handoff-corners-A0``, ``make handoff-corners-B0``
     - 1, 0
   * - ``make handoff GRADE=1ghz HANDOFF_RUN=handoff_1ghz_r2`` (the 1 GHz A0
       and B0 built from synthesis, then their hand-off)
     - 1,273
   * - ``make handoff-corners-A0 GRADE=1ghz``, ``make handoff-corners-B0
       GRADE=1ghz``
     - 1, 0
   * - ``make drop-in``
     - 1

The four manifests name commit 388052e and their run. The commits after it
up to the release change no input of a layout or of the hand-off (make
targets for reports, run records and ``runs/signoff.csv``).

The 900 MHz part
----------------

``make rebuild-check`` passed: the clone's 900 MHz A0 and B0 ``final.def``
and ``final.v`` equal release 1.1's byte for byte (``runs/release_1_1.sha256``),
after the changes made for the 1 GHz grade and the scan order's error limit.
Each port's worst slack per corner equals that of run handoff_r6 of
release 1.1 (A0: setup at SS 19.44 ps, hold at SS 22.03 ps and at FF 9.61 ps;
B0: 9.37, 20.80 and 9.89 ps)::

    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks   (A0)
    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks   (B0)

The 1 GHz grade
---------------

The 1 GHz A0 rebuilt in this clone has the same ``final.def`` (sha256
1788e4b5...) and ``final.v`` (161d2cf6...) as run record_1ghz_r2, which
signed it off. Every stand-alone SDC passed its read-back (5,090 port delays
and 5,097 slacks in each mode and corner of each revision), and
``handoff-corners`` found no port moved:

.. list-table::
   :header-rows: 1

   * - worst port slack, functional mode
     - 1 GHz A0
     - 1 GHz B0
   * - setup at SS
     - 24.63 ps
     - 15.82 ps
   * - hold at SS
     - 23.26 ps
     - 26.21 ps
   * - setup at TT, hold at TT
     - 263.25 ps, 17.86 ps
     - 262.70 ps, 17.86 ps
   * - setup at FF, hold at FF
     - 297.85 ps, 10.33 ps
     - 306.34 ps, 10.32 ps

::

    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks   (1 GHz A0)
    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks   (1 GHz B0)

Each Liberty view was written in a session with its corner alone. The views
differ by corner as they should: the first rise delay of ``ing_ready`` from
``clk_core`` (clock insertion included) reads 462.6 ps in the SS view,
322.1 ps at TT and 242.7 ps at FF of the 1 GHz A0, so the fast view does not
carry the slow clock-to-output.

Drop-in
-------

``make drop-in`` compared the two grades' abstracts of each revision (size,
every pin with its layer and position, supply pins, obstructions) and then
a copy of the 1 GHz A0 abstract with one pin moved by 0.144 um::

    PASS same abstract: build/handoff/A0/estevan_wce.lef and build/handoff_1ghz/A0/estevan_wce.lef
    PASS same abstract: build/handoff/B0/estevan_wce.lef and build/handoff_1ghz/B0/estevan_wce.lef
    FAIL same abstract: build/handoff/A0/estevan_wce.lef and build/drop_in/moved_pin.lef
      1 pins or obstructions differ, such as clk_core
    drop-in: the copy with a moved pin was refused, as it must be

Not done here: the hand-off folders were not read by a chip-level flow, and
no flat timing of a top with either grade was run.
