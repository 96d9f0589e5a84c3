Runs audit_1ghz_r1 and checks_1ghz_r1: the other sign-off checks of the 1 GHz layouts
=====================================================================================

Run record_1ghz_r3 signed off the figure checks of the 1 GHz A0 and B0
(``record_r3.rst``). In the same clone, at commit 077bf8a, with the same
layouts and with the specification's locked limits in place for the lock
check, the remaining checks of both configurations ran as partial calls on
2026-12-23, each with its own ``--out``:

- audit_1ghz_r1: ``signoff run signoff/estevan_wce_1ghz.toml --only
  exceptions,clocks,constrained,sdc -j 4`` (13:13 to 14:38 UTC) and the same
  for ``estevan_wce_b0_1ghz`` (13:21 to 14:13), beside other runs;
- checks_1ghz_r1: ``--only lock,design,coverage,mutants,gatesim,equiv,rtl,
  structure,crossings,macros,grid,antenna,drc,lvs,corners,parasitics,
  rebuilt,levels,faults -j 8``, B0 (15:18 to 15:32) and then A0 (15:32 to 15:45).

Together with record_1ghz_r3, every check of each configuration has run on
these layouts and passed, but in three calls rather than one, and without
the release bars; a partial call signs nothing off.

audit_1ghz_r1::

    PASS  exceptions   3 of 3 items passed, 5115 s      (A0; B0 3089 s)
    PASS  constrained  19 of 19 items passed, 5115 s
    PASS  clocks       16 of 16 items passed, 5115 s
    PASS  sdc          21 of 21 items passed, 5117 s
    SIGNOFF PARTIAL estevan_wce_1ghz (not signed off): 4 passed; ...
    SIGNOFF PARTIAL estevan_wce_b0_1ghz (not signed off): 4 passed; ...

checks_1ghz_r1, B0::

    PASS  lock, grid, structure, design, lvs, macros, parasitics, corners,
          coverage, crossings, equiv (421 s), gatesim, rtl, drc, mutants, faults
    N/A   antenna, rebuilt, levels
    SIGNOFF PARTIAL estevan_wce_b0_1ghz (not signed off): 16 passed; not applicable: antenna, rebuilt, levels; not run: bench, size, ...

Its notes: ``rtl`` rests 146 of 49,801 compare points on 20,000 random
cycles, the DRC deck ran on 54 of the die's 266 windows, and the one
surviving mutant is 19 (``u_drain.h_last_be[0]`` inverted), as at 900 MHz.
Sign-off's ``equiv`` now proves the 1 GHz B0 in 421 s, which on the earlier
1 GHz layout left 32 registers undecided after 1 h 56 min.

checks_1ghz_r1, A0::

    PASS  lock, structure, grid, design, crossings, lvs, macros, parasitics,
          equiv (299 s), corners, coverage, gatesim, rtl, drc, mutants, faults
    N/A   antenna, rebuilt, levels
    SIGNOFF PARTIAL estevan_wce_1ghz (not signed off): 16 passed; not applicable: antenna, rebuilt, levels; not run: bench, size, ...

Its notes: ``rtl`` rests 146 of 49,795 compare points on random cycles, and
two mutants survive, 19 and 12 (``u_core_reset.second_stage_n`` stuck at 1,
the early core reset held off). Mutant 12 thus still escapes the testbench
at 1.0 ns with the review case added; ``make reset-seeds GRADE=1ghz``
catches it (``mutants.rst``). It was caught at 900 MHz in run release_r7.

Own checks
----------

In the same clone (15:52 to 15:57 UTC): ``make b0-traces GRADE=1ghz``
(``b0-traces: 0 of 12 runs differ``), ``make routed-equiv GRADE=1ghz``
(EQUIVALENT; its copy with one gate changed NOT-EQUIVALENT, as expected) and
``make b0-eco-equiv GRADE=1ghz`` (both steps EQUIVALENT; the bad copy
NOT-EQUIVALENT). Scan shift, the X check, the floorplan check and B0's ECO
checks ran inside record_1ghz_r3's call.
