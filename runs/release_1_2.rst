=================
Release 1.2 runs
=================

Release 1.2 is commit a872f5f. It adds revision B, made in metal alone on
revision A's signed-off databases (run record "Revision B: metal change with
spare cells"). Two clean clones of a872f5f, each with an empty build folder
and an empty HOME, ran side by side from 19:04::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    4,561 s, then make handoff
    make signoff NUM_CORES=6                            9,302 s (plain form, the kit's extra DRC rules)

``make signoff`` now rebuilds revision A of both levels and signs it off as
before, then makes the patched copy, synthesizes revision B's RTL, makes the
engine's change, signs it off, writes its views, makes the top's change,
signs it off, writes its views, and runs every own check on revision B, the
antenna decks on revision B's top included. A third clone ran ``.ci/run``
at the same time, niced, and passed in 1,107 s.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``--release``
     - plain (the kit's extra DRC rules)
   * - sign-off ``clu_engine``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, extra-rule DRC 1,939 s
   * - sign-off ``clu_top``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks, extra-rule DRC 1,601 s
   * - sign-off ``clu_engine_revb``
     - SIGNOFF PASS, 31 checks, ``frozen`` and ``goals`` judged
     - SIGNOFF PASS, 31 checks, extra-rule DRC 2,185 s
   * - sign-off ``clu_top_revb``
     - SIGNOFF PASS, 32 checks, ``frozen``, ``goals`` and ``levels`` judged
     - SIGNOFF PASS, 32 checks, extra-rule DRC 1,505 s
   * - own checks of revision A (10)
     - all PASS
     - all PASS
   * - own checks of revision B (10, metal alone, IDCODE read, antenna decks)
     - all PASS
     - all PASS, antenna decks 979 s, 1,028 s and 961 s

The last lines of the plain run's sign-off reports::

    PASS  frozen       13 of 13 items passed, 175 s
    PASS  drc          3 of 3 items passed, 2185 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clu_engine_revb: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       17 of 17 items passed, 141 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clu_top_revb: 32 passed; not applicable: rebuilt, faults
    revb-checks: every check passed on revision B

Both runs ended with exit 0. ``record`` was judged in every run (16 of 16 at the engines, 17 of 17 at
the tops).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - engine setup / hold (sign-off)
     - +0.158 / +0.064 ns
     - +0.158 / +0.064 ns
   * - top setup / hold (sign-off)
     - +0.183 / +0.073 ns
     - +0.183 / +0.073 ns
   * - flat timing across the levels
     - +0.050 ns
     - +0.050 ns
   * - skew, slow / fast
     - 0.329 / 0.142 ns
     - 0.329 / 0.142 ns
   * - top power at the workload
     - 170.78 mW
     - 170.78 mW
   * - engine wire
     - 2,209,500 um
     - 2,209,800 um
   * - ``frozen``: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 at both levels
   * - ``frozen``: nets rerouted (goal)
     - 
     - engine 8 (at most 8), top 4 (at most 4)
   * - antenna decks on the top's GDS
     - 
     - 0 markers stricter form (1,172 s), 0 kit form (1,285 s), planted
       copy 7, all in its box (1,159 s)

Revision A against release 1.1
==============================

The final DEFs and netlists of both levels of revision A are byte for byte
those of the release 1.1 run of 73996d9 (``cmp``). The GDS files differ in
their bytes, but ``strmcmp`` found no difference in the layout of either
level, so only the time stamps that a GDS file records differ.

Revision B's final DEFs are byte for byte those of the trial build of the
run record "Revision B: metal change with spare cells".

Hand-off
========

``make handoff`` on the release clone passed in 3 min 46 s. It wrote and
checked every view of both levels of both revisions (76 lines PASS), the
hand-off timing sessions gave each revision's sign-off figures in every mode
at the slow and fast corners, the strobe check passed on both protocols, and
``build/handoff/revb/eco`` holds the change records. The spare table of
revision B lists ``spare_045_inv0``, ``spare_045_inv1`` and
``spare_051_inv0`` as in use and every other spare cell as free.

Self-tests and paths
====================

``make checks-selftest`` on the release clone passed in 7 min 45 s. Each of
41 bad inputs failed as it must; the eight new ones are the metal-alone
check's six and the IDCODE read's two, run against revision B's top.
``make revb-paths`` gave the slack through the changed pins of the run
record "Revision B: metal change with spare cells" to the last digit.

What failed or went unchecked
=============================

* No ATPG tool read either revision's scan protocol, and no pattern was
  generated. Revision A's patterns are not valid on revision B.
* The fill and density minima remain open as in release 1.1.
* Release 1.0 (35fb197) and 1.1 (73996d9) were not signed off again. On
  clean clones of each, ``make ci`` passed (284 s and 315 s), so both still
  build from their commits as far as CI reaches.
