Run handoff_r6: hand-off folders of A0 and B0 with an SDC per corner
====================================================================

``make handoff HANDOFF_RUN=handoff_r6`` ran in a clean clone of commit
663839e with an empty HOME and an empty build folder (15 minutes on eight
threads for the layouts and two for the hand-off, exit 0), then ``make
handoff-corners-A0`` and ``make handoff-corners-B0`` (exit 0). The clone
rebuilt A0 and the B0 ECO first; both ``final.def`` files equal those of run
record_r1 byte for byte. Both manifests name commit 663839e with a clean
tree.

Each revision's folder holds one stand-alone SDC for each mode and corner
(``estevan_wce_func_slow.sdc`` and so on), with the reference pins that
sign-off picks at that corner. Every file passed its read-back: 5,090 port
delays and 5,097 slacks against the project's constraints read with that
corner alone, in each mode of each revision. The two abstracts are the same
(``PASS same abstract``).

``make handoff-corners-A0``::

    mode   corner   check  ports    moved  alone minus per-corner, ps (port)                   worst port slack, ps
                                           lowest                    highest                 per-corner   alone
    func   slow     setup   2513        0    +0.000 -                  +0.000 -                     19.44    19.44
    func   slow     hold    2511        0    +0.000 -                  +0.000 -                     22.03    22.03
    func   typical  setup   2513        0    +0.000 -                  +0.000 -                    297.70   297.70
    func   typical  hold    2511        0    +0.000 -                  +0.000 -                     16.62    16.62
    func   fast     setup   2513        0    +0.000 -                  +0.000 -                    412.97   412.97
    func   fast     hold    2511        0    +0.000 -                  +0.000 -                      9.61     9.61
    shift  slow     setup   2513        0    +0.000 -                  +0.000 -                    817.65   817.65
    shift  slow     hold    2511        0    +0.000 -                  +0.000 -                     22.03    22.03
    shift  typical  setup   2513        0    +0.000 -                  +0.000 -                    881.78   881.78
    shift  typical  hold    2511        0    +0.000 -                  +0.000 -                     16.62    16.62
    shift  fast     setup   2513        0    +0.000 -                  +0.000 -                    915.80   915.80
    shift  fast     hold    2511        0    +0.000 -                  +0.000 -                      9.61     9.61
    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks

``make handoff-corners-B0`` gave the same, with worst port slacks of
9.37 ps (setup at SS), 20.80 ps (hold at SS) and 9.89 ps (hold at FF)::

    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks

In run handoff_r4 of release 1.0.1 the single file per mode moved port
slacks by up to 25.7 ps against this reading (``runs/handoff_r4.rst``). A
slack file with one port's setup slack raised by 0.5 ps by hand made
``handoff-corners`` fail (``FAIL handoff_corners: ports moved by more than
0.001 ps in 1 of 12 checks (func slow setup 1)``), and so did a missing
slack file.
