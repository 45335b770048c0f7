=================
Release 1.3 runs
=================

Release 1.3 is commit 086bb07. It holds revision C: revision B's function
folded back into the RTL (run record "Bench: revision C") and density
designed into both levels (run record "Revision C: density by design").
Two clean clones of 086bb07, each with an empty build folder and an empty
HOME, ran side by side from 03:23 on 15 cores::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:22:26 (4,946 s), then make handoff
    make signoff NUM_CORES=6                            1:32:52 (5,572 s) (plain form, the kit's extra DRC rules)

``make signoff`` builds revision C of both levels from the RTL to the filled
GDS, signs off the engine, the engine as the top merges it and the top, each
as a whole run, writes each level's timing views from its sign-off run, and
runs every own check with the antenna decks on the top's filled GDS. While
both runs had their engine and engine-in-top sign-off going (8 + 4 and
6 + 4 threads), more threads ran than the machine has cores. A third clone ran ``.ci/run`` after the release form had ended,
beside the plain form, and passed in 309 s. Once both had ended, a fourth
clean clone of 086bb07 ran the plain form alone, from 05:14::

    make signoff NUM_CORES=8                            1:25:02 (5,102 s) (plain form, alone on the machine)

It gave the same verdicts, final DEFs and report figures as the two runs
above, with extra-rule DRC times of 1,201 s (engine), 1,637 s (engine in
the top) and 1,630 s (top).

Since commit 521979d, whose release-form run is in the run record
"Revision C: density by design", three things changed that the build reads:
the metal fill keeps 2 um from the clock nets (``flow/fill/``,
``scripts/fill_keepout.tcl``), the hand-off timing check takes a difference
of one in the sixth digit as equal, and the engine views' hold guard went
from 0.02 to 0.03 ns. Both levels' final DEFs and netlists are byte for byte
those of the run of 521979d (``cmp``): the top's layout did not change with
the wider guard, and only the fill and the views differ.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``--release``
     - plain (the kit's extra DRC rules)
   * - sign-off ``clu_engine`` (filled GDS, density judged)
     - SIGNOFF PASS, 30 checks, DRC 785 s
     - SIGNOFF PASS, 30 checks, DRC with the extra rules 1,590 s
   * - sign-off ``clu_engine_in_top`` (the engine's GDS as the top merges it)
     - SIGNOFF PASS, 30 checks, DRC 1,388 s
     - SIGNOFF PASS, 30 checks, DRC with the extra rules 1,784 s
   * - sign-off ``clu_top`` (filled GDS, density judged)
     - SIGNOFF PASS, 31 checks, DRC 1,660 s
     - SIGNOFF PASS, 31 checks, DRC with the extra rules 1,700 s
   * - own checks (11) and antenna decks
     - all PASS
     - all PASS

``goals``, ``levels`` (at the top) and ``record`` were judged in every run:
``record`` 16 of 16 at the engine, 17 of 17 at the top. The engine-in-top
configuration judges no density, since its copy leaves out the engine's
TopMetal2 fill, which the top lays itself. The last lines of the plain
run::

    PASS  drc          3 of 3 items passed, 1700 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults
    == check-flat-timing PASS
    == check-clock-skew PASS
    == check-views PASS
    == check-hold-buffers PASS
    == check-floorplan PASS
    == check-ir PASS
    == check-ir-bist PASS
    == check-xstate PASS
    == check-bist PASS
    == check-scan-shift PASS
    == check-fill-timing PASS
    == check-antenna-strict PASS

Both runs ended with exit 0, and gave the same figures in every line below.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Release run of 086bb07
   * - engine setup / hold (sign-off)
     - +0.317 / +0.065 ns
   * - top setup / hold (sign-off)
     - +0.202 / +0.076 ns
   * - flat timing across the levels, without fill
     - setup +0.074 ns, hold +0.072 ns (fast), +0.189 ns (slow)
   * - flat timing with fill (late paths with it, early without)
     - setup +0.071 ns, hold +0.068 ns (fast), +0.164 ns (slow)
   * - skew, slow / fast
     - 0.370 / 0.194 ns over 21,242 registers
   * - timing views against flat timing
     - every engine port at least 0.009 ns harsher (``rec_ready`` hold,
       slow), every top port at least 0.016 ns (``tap_tdi`` setup, slow)
   * - hold buffers
     - engine 0.50%, top 1.51% of the cell area
   * - power at the workload
     - engine 35.39 mW, top 170.29 mW
   * - static IR drop at the workload (sign-off)
     - engine 0.160% (VDD, at a clock buffer 20 um from the east edge;
       VSS 0.059%), top 0.367%
   * - static IR drop with the BIST currents (own check)
     - engine 0.071% (VSS), top 0.846% (VDD), at the BIST load
   * - engine utilization (decaps and fillers not counted)
     - 52.54%
   * - cells
     - engine 24,114 at synthesis, 30,914 placed; top 13,522 and 18,781
   * - BIST on the final netlists
     - clean run 00001 with the IDCODE read of 0x3C1D0001, each of the 18
       stuck cells sets its own status bit
   * - scan chains
     - engine 4 of 1,131 to 1,132, top 16 of 1,303 to 1,304; every chain
       shifted 256 or 257 bits with none wrong
   * - antenna decks on the top's filled GDS
     - stricter form 0 markers, the kit's form 0, planted copy 7, all in
       its box

.. list-table:: Density in % of the die, sign-off DRC of both runs (``drc/density.log``)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Limit
     - ``clu_engine``
     - ``clu_top``
   * - Activ
     - 35 to 55
     - 40.76
     - 40.07
   * - GatPoly
     - 15 or more
     - 25.90
     - 26.41
   * - Metal1
     - 35 to 60
     - 43.40
     - 43.73
   * - Metal2
     - 35 to 60
     - 44.74
     - 45.71
   * - Metal3
     - 35 to 60
     - 43.37
     - 46.08
   * - Metal4
     - 35 to 60
     - 41.76
     - 44.92
   * - Metal5
     - 35 to 60
     - 39.35
     - 43.42
   * - TopMetal1
     - 25 to 70
     - 32.38
     - 31.28
   * - TopMetal2
     - 25 to 70
     - 46.43
     - 49.24

Every density rule of the kit's deck passed at both levels, the window
rules included, and the extra rules (fill width and space among them) found
no marker in the plain run.

The engine's workload drop on VDD, 0.160% (1.92 mV), is about twice
revision A's, and its VSS drop is 0.059%. The worst point is a leaf clock
buffer at x = 862 um, 20 um from the east edge. The engine's last VDD strap
on TopMetal1 stands at x = 807.4 um and its last VSS strap at 845.2 um
(final DEF), so the strip along the east edge draws its VDD current
through the lower layers from 55 um or more away. The drop is within the engine's share of
0.6%, and the grid was left as it is.

Hand-off
========

``make handoff`` on the release clone passed in 83 s. It wrote both levels'
views with the filled GDS (the engine's from ``clu_engine_filled.gds``, the
top's from ``clu_top_filled.gds``), each held to the sign-off run that read
it, and the hand-off timing sessions gave each level's sign-off figures in
every mode at the slow and fast corners. The strobe check passed (204
outputs and corners, margin 0.2 ns).

The layout pictures in ``doc/``, made again from this build's final DEFs
(``make picture-engine picture-top``), are byte for byte those committed
from the run of 521979d.

Self-tests
==========

``make checks-selftest`` on the release clone passed in 440 s: each of 50
bad inputs failed as it must, among them the views case, which now counts
the two faults that it plants and no third, and the metal-change checks on
a trial swap of the release build's top to version 4.

What failed or went unchecked
=============================

* No ATPG tool read the scan protocol, and no pattern was generated.
* The BIST drop and the BIST supply current rest on the SRAM's typical
  energies and are estimates.
* The engine's tightest gcell after global routing is at 97% of what
  detailed routing can fill, with no overflow (run record "Engine
  congestion at global route"); the run routed it with no violation.
* Releases 1.0 to 1.2 were not signed off again in this release. ``make
  ci`` passed on a clean clone of a872f5f (release 1.2) in 565 s during
  the work on this release.
