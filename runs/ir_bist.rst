========================================
Static drop with the BIST run's currents
========================================

The drop limit applies at 1.25 times the heavier of full-occupancy traffic and
all-macro BIST. Until now ``make check-ir`` took the sign-off run's workload
drop map and scaled it by the ratio of BIST to workload power. That keeps the
workload's current distribution, which BIST does not have: the data path is
held in reset while all 18 macros draw at their own supply pins. It also took
both ports of every macro as accessed in every cycle at the largest energy
the Liberty gives.

The check now analyses each level's grid with the BIST run's own currents
(``make check-ir-bist``). The layouts are the final ones of one build, the
engine of commit a72facd and the top of commit 0cd0569, passed to make through
``CHECK_ENGINE_RESULTS``, ``CHECK_TOP_RESULTS``, ``ENGINE_REPORT`` and
``TOP_REPORT``.

Method
======

Macro currents follow the BIST generator (``mbist_pair``). March C- runs
first entirely through port A, then entirely through port B, with 10
operations an address (5 reads and 5 writes), so the marching port accesses
every cycle, half reads and half writes, while the other port sees the same
write and read enables with its MEN low. From the typical SRAM Liberty at the
BIST clock pins:

.. list-table::
   :header-rows: 1

   * - Condition
     - Energy at the clock edge
   * - MEN, read
     - 26.006 pJ
   * - MEN, write
     - 33.450 pJ
   * - MEN low, read enable
     - 0.302 pJ
   * - MEN low, write enable
     - 0.504 pJ

That gives 30.131 pJ a cycle and 4.218 mW a macro at 140 MHz, leakage
included. The old check took 2 x 37.728 pJ (10.56 mW a macro), 2.5 times as
much. Address, data and mask pin energies are left out (under 0.1% of the
macro's figure).

Logic currents come from the netlist BIST bench on the final netlists, which
now dumps the design from the hold of the lanes after the MBIST_RUN request
until their release (36.71 us, 5,140 clk cycles). Only the top's own nets and
engine 0 are dumped, and engine 0's activity stands for all four, since the
engines run the same sequence from the same start. Power is computed at the
typical corner (typical cell and SRAM Liberty, the final SPEF), as the
sign-off's power check does. The clock reaches 140.0 MHz in the analysis.

Each engine's grid is fed over its TopMetal1 supply pins, as in sign-off.
The top is fed at the five TopMetal2 points a rail of the ``[power]`` table
of its sign-off configuration (10 um squares). In the top each engine draws
its own BIST figure from the engine analysis. Both levels are read from
their final DEF, which is what sign-off judges.

Results
=======

From ``make check-ir-bist`` on that build::

    BIST power 35.54 mW: logic 18.67 mW from the dump, macros and blocks 16.87 mW
    VDD: 0.87 mV, 0.072% at the BIST load, 0.090% at 1.25 times it, worst at FILLER_446_534 (256.8, 1689.7)
    VSS: 0.92 mV, 0.077% at the BIST load, 0.096% at 1.25 times it, worst at clkbuf_leaf_22_clk (270.5, 1686.3)
    PASS ir bist clu_engine: 0.099% at 1.25 times the workload load, share 0.75% (0.6% at the load itself)
    BIST power 166.26 mW: logic 15.67 mW from the dump, macros and blocks 150.60 mW
    VDD: 9.72 mV, 0.810% at the BIST load, 1.013% at 1.25 times it, worst at clkbuf_13_7__f_clk (2066.2, 61.0)
    VSS: 9.17 mV, 0.764% at the BIST load, 0.956% at 1.25 times it, worst at clkbuf_13_7__f_clk (2066.2, 63.9)
    PASS ir bist clu_top: 1.013% at 1.25 times the BIST load, share 1.25% (1% at the load itself)
    == check-ir-bist PASS

Drop scaling is linear in current on a resistive grid, so the 1.25 times
figures are the analysed ones times 1.25.

.. list-table:: Worst drop in % of 1.2 V
   :header-rows: 1

   * - Level, rail
     - BIST, 1.0 x
     - BIST, 1.25 x
     - Workload (sign-off), 1.25 x
     - Scaled check, 1.25 x
     - Share, 1.25 x
   * - engine, VDD
     - 0.072
     - 0.090
     - 0.099
     - 0.210
     - 0.75
   * - engine, VSS
     - 0.077
     - 0.096
     - 0.099
     - 0.210
     - 0.75
   * - top, VDD
     - 0.810
     - 1.013
     - 0.441
     - 0.904
     - 1.25
   * - top, VSS
     - 0.764
     - 0.956
     - 0.441
     - 0.904
     - 1.25

The verdict of each level is the heavier of its BIST and workload figures:
the workload in the engine (0.099%) and BIST in the top (1.013%). Both pass.

In the engine, BIST draws about what the workload does (35.5 mW against
35.3 mW) and the logic's share falls from 32.2 to 18.7 mW. The macros'
Metal5 straps carry their current to the TopMetal1 pins without a visible
step, and the worst points lie at the west side of band X (clock leaf buffers
near x = 260 um, y = 1690 um).

In the top, the engines dominate. With every engine at 0 W the top's own logic
and the two queue macros give 3.65 mV (VDD) at the east end of the north
strip; with only the engines drawing, the drop is 9.68 mV in the south strip,
between engines 1 and 2 (x = 2066 um, y = 61 um), almost all of the 9.72 mV.
The south strip hangs on the channel straps, as the third pass found.

Weaknesses and what was not analysed
====================================

* The top's figure rests on how the layout tool's solver joins a hardened
  block's current to the parent grid. On the same top with a default activity
  (no dump), the solver of OpenROAD itself gave the same worst drop (0.95%
  against 0.96%), but half the south strip's drop (5.0 mV against 10.4 mV).
  The check keeps the layout tool's larger figure. The top's BIST drop at
  1.0 x (0.81%) is also higher than the sign-off's workload figure (0.353%)
  although the two loads are within 2% of each other, so much of the
  difference is this modelling and not BIST. Which solver is right at the
  south strip is open.
* The engine's abstract carries its Metal1 rail ends as supply pin shapes,
  which no top wire reaches. Left in, the solver hung each engine's whole
  current on one of them and reported 9.3% in the top. The check drops those
  shapes from a copy of the abstract.
* Read from the final database file rather than the DEF, the engine showed a
  local 2.65 mV drop (0.22%) at ``clkbuf_5_1_0_clk`` (622.8, 707.4), against
  0.59 mV there from the DEF, with the same total power. The two final files
  may differ in the grid near that point. This was not traced.
* The SRAM figures rest on the kit's Liberty, which gives one scalar energy a
  condition (no slew or load table) at each corner. The typical corner is
  used, so these figures are estimates. At the slow corner the access
  energies are about 16% lower and at the fast corner 23% to 31% higher.
* The macros draw at their march rate throughout; the enter and drain
  cycles (21 of 5,141) are not subtracted.
* Engines 1 to 3 take engine 0's activity. Their clock trees see the same
  enables, but this was not simulated.
* Only static drop was analysed. Dynamic drop at the BIST_EN edges and the
  first cycles of the march, and current density, were not.
