Runs release_r2 and release_r3: make signoff from clean clones
==============================================================

Each run starts from a fresh clone with an empty HOME and an empty build
folder, with the specification's locked limits in place for the lock check,
and calls the make target that the README gives. The release bars
(``--release``) compare every figure with the record in
``runs/signoff.csv`` and fail on any open item. Builds use 8 threads.

An earlier try, release_r1 on commit ccff083, stopped when the machine was
shut down during A0's slow-corner audit. Every check that had ended by then
had passed, and its A0 DEF and netlist equalled those of layout_r8 byte for
byte.

Run release_r2: make signoff, commit 831674b
--------------------------------------------

The build from the RTL to A0's timing views took 6 min 21 s. A0's whole
sign-off then took 2 h 14 min, the slow-corner audit ending at 7,875 s, and
passed with the record compared::

    PASS  ir           2 of 2 items passed, 1158 s
    PASS  exceptions   3 of 3 items passed, 7870 s
    PASS  clocks       16 of 16 items passed, 7871 s
    PASS  constrained  19 of 19 items passed, 7871 s
    PASS  sdc          21 of 21 items passed, 7875 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS estevan_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A0's own checks passed on the rebuilt layout: the scan shift through all 32
chains of the routed netlist (``SCAN PASS``, 15,142 flops on chains of at
most 500), the X check (``XCHECK PASS``) and the floorplan check
(``PASS floorplan: 0 checks failed``, after its self-test caught its three
bad inputs). The B0 ECO followed (5 min 20 s, 100 cells added, none moved).

B0's sign-off then stopped at once: its configuration reads the B0 design
list and the B0 copy of the bench, which ``make b0-bench-src`` writes, and
``make signoff-b0`` did not call it::

    ERROR electrical   0 of 1 items passed, 0 s
            error run: design: there is no file build/b0/design.json
    ...
    SIGNOFF FAIL estevan_wce_b0 (not signed off): 1 passed; failed: design, bench, ...

Earlier B0 runs had been made in a working tree where that copy already
stood. Commit f502af3 adds the step to ``make signoff-b0``. The whole run
took 2 h 26 min.

The rebuilt layouts equal those of the working tree, rebuilt the same day
from commit 831674b, byte for byte: A0's ``final.def`` and ``final.v``, and
the B0 ECO's ``final.def`` and ``final.v``. Between commit 4ff489f, from
which layout_r8 and b0_eco were built, and commit 831674b no input of the
layout or of the ECO changed; the record check compares the figures of
both with those recorded from layout_r8 and b0_eco.

Run release_r3: make signoff-b0, commit f502af3
-----------------------------------------------

The run built A0 from the RTL to its timing views (9 min 40 s), made the
ECO on it (6 min 39 s; 100 cells added, none moved), wrote the B0 design
list and bench copy, and ran B0's whole sign-off with the release bars in
1 h 29 min (the audit ending at 5,346 s)::

    PASS  frozen       6 of 6 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  exceptions   3 of 3 items passed, 5342 s
    PASS  clocks       16 of 16 items passed, 5344 s
    PASS  constrained  19 of 19 items passed, 5344 s
    PASS  sdc          21 of 21 items passed, 5346 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS estevan_wce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all 20 items: setup +36.0 ps, hold +11.7 ps,
156.25 mW and the ECO's 100 of 150 are those that b0_full_r2 recorded.
B0's own checks passed after it (``SCAN PASS`` through all 32 chains of the
ECO's netlist, the two new flops on chains 20 and 22 of 501;
``XCHECK PASS``). The whole run took 1 h 46 min. Its A0 and B0 DEFs equal those of release_r2 byte for byte.

The mutation check counts fewer catches with the release bars, because a
release run leaves the extra bench out: B0's design list keeps five of the
twelve A0 runs, and the other seven stand as the extra bench. Without them
the design's own twelve runs caught 27 of 30 mutants over all modules (90%)
and 18 of 20 in control logic (90%), against the bars of 26 and 14; with
them, in b0_full_r2, 28 and 19. Survivors 22 (``line_table.sv``:
``~new_line_full`` stuck at 1 in the open-line update) and 97
(``order_control.sv``: ``~pending_turn`` stuck at 1) are caught only by
the extra bench's A0 runs; survivors 10, 19 and 109 are those of
b0_full_r2 (``runs/mutants.rst``).

While A0's sign-off of release_r2 ran, the working tree rebuilt A0 and the
B0 ECO, ran the equivalence runs of the ECO's record (Equivalence) and
another clean clone ran ``make ci``. While release_r3 ran, nothing else
did.

What was not run
----------------

A single ``make signoff`` of commit f502af3 from a clean clone, both halves
in one call (about 4 h 30 min), was not run. Its A0 half is that of
release_r2, since the fix touches only ``signoff-b0``, and its B0 half is
release_r3.
