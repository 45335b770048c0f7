======================
Supply pins in the LEF
======================

Both levels' abstracts carry their supply pins (``VDD`` with ``USE POWER``,
``VSS`` with ``USE GROUND``) on the layer that the level above joins: the
engine's TopMetal1 straps, which the top's TopMetal2 straps meet through
TopVia2, and the top's TopMetal2 straps, which the chip's mesh joins at the
feed points. The engine's pins also hold the Metal1 rail ends that the
abstract writer finds on its east and west edges. In release 1.0 each
abstract obstructed every layer over its whole outline, and the windows that
``scripts/engine_pin_windows.py`` cut were for signal pins only, so every
supply shape lay under an obstruction of its own layer. A chip router that
honours same-layer obstructions over a pin can then refuse the supply
connection.

Fix
===

The window script now also clears every supply shape. A strap that spans
more than half of the block gets a window along its whole length out to both
edges, and a short shape (the engine's Metal1 rail ends) a window to its
nearest edge, as a signal pin does. Every window is 0.3 um wider than its
shape on each side. ``scripts/check_pin_access.py`` now also fails when a
supply shape lies under an obstruction of its layer, when a level has no
``USE POWER`` or no ``USE GROUND`` pin, or when a supply pin has no shape on
the level's supply layer (``--supply-layer``: TopMetal1 for the engine,
TopMetal2 for the top). ``make handoff-selftest`` holds it to
``tests/cases/handoff/supply_covered.lef``, whose ``VSS`` strap lies under a
TopMetal1 obstruction::

    checks-selftest: supply pin access fails as it must: FAIL  VSS on TopMetal1: 1 of 1 shapes under obstructions, first 25.000 0.000 27.200 40.000 under 7.500 0.000 40.000 40.000

The check on the 1.0 LEF
========================

The build of commit 056cde3 (``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``, SIGNOFF PASS at both levels) writes LEFs that are
byte for byte the release 1.0 hand-off's (the engine's windowed copy
``build/clu_top/engine/clu_engine.lef``, and the top's from ``make
abstract-top`` and the 1.0 window script). The extended check fails on both::

    FAIL  VDD on Metal1: 528 of 528 shapes under obstructions, first 882.080 1991.840 882.240 1992.280 under 0.000 -0.630 882.240 1992.690
    FAIL  VDD on TopMetal1: 11 of 11 shapes under obstructions, first 806.300 -0.220 808.500 1992.690 under 0.000 -0.630 882.240 1992.690
    FAIL  VSS on Metal1: 528 of 528 shapes under obstructions, first 882.080 1988.060 882.240 1988.500 under 0.000 -0.630 882.240 1992.690
    FAIL  VSS on TopMetal1: 12 of 12 shapes under obstructions, first 844.100 -0.630 846.300 1992.280 under 0.000 -0.630 882.240 1992.690
    FAIL pin access clu_engine: 0 of 121 signal pins blocked, 4 supply faults

    FAIL  VDD on TopMetal2: 60 of 60 shapes under obstructions, first 20.160 2396.340 3639.840 2406.340 under 0.000 0.000 3660.480 2440.320
    FAIL  VSS on TopMetal2: 61 of 61 shapes under obstructions, first 20.160 2416.340 3639.840 2426.340 under 0.000 0.000 3660.480 2440.320
    FAIL pin access clu_top: 0 of 243 signal pins blocked, 2 supply faults

The same abstracts through the new window script pass::

    engine_pin_windows: 121 signal and 1079 supply pin windows on Metal1, Metal2, Metal4, TopMetal1
    PASS pin access clu_engine: 121 signal pins reach the edge, 2 supply pins (1079 shapes) are clear (obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1)
    engine_pin_windows: 243 signal and 121 supply pin windows on Metal4, TopMetal2
    PASS pin access clu_top: 243 signal pins reach the edge, 2 supply pins (121 shapes) are clear (obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2)

The top against the new engine LEF
==================================

The top is laid out and signed off against the windowed engine LEF, so the
new one was put through the top's layout. In a clone of commit cd82f9d, with
the engine's views and the top's synthesized netlist of the 056cde3 build,
``make place-top cts-top grt-top route-top finish-top TOOL_THREADS=2`` took
1 min 26 s. Its final DEF and netlist are byte for byte those of the 056cde3
build, and ``strmcmp`` finds the two final GDS equal (only the stream
header's date differs). The sign-off checks that read the engine LEF, run on
that layout with the new LEF::

    signoff run signoff/clu_top.toml --only macros,grid,routing,lvs --out build/signoff/clu_top_supply -j 1

All four pass, on the layout that the new LEF gave, in 5 min 53 s::

    PASS  grid         7 of 7 items passed, 33 s
    PASS  macros       11 of 11 items passed, 54 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  lvs          11 of 11 items passed, 352 s
            note: black boxes, not checked inside: clu_engine (passed in build/signoff/clu_engine/report.json)
    SIGNOFF PARTIAL clu_top (not signed off): 4 passed

The engine's run named there is the whole engine sign-off of the 056cde3
build (SIGNOFF PASS), on the same engine GDS.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.0 LEF
     - new LEF
   * - engine supply shapes under an obstruction
     - 1,079 of 1,079
     - 0
   * - top supply shapes under an obstruction
     - 121 of 121
     - 0
   * - engine signal pins blocked
     - 0 of 121
     - 0 of 121
   * - top signal pins blocked
     - 0 of 243
     - 0 of 243
   * - top layout (DEF, netlist, GDS)
     - 056cde3 build
     - equal

Not checked
===========

No chip router has read either LEF. The check reads obstructions and pin
shapes as rectangles and judges overlap alone, not the spacing that a router
keeps from an obstruction beside a window.
