Engine congestion at global route
=================================

The engine's global route (``make grt-engine``, layout of commit a72facd)
ends without overflow, but reports its tightest gcell at 99%::

   [INFO GRT-9011] Tightest area (129.6, 950.4) (158.4, 979.2) um: 99% of what
   detailed routing can fill; 0.0% of the die is above 100%.

Where and why
-------------

The gcell lies in band X, about 40 um east of the west side channel and 260
um above label bank 1. Its cells and the global-route guides that cross it
on 5_1_grt.odb:

* 52 cells with 309 pins: 31 sg13g2_a22oi_1, 5 sg13g2_nand4_1, ten
  nand2/inverter pairs and eight repair inverters
* guides: 174 on Metal1, 244 on Metal2, 279 on Metal3, 184 on Metal4 and 97
  on Metal5
* most nets have six or seven pins, and several belong to the label table

It is a slice of the label table's read multiplexer, whose decoded select
lines each reach one AND-OR gate per bit. Synthesis builds it from small
four- and five-pin gates, and placement packs them tightly because their
nets are short. The percentage is taken against the capacity that global
routing is given, which the layer reductions of the engine flow (0.65 on
Metal2, 0.5 on Metal3) cut to 33% and 48% of the tracks.

Trials
------

Both trials rebuilt the engine from the same netlist at 6 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Tightest gcell
     - First-route overflow
     - Global-route wire
     - Flow setup / hold (final)
     - Sign-off setup / hold
   * - baseline (a72facd)
     - 99%
     - 7,710 tracks on 5,901 edges
     - 2,807,398 um
     - +0.404 / +0.069 ns
     - +0.381 / +0.050 ns
   * - layer reductions also in global placement
     - 99%
     - 7,710 tracks on 5,901 edges
     - 2,807,398 um
     - same as baseline (global route bit for bit equal)
     - not run
   * - one site of padding on a22oi_1, a221oi_1, nand4_1, nor4_1 (67948b7)
     - 96%
     - 8,264 tracks on 6,198 edges
     - 2,833,989 um
     - +0.376 / +0.059 ns
     - +0.109 / +0.045 ns (``--only slack``)

The first trial showed that global placement already judges congestion with
the reduced capacities, so the placer was not misled. The padding relieved
the gcell to 96%, but spread the rest of the logic, raised the first-route
overflow by 7%, and moved the repair of rst_n: the sign-off run's worst
setup path became the recovery check from rst_n to
``u_bist_record.port_b_q2`` through about 40 repair buffers, at +0.109 ns.
That is 0.27 ns below the recorded figure, past the record's 2% of the
period, and leaves less room for an ECO than the 3% it gains in one gcell.

Result
------

The padding was taken out again (commit a7178c3), and the engine keeps the
layout of commit a72facd. The gcell stays at 99% of the reduced capacity,
with no gcell over 100%, and detailed routing ends with no violation. An
ECO that adds cells in this slice of band X must be judged at its own
global route. A relief at the cause would need the label table's read
multiplexer built from wider cells or split across the band, which changes
the frozen RTL or synthesis and was not tried.
