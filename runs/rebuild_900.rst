Run rebuild_900: the 900 MHz part rebuilt beside the 1 GHz grade
================================================================

The 900 MHz part is frozen at release 1.1 while the 1 GHz grade is built from
the same files. The grade changed shared files (the make include, the flow
configuration, the B0 make files and the hand-off), so we rebuilt the 900 MHz
A0 and B0 from a clean clone of commit e98df07, the first with the grade in
place, with an empty build folder and an empty HOME: ``make views b0-eco`` at
eight threads, 8 min 28 s, exit 0.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, release 1.1 (run release_r6) and this run
   * - ``build/estevan_wce/final.def``
     - ``cbf4c469...a1fe506``
   * - ``build/estevan_wce/final.v``
     - ``8ca4c75a...e531690``
   * - ``build/b0/eco/final.def``
     - ``a90584eb...033e24b``
   * - ``build/b0/eco/final.v``
     - ``9a24d2a9...c9898e0``

All four are byte for byte those of release 1.1. ``runs/release_1_1.sha256``
holds the full hashes, and ``make rebuild-check`` compares a build with them.
``make signoff`` of the 900 MHz part ends with it, so every later rebuild
shows the same. The check failed as it must on a copy of this run's files
with one AND gate of the B0 netlist made an OR (``build/b0/eco/final.v:
FAILED``, exit 1).

The commits after e98df07 changed the ECO planning (a point that reads other
inputs than in the B0 netlist now has its cone copied). Its plan for the
900 MHz B0 was made again on release 1.1's netlists and is the same edit
script, but for the paths in its header line. The release run rebuilds both
parts again and checks them.
