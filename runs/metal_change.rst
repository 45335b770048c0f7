=============================================
Trial metal change: IDCODE version 1 to 2
=============================================

Release 1.1 claims that the IDCODE version (bits 31 to 28) can change in
metal alone, since each bit's net is driven by one of two tie cells that
stand side by side (Speedwell-CLU Specification, section
Metal-programmable version). The claim was tried on the signed-off top of
release 1.1 (the build of commit 36c945f) by changing the version from 1 to
2, so that bit 28 goes from 1 to 0 and bit 29 from 0 to 1 and both
directions are exercised. The new IDCODE is 0x2C1D0001.

The change
==========

``make eco-version`` (``ECO_VERSION``, default 2) reads the base's
``6_final.odb``, and for each bit whose value changes it moves the loaded
net from one tie cell's output to its twin's, and the one-pin net of the
open output the other way, so the unused tie output stays open as the other
one was. The two loaded nets lose their wires (``odb::dbWire_destroy``)
between ``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` routes them with the stage's own settings. The stage
fails if any cell, master, place or orientation differs afterwards. It
writes ``6_1_fill.odb`` of the flow variant ``eco_version``, whose own
report and GDS stages then give ``6_final`` with DEF, netlist, parasitics
and GDS; the base results stay as they were. The stage runs with 4 threads
and took 18 s in all, the routing 1 s. A second run gave the same DEF and
netlist byte for byte::

    make eco-version ECO_VERSION=2          (commit 8bc8b88)
    make check-metal-change check-eco-idcode
    make signoff-eco-version                (commit 30e051c)

    version bit 0 (IDCODE 28): 1 -> 0
    version bit 1 (IDCODE 29): 0 -> 1
    version bit 2 (IDCODE 30): 0 -> 0
    version bit 3 (IDCODE 31): 0 -> 0
    nets rerouted: 4 (u_tap._172_, u_tap.u_version_0._1_, u_tap.u_version_1._1_, u_tap._176_)
    [INFO DRT-0199]   Number of violations = 0.
    cells unchanged: 102931

Of the four nets, the two one-pin nets carry no wire. The router left
every other net as it was: in the DEF only the two loaded nets have other
wires.

.. list-table:: Nets moved
   :header-rows: 1
   :widths: 22 39 39

   * - Net
     - Base
     - Changed
   * - ``u_tap._172_`` (bit 28)
     - ``u_version_0.u_high`` L_HI to ``u_tap._345_`` A2
     - ``u_version_0.u_low`` L_LO to ``u_tap._345_`` A2
   * - ``u_tap._176_`` (bit 29)
     - ``u_version_1.u_low`` L_LO to ``u_tap._347_`` A2
     - ``u_version_1.u_high`` L_HI to ``u_tap._347_`` A2

The flow placed each pair up to about 10 um apart, so the new wires are
longer than the old ones. Bit 28's tie-low stands 10.08 um from its
tie-high, and its net now crosses on Metal3.

.. list-table:: Routing (sign-off figures)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Changed
     - Difference
   * - signal wire, um
     - 1,409,638.9
     - 1,409,656.2
     - +17.3
   * - Metal2, um
     - 230,606.97
     - 230,609.88
     - +2.91
   * - Metal3, um
     - 468,519.99
     - 468,534.39
     - +14.40
   * - Metal4 and Metal5, um
     - 710,511.92
     - 710,511.92
     - 0
   * - vias
     - 138,869
     - 138,873
     - +4
   * - wire capacitance at the slow corner, pF
     - 226.84886
     - 226.85169
     - +0.00283

Metal alone
===========

``make check-metal-change`` compares the changed GDS with the base cell by
cell and layer by layer: every shape of every cell present in both, and
every instance with its cell, transformation and array. An instance added,
removed or moved counts on each layer that its cell reaches. Any difference
on a layer other than Metal1 to TopMetal2 and their vias fails, and so does
any difference of a component (master, status, place, orientation) or a
port in the DEF. Cont counts as a front-end layer, since it is drawn with
the devices, so a change must leave it alone. The layer names are those of
the kit's layer properties.

.. list-table:: GDS layers that differ, all in the top cell ``clu_top``
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Layer
     - shapes added
     - shapes removed
     - via instances
     - note
   * - Metal1 (8/0)
     - 0
     - 0
     - 4
     - the Via1 cells' landing pads
   * - Via1 (19/0)
     - 0
     - 0
     - 4
     - 2 removed, 2 added
   * - Metal2 (10/0)
     - 4
     - 4
     - 8
     -
   * - Via2 (29/0)
     - 0
     - 0
     - 4
     - 4 added
   * - Metal3 (30/0)
     - 2
     - 0
     - 4
     -

No other layer differs, no cell other than the top cell changed, and the
DEF has 102,931 components and 245 ports equal to the base's. Only the two
moved nets have other wires. ``make check-metal-change-selftest`` saw the
check pass a small change in metal alone and fail on each bad input: an
Activ shape, a Cont shape, an instance moved by 0.48 um, a component moved
by 0.48 um, a missing GDS, and the changed top's GDS with one Activ shape
more::

    checks-selftest: changed top with Activ fails as it must: FAIL  Activ.drawing (1/0) differs, and it is no metal or via layer

Function
========

Two checks cover the function.

* Sign-off's ``rtl`` check, from a run-time copy of the top's configuration
  whose design reads a run-time copy of the TAP with ``IDCODE`` set to
  ``32'h2C1D0001`` (the RTL in ``rtl/`` is unchanged), proved the changed
  final netlist equal to that RTL: 70 of 70 outputs, the next state, clock
  and reset of 2,863 of 2,863 registers and 788 of 788 macro inputs, with
  ``scan_en`` at 0 and the scan outputs not compared.
* ``make check-eco-idcode`` simulates the changed netlist, with the engines'
  final netlist, the kit's cell models and the SRAM model, from an unknown
  start. It reads the IDCODE through the TAP twice, as Test-Logic-Reset
  selects it and after loading BYPASS and then IDCODE, and expects
  ``2C1D0001`` both times. It read ``2c1d0001`` twice. On the base netlist
  with the same expectation it fails as it must (``IDCODE after reset read
  1c1d0001, expected 2c1d0001``), and it fails without a netlist
  (``make check-eco-idcode-selftest``).

The project's own equivalence recipe (``prove_equal``) was not run: it is
written for the engine, and at the top no reference with the engines as
boxes exists.

The same run-time configuration carried a frozen start at the base's
``6_final.def``. Its ``frozen`` check passed all seven kept items (ports,
clock tree, placement, base layers, pins, pin order, outline), with 0 cells
added, removed, resized or moved and 2 nets rerouted.

Sign-off of the changed layout
==============================

``make signoff-eco-version`` (commit 30e051c) pointed the committed
configuration at the variant with ``-D top=`` and ran it with ``--only
layout,decks,timing -j 4`` into its own folder, and then the run-time copy
with ``--only frozen,rtl``. The two runs took 25 minutes together, most of
it in DRC. All 17 checks of the first passed, and each figure but the
wiring above equals the release run's. The same checks, run by hand with
the same command line on the same layout before the target was written,
gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (36c945f)
     - Changed
   * - setup slack, ns
     - +0.183
     - +0.183
   * - hold slack, ns
     - +0.073
     - +0.073
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - clock skew, ns
     - 0.424
     - 0.424
   * - IR drop
     - 0.3995%
     - 0.3995%
   * - power, mW
     - 170.779
     - 170.779

From the changed run's log, and items of its report::

    PASS  drc          3 of 3 items passed, 1417 s
    PASS  lvs          11 of 11 items passed, 682 s
    lvs/top/clu_top    compared 102931 instances, 18935 nets and 245 ports
    lvs/opens          0 opens
    drc/gds/wires      0 shapes of the database are missing from the GDS
    routing/opens      0 of 18033 signal nets open
    slack/setup/func/slow_1p08V_125C   0.27597 ns (at least 0), cluster_ready to u_queue.stage_count[2]$_DFF_PP0_/D

Not checked
===========

* The function group (bench, coverage, mutants, gatesim), ``equiv``
  (whose synthesized netlist still has version 1), ``structure``,
  ``crossings``, ``levels``, ``goals`` and ``record`` were not run on the
  variant, so it has no SIGNOFF PASS, only SIGNOFF PARTIAL on the checks
  named above.
* The DRC ran without the kit's extra rules and without density. The fill
  was not run on the variant, and the stricter antenna deck (run record
  "Release 1.1 runs") was not run on it.
* The own checks (flat timing, views, IR with the BIST load and the others)
  and the hand-off views (LEF, Liberty, SDC, STIL) were not rebuilt for the
  variant. Both nets are constants, so no timing arc changed.
* No spare group was used, and the engine was not changed.
