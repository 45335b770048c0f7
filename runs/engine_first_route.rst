=====================================
clu_engine: first route to GDS
=====================================

The engine (``OPEN_LABELS`` = 80, 24,123 cells from synthesis) was taken from
its netlist to a merged GDS with the make steps ``floorplan-engine`` to
``final-engine``, 6 threads, and then through two sign-off runs. The
outline is 882.24 x 1,992.06 um, the width at which four engines fill the
top's 3:2 outline with a north strip of 365.1 um. The macros are centred, so
each side channel is 87.7 um wide beside the 2 um keep-out, against the
34.1 um that the cut counts ask for. The views for the top were written from
the routed database with its extracted parasitics, one corner a session.

Global routing
==============

The first global routes overflowed in band X, at x 115 to 290 um and
y 1,000 to 1,200 um. About 550 AND-OR cells of the label table's lookups
(``sg13g2_a22oi_1``, ``sg13g2_nand4_1``) stand there with their one-hot
selects. A lower placement density alone did not cure it (26 edges at 0.60,
3 at 0.50, 15 at 0.45). With density 0.50 and the placer aiming at 80% of
the routing capacity (``-routability_target_rc_metric 0.8``), global routing
ends without overflow::

    Metal2          122166         49345           40.39%             0 /  0 /  0
    Total          1052245        298436           28.36%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (129.6, 950.4) (158.4, 979.2) um: 99% of what
        detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing ended with no violation and no antenna fault, with 38
diodes at the input pins placed before global routing.

Sign-off, first run
===================

The first run failed ``drc`` on the back-to-back macro pair, label bank 1
over record bank low. The two macros abutted at y = 546.10 um, where their
edge metal and n-wells come within 0.06 and 0.01 um of each other::

    back.lyrdb    1037 markers   'M2.b'    all at y 546.07 to 546.13
    wells.lyrdb      4 markers   'NW.b1'   at y 546.095 to 546.105

The pair now stands one row (3.78 um) apart (``MACRO_PAIR_GAP``), and the
floorplan check holds the gap. The run was stopped after the kit's main
rules, four of six extra rule sets and every other check had reported.

The other misses of that run do not come from the layout:

- ``structure``: ``hit_data[24]`` to ``hit_data[28]`` are never read. They
  are the bits that a hit word ignores, so they want an ``[[allow]]``
  entry of what ``unread_input``.
- ``gatesim``: 0 of 22 items, the synthesized netlist failing exactly as
  the routed one. The BIST runs look for the engine's macros by instance
  path (``u_engine1.u_record_bank_low``), while the netlist model names them
  ``u_engine1.u_u_record_bank_low.u_macro``, so no stuck cell reaches an
  engine macro (``failing run read 00001, expected 00101``). The random
  start (seed 2) judged the outputs at the first clock edge under reset,
  before the registers had taken it.

Results
=======

Slow corner for setup, fast for hold; placed to global-route figures use
estimated wires, the final ones the flow's extraction. ``wns_ns`` in
``runs.csv`` is the worst setup slack, positive where timing is met.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - macro pair gap
     - 0 (abutted)
     - 3.78 um
   * - placer routability target
     - 0.85
     - 0.8
   * - worst setup slack, placed
     - 0.327 ns
     - 0.043 ns
   * - worst setup slack, after the tree
     - 0.633 ns
     - 0.400 ns
   * - worst setup slack, global route
     - 0.665 ns
     - 0.453 ns
   * - worst setup slack, routed
     - 0.720 ns
     - 0.404 ns
   * - worst hold slack, routed
     - 0.073 ns
     - 0.069 ns
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells (no fill), area
     - 29,955, 525,989 um2
     - 29,637, 526,247 um2
   * - utilization
     - 51.84%
     - 51.85%
   * - sign-off drc
     - 1,041 markers
     - pass (3 of 3 items)
   * - sign-off setup, hold slack
     - not reported (run stopped)
     - 0.381 ns, 0.050 ns
   * - sign-off utilisation
     - not reported
     - 51.85%

Sign-off, second run
====================

The second run read the layout with the pair apart (``make signoff-engine``,
8 jobs, started 06:27)::

    FAIL  structure    5 of 6 items passed, 37 s
    PASS  routing      6 of 6 items passed, 385 s
    PASS  slack        84 of 84 items passed, 527 s
    PASS  lvs          10 of 10 items passed, 676 s
    PASS  clocks       20 of 20 items passed, 864 s
    FAIL  gatesim      0 of 22 items passed, 905 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  drc          3 of 3 items passed, 3861 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for clu_engine: run once with
            --record, and commit it
    SIGNOFF FAIL clu_engine (not signed off): 26 passed; failed: gatesim,
        structure, record; not applicable: frozen, rebuilt, levels, goals, faults

Every other check passed: lock, design, size, antenna, equiv, placement,
crossings, grid, parasitics, electrical, corners, bench, coverage, macros,
rtl, exceptions, constrained, sdc, power and mutants. The worst setup slack
is 0.381 ns in the func, capture and bist modes at the slow corner, from
``u_accumulator.a2_a_source[0]`` through the record pick and the three-way
record sum into ``u_accumulator.a3_full[10]``. The worst hold slack is
0.050 ns at the fast corner, from ``hit_data[29]`` into the input FIFO. The
static drop on VDD is 0.08% (0.95 mV), and the workload draws 35.2 mW.

``structure`` failed as in the first run, as the sign-off configuration had
no entry for the reserved bits yet. ``record`` has no baseline row for the
engine. The kit's main and extra rule sets found nothing. The ``gatesim``
items fail on the synthesized netlist as they do on the routed one::

    fail synth/test=workload: fails from seed2: ... ERROR at 3.571 ns (cycle 1):
        output of an event not expected now: trailer event 86 flags 1011 drops 28129
    fail synth/test=reset_tap: fails from seed1, seed2, seed3, ones: ...
        failing run read 00001, expected 00101
    fail synth/test=tap: fails from seed1, seed2, seed3, ones: ...
        run with stuck cells for code bit 0 read 40001, expected 55555

Not checked
===========

The kit's antenna deck in its stricter form was not run on the engine's
GDS, and no flat timing of the engine inside the top was run. The views'
slow and fast corners share the flow's nominal extraction, while sign-off
scales it by 1.12 and 0.88.
