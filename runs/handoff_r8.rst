Runs handoff_r8 and handoff_1ghz_r3: hand-off folders of the four new layouts
=============================================================================

On 2026-12-23, in the clones of runs record_r3 (the 900 MHz part) and
record_1ghz_r3 (the 1 GHz grade), both at commit 077bf8a after their
sign-off calls, with the layouts that those runs signed off:

- ``make handoff HANDOFF_RUN=handoff_r8`` (14:07 to 14:12 UTC), then ``make
  handoff-corners-A0`` and ``make handoff-corners-B0``;
- ``make handoff GRADE=1ghz HANDOFF_RUN=handoff_1ghz_r3`` (to 14:21), then
  the same two checks with ``GRADE=1ghz``;
- ``make drop-in`` in the 900 MHz clone, with ``DROP_IN_1GHZ`` pointing at
  the 1 GHz clone's ``build/handoff_1ghz``.

Every step passed::

    PASS views of one layout: build/handoff/B0/estevan_wce.v, build/b0/eco/final.v, build/handoff/B0/estevan_wce.lef, build/handoff/B0/estevan_wce.gds
    PASS same abstract: build/handoff/A0/estevan_wce.lef and build/handoff/B0/estevan_wce.lef
    PASS handoff_corners: no port moved by more than 0.001 ps in 12 checks      (each of the four folders)
    PASS same abstract: build/handoff/A0/estevan_wce.lef and .../build/handoff_1ghz/A0/estevan_wce.lef
    PASS same abstract: build/handoff/B0/estevan_wce.lef and .../build/handoff_1ghz/B0/estevan_wce.lef
    FAIL same abstract: build/handoff/A0/estevan_wce.lef and build/drop_in/moved_pin.lef
    drop-in: the copy with a moved pin was refused, as it must be

Each Liberty view was written in a session with its own corner alone. The
900 MHz A0's clock-to-output rise of ``egr_valid`` over the table's first
index is 196 to 326 ps in the fast view and 372 to 675 ps in the slow view.

Not run here: a flat timing run of a chip top with these views, and a
comparison of these folders with release 1.1's (their layouts differ).
