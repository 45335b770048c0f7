=============================================
Revision B: metal change with spare cells
=============================================

Revision B changes the reset value of every engine's ``CHARGE_MIN`` from 0
to 1 and the IDCODE version from 1 to 2 (Speedwell-CLU Revision B, section
What differs, in release 1.2). It was made in metal alone on the signed-off
databases of revision A, as a change to a frozen layout is made. This record gives the change, its
checks and the figures of the trial build. The release runs are in the run
record "Release 1.2 runs".

The trial ran in a work tree whose revision A databases were those of the
release 1.1 build of commit 73996d9, which the frozen design rebuilds byte
for byte. Every revision B step ran from the targets of ``eco/eco.mk`` at
commits 46fd785 to 8cb8f0c.

The change
==========

The kit's reset flops have a clear alone, and a flop with a set input would
change the base layers. Both registers of ``CHARGE_MIN`` bit 0 therefore keep
their cells and hold the complement of the bit, so their clear reads as 1.
``make revb-engine`` runs ``flow/clu_engine/eco_charge_min.tcl`` on the
engine's ``6_final.odb``. It finds both registers by their RTL names, checks
that both clear alone, that the active register loads the staged one and
that the staged value reaches nothing outside its own input logic, and takes
the nearest free spare inverters::

    staged value: u_decode.charge_min_staged\[0\] into u_decode._086_/A2
    staged input: u_decode._043_ into u_decode.charge_min_staged\[0\]$_DFFE_PP0P_/D
    active value: _01513_ into _09575_/A2
    free spare inverters: 140
    spare spare_045_inv0: u_decode._043_ into u_decode.charge_min_staged\[0\]$_DFFE_PP0P_/D
    spare spare_045_inv1: u_decode.charge_min_staged\[0\] into u_decode._086_/A2
    spare spare_051_inv0: _01513_ into _09575_/A2
    nets rerouted: 8 (spare_045_low0, u_decode._043_, eco_charge_min_staged_d, u_decode.charge_min_staged\[0\], eco_charge_min_staged_q, spare_051_low0, _01513_, eco_charge_min_active_q)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    cells unchanged: 228578

The script took 2.4 s with 4 threads, and two runs gave the same database
byte for byte. The top's change is the tie-cell swap of the trial metal
change (``flow/clu_top/eco_version.tcl``), now on the top that takes
revision B's engines::

    version bit 0 (IDCODE 28): 1 -> 0
    version bit 1 (IDCODE 29): 0 -> 1
    nets rerouted: 4 (u_tap._172_, u_tap.u_version_0._1_, u_tap.u_version_1._1_, u_tap._176_)
    cells unchanged: 102931

Spare cells used
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Spare
     - x, um
     - y, um
     - Nets
   * - ``spare_045_inv0``
     - 206.88
     - 1383.48
     - ``u_decode._043_`` in, ``eco_charge_min_staged_d`` out
   * - ``spare_045_inv1``
     - 208.32
     - 1383.48
     - ``u_decode.charge_min_staged[0]`` in, ``eco_charge_min_staged_q`` out
   * - ``spare_051_inv0``
     - 206.88
     - 1512.00
     - ``_01513_`` in, ``eco_charge_min_active_q`` out

Group 045 has two inverters only, so the third came from group 051, about
90 um from the active register's pins. The engine keeps 137 free spare
inverters in 70 groups, and the top's 100 groups are untouched.

Wires and layers
----------------

Wire of the changed nets by layer, from the final DEFs (``scripts/net_wires.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - wire before, um
     - wire after, um
     - added
     - vias added
   * - ``clu_engine``, 8 nets
     - 140.22
     - 513.84
     - +373.62
     - +15
   * - ``clu_top``, 2 loaded nets
     - 3.60
     - 20.91
     - +17.31
     - +4

The engine's change reaches Metal1 to Metal4 and Via1 to Via3, the top's
Metal1 to Metal3 and Via1 and Via2. The metal-alone check
(``make revb-metal-change``) found no difference on any other layer of
either GDS, the top's with the four engines in it, and no component or pin
that moved::

    components: 228578 in the base, 228578 changed, 0 differ
    pins: 123 in the base, 123 changed, 0 differ
    metal change: PASS
    components: 102931 in the base, 102931 changed, 0 differ
    pins: 245 in the base, 245 changed, 0 differ
    metal change: PASS

What was tried first
====================

The first form inverted the lane word's bit 0 at the data pin of the staged
register's write gate and used two spares. It rerouted that net, which feeds
five loads and ran on Metal5, so the change reached Metal1 to Metal5 and
Via1 to Via4. Sign-off's ``frozen`` check showed the Via4 removed from
``_04833_``. The present form leaves that net alone.

Holding the detailed router to Metal3 as well (``set_routing_layers`` kept
at Metal2 to Metal3) rerouted every net with wire above Metal3::

    [WARNING DRT-9675] 7720 nets have wire above the top routing layer and are routed anew.
    [INFO DRT-0199]   Number of violations = 39896.

So only the global route of the changed nets keeps to Metal2 and Metal3,
and the detailed router took Metal4 on four of them, where Metal2 is full
beside the decode logic.

Sign-off
========

``clu_engine_revb`` and ``clu_top_revb`` include the locked limits of their
level. Their ``[frozen]`` tables start from revision A's final DEF, keep
ports, netlist, clock tree, placement, base layers, pins, pin order and
outline, and hold every layer above the change (Via4 to TopMetal1 in the
engine, Via3 to TopMetal2 in the top). The netlist item excepts the three
spares, the staged register and the two gates whose pins moved in the
engine, and the two IDCODE capture gates in the top. The goals hold
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 and ``nets_rerouted`` at the plan's 8 and 4; sign-off counted 8 and 4.

The first runs failed the bench, coverage, mutants and gate simulation on
the IDCODE read of ``test=tap`` and ``test=reset_tap``, whose bench still
expected version 1 (review finding B1); the patch now carries the bench's
revision B value. With it::

    signoff run signoff/clu_engine_revb.toml --release
    PASS  frozen       13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        84 of 84 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS clu_engine_revb: 31 passed; not applicable: rebuilt, levels, faults

The ``rtl`` check proved both changed netlists equal to revision B's RTL,
the two complemented registers included. The top's first recorded run
took its power without the engines (29.11 mW), since the engine's run had
left the decks out and no run had judged the engine's GDS; after a whole
engine run the top records 170.78 mW, as revision A.

Slack
=====

.. list-table:: Worst slack of each level (sign-off, ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - setup A
     - setup B
     - hold A
     - hold B
   * - ``clu_engine``
     - +0.158
     - +0.158
     - +0.064
     - +0.064
   * - ``clu_top``
     - +0.183
     - +0.183
     - +0.073
     - +0.073

The paths through the pins that the change moved, on each revision's
hand-off views in ``func`` (``make revb-paths``). In revision A these pins
read the registers directly:

.. list-table:: Worst slack through the changed pins (ns)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Pin
     - setup slow A
     - setup slow B
     - hold slow A
     - hold slow B
     - hold fast A
     - hold fast B
   * - staged register D
     - 1.228
     - 1.129
     - 0.706
     - 0.891
     - 0.258
     - 0.321
   * - ``u_decode._086_/A2`` (hold gate)
     - 5.971
     - 5.759
     - 0.706
     - 0.891
     - 0.258
     - 0.321
   * - ``_09575_/A2`` (comparison)
     - 3.236
     - 3.002
     - 1.254
     - 1.463
     - 0.450
     - 0.519

Setup lost 0.10 to 0.23 ns on these paths, and hold gained 0.06 to 0.21 ns,
as added delay must. None comes near the worst paths of either level, so no
spare buffer was needed.

Own checks
==========

``make revb-checks`` ran every own check of revision A on revision B's
layouts, sign-off runs and patched copy, and all passed: flat timing and
skew, the timing views against flat timing, hold buffers, floorplan, IR drop
at the workload and with the BIST currents, the four-state reset run, the
BIST runs on the final netlists (clean and 18 stuck cells), the scan shift
simulation, the metal-alone check and the IDCODE read through the TAP of
the final netlists (2C1D0001). The antenna decks ran on the top's revision B
GDS with the engines in it: the stricter form found 0 markers in 31 rules
(984 s), the kit's own form 0 (1,123 s), and the copy with a planted gate 7
markers, all inside the planted box (1,004 s).

What failed or went unchecked
=============================

* No test pattern was generated for revision B, and revision A's patterns
  do not hold on it (review finding B4). No ATPG tool was run.
* No antenna violation arose, so the script's repair by metal jumpers has
  not run on a real violation.
* The engine's change reaches Metal4, one layer more than its global route.
