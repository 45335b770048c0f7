================================
Speedwell-CLU Integration Notes
================================

Speedwell-CLU is delivered as one hard block, ``clu_top``, with the four
copies of the engine partition ``clu_engine`` inside it. The chip places
``clu_top`` between its link receiver and its track fitter, feeds it from the
chip's TopMetal2 mesh and drives its test pins from the test controller.
These notes give what the chip needs to place, connect, time and test the
block. What is seen at the ports is specified in the Speedwell-CLU Interface,
and the floorplan, clocking and test structure in the Speedwell-CLU
Specification. These notes are for revision C as release 1.6 builds it, and
what it changes for the chip against earlier revisions and releases is under
Revision C below.

Runs behind the figures
=======================

Every figure below names one of these runs. When a later run replaces one,
its row and the tables that cite it are brought up together.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - release 1.6 run
     - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit 528deac (release 1.6, revision C), in 114 min:
       SIGNOFF PASS at the engine (30 checks passed), the engine as the top
       merges it (30 passed) and the top (31 passed), each on its filled
       GDS, and every one of the twelve own checks, the proof of the TAP's
       status copy (``check-status-proof``) among them, and the antenna
       decks passing (run record "Release 1.6 runs").
   * - top sign-off
     - the sign-off run of ``clu_top`` with ``--release`` in the release
       1.6 run, density rules included
   * - engine sign-off
     - the sign-off run of ``clu_engine`` with ``--release`` in the release
       1.6 run, density rules included
   * - engine-in-top sign-off
     - the sign-off run of ``clu_engine_in_top``, the engine's GDS as the
       top merges it, with ``--release`` in the release 1.6 run; the top's
       sign-off takes the engine's DRC, LVS and power from it
   * - own checks
     - the project's own checks in the release 1.6 run (flat timing and
       skew, timing views, IR drop scaled and with the BIST currents, timing
       with fill, scan shift)
   * - hand-off
     - ``make handoff``, which writes and checks the views listed under
       Views, on the build of the release 1.6 run (109 s, passed)

Every figure in these notes comes from the release 1.6 run, which laid out
the top again from release 1.6's RTL with the engine's RTL and build
inputs unchanged from release 1.4, unless the text names another run. ``make
signoff`` fills both levels before their sign-off, so the densities under
Fill and density come from each level's sign-off DRC and the timing with
fill from the own checks of the same run.

Placement
=========

The block is placed in its drawn orientation (R0), with its long edge to the
north, so that the lane and cluster buses drop straight into it and the test
pins face south toward the test controller. It must not be mirrored or
rotated, because the pin order below is fixed for that orientation.

.. list-table:: Outline (top sign-off)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - ``clu_top`` outline
     - 3,660.48 x 2,440.32 um (8.93 mm2), origin at the lower left corner
   * - ``clu_engine`` outline, inside the block
     - 882.24 x 1,988.28 um, four copies along the south edge
   * - core inside the outline
     - 3,619.68 x 2,415.42 um

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, less a window from each signal pin to the edge and a window along
each TopMetal2 supply strap (section Power). No chip wiring may cross the
block. No halo beyond the outline is needed, but the chip's own
rules for spacing to a hard block apply.

Pins
====

All 243 signal pins sit on Metal4, 0.3 um wide and 1.0 um deep, at a pitch of
0.96 um within each group. The 204 north pins carry the lanes, the cluster
output, ``clk`` and ``rst_n``, and the 39 south pins carry scan and the TAP.
The order along each edge is fixed, and the Speedwell-CLU Interface (section
Pin order) gives it. The hand-off's ``clu_top_pins.tsv`` lists every pin with
its edge, order, layer and position, written from the final DEF, and the
hand-off fails when that order differs from the Interface.

.. list-table:: Pin groups (top sign-off, from the final DEF)
   :header-rows: 1
   :widths: 10 44 22 24

   * - Edge
     - Group
     - x of first pin (um)
     - x of last pin (um)
   * - north
     - ``hit0_*``
     - 48.96
     - 80.64
   * - north
     - ``hit1_*``
     - 961.44
     - 993.12
   * - north
     - ``clk``, ``rst_n``
     - 1,829.76
     - 1,830.72
   * - north
     - ``hit2_*``
     - 1,873.92
     - 1,905.60
   * - north
     - ``hit3_*``
     - 2,786.40
     - 2,818.08
   * - north
     - ``cluster_*``
     - 3,576.48
     - 3,638.88
   * - south
     - chains 0 to 3
     - 811.68
     - 818.40
   * - south
     - chains 4 to 7
     - 1,724.16
     - 1,730.88
   * - south
     - ``scan_en``, ``test_mode``, TAP
     - 1,827.36
     - 1,833.12
   * - south
     - chains 8 to 11
     - 2,636.64
     - 2,643.36
   * - south
     - chains 12 to 15
     - 3,549.12
     - 3,555.84

Pins stand on the die edge, north pins at y = 2,439.82 um and south pins at
y = 0.50 um (pin centres).

Routing layers
==============

.. list-table:: Layers (top sign-off)
   :header-rows: 1
   :widths: 18 30 52

   * - Layer
     - Use inside the block
     - For the chip
   * - Metal1
     - cell rails
     - obstructed
   * - Metal2 to Metal5
     - signals, 1.45 m of wire in the top alone
     - obstructed, except the pin windows on Metal4
   * - TopMetal1
     - supply straps of the top and the engines
     - obstructed
   * - TopMetal2
     - supply straps, 10 um wide at a 40 um pitch, running east to west
       across the block, which are the block's VDD and VSS pins
     - the chip's mesh joins them at the feed points below

No layer is free over the block. Chip signals must route around it.

Power
=====

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are the TopMetal2 straps: 10 um wide at a 40 um pitch, running east to
west from x = 20.16 um to x = 3,639.84 um, with VDD and VSS alternating and
10 um apart. The LEF gives them as ``VDD`` (``USE POWER``, 60 straps) and
``VSS`` (``USE GROUND``, 61 straps), and its TopMetal2 obstruction covers
only the 10 um gaps between the straps (less 0.3 um beside each) and the
margins to the north and south, so every strap is open from above over its
whole length and through both side edges.

Each rail is fed at five points, one over the middle of each engine and one
in the middle of the north strip. The chip's TopMetal2 mesh stops at the
block's outline, because TopMetal2 is the kit's top metal and the straps
fill it across the block. It can meet the straps in two ways:

* At the five feed points of each rail, from above: an opening in the
  passivation (a pad or a bump) of at least 10 x 10 um, centred on the point
  in the table below and lying wholly on the strap of that rail, fed from
  the package or the chip's bump network. This is the connection that the
  block's drop figures assume, with a 10 x 10 um source at each point and
  nowhere else. The block's GDS has no passivation opening, so the chip
  draws it.
* Through the west and east edges, by continuing each strap on TopMetal2 at
  its own height and width, which the LEF allows. The drop for current that
  enters at the strap ends alone has not been analysed, and the figures
  below do not hold for it.

.. list-table:: Feed points, centre of a 10 x 10 um source on TopMetal2
   :header-rows: 1
   :widths: 30 35 35

   * - Point
     - VDD (x, y um)
     - VSS (x, y um)
   * - over engine 0
     - 461.28, 1,081.34
     - 461.28, 1,061.34
   * - over engine 1
     - 1,373.76, 1,081.34
     - 1,373.76, 1,061.34
   * - over engine 2
     - 2,286.24, 1,081.34
     - 2,286.24, 1,061.34
   * - over engine 3
     - 3,198.72, 1,081.34
     - 3,198.72, 1,061.34
   * - north strip
     - 1,830.00, 2,241.34
     - 1,830.00, 2,261.34

The currents below are the power figure divided by 1.2 V. The sign-off run
solves the grid with all five points as ideal sources and does not report
the share of each point, so the per-point figures are an even split and are
estimates.

.. list-table:: Supply current per rail
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Load
     - Power
     - Current
     - Per point
     - Run
   * - full-occupancy workload (bench ``test=workload``), typical corner
     - 141.3 mW
     - 118 mA
     - 24 mA (estimate)
     - top sign-off
   * - all-macro BIST from the BIST run (March C- rates, logic from the
       BIST simulation), estimate
     - 152.3 mW
     - 127 mA
     - 25 mA (estimate)
     - own checks (check-ir-bist)
   * - bound for BIST, both ports of every macro in every cycle, estimate
     - 318.6 mW
     - 266 mA
     - 53 mA (estimate)
     - own checks (check-ir)
   * - 1.25 times that bound, estimate
     - 398.3 mW
     - 332 mA
     - 66 mA (estimate)
     - own checks (check-ir)

Both BIST figures are estimates on the typical-corner access energy of the
SRAM's Liberty. The BIST run's figure takes each macro at its March C- rate
(one port at a time, reads and writes in equal share, 4.2 mW a macro) and
the logic at its activity in the netlist BIST simulation. The bound takes
every macro as accessed on both ports in every cycle (37.7 pJ a port) and
keeps the logic at its workload power, although the data path is held in
reset during BIST. Plan the supply for the bound. The workload figure
also rests on the SRAM's typical-corner Liberty, and its activity comes from
a simulation without cell delays, so glitch power is left out.

.. list-table:: Static drop inside the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level and load
     - Drop
     - Share of the limit
     - Run
   * - ``clu_top`` at the workload, worst rail (VDD)
     - 0.377% (4.52 mV)
     - 1.0% at the load
     - top sign-off
   * - ``clu_top`` at 1.25 times BIST, scaled linearly
     - 1.063% (estimate)
     - 1.25%
     - own checks
   * - ``clu_top`` at 1.25 times the BIST run's currents (VDD)
     - 0.909% (estimate)
     - 1.25%
     - own checks (check-ir-bist)
   * - ``clu_engine`` at the workload, worst rail (VDD)
     - 0.071% (0.85 mV), VSS 0.065%
     - 0.6% at the load
     - engine sign-off
   * - ``clu_engine`` at 1.25 times BIST, scaled linearly
     - 0.211% (estimate)
     - 0.75%
     - own checks
   * - ``clu_engine`` at 1.25 times the BIST run's currents (VSS)
     - 0.088% (estimate)
     - 0.75%
     - own checks (check-ir-bist)

The specification's 2% per rail is shared between the levels (0.75% to the
engine, 1.25% to the top), so the chip's mesh up to the feed points gets
nothing of it. The drop in the chip's own mesh comes on top of these figures.

Clocks
======

``clk`` enters at the centre of the north edge and runs at 140 MHz (7.142 ns)
in ``func``, ``capture`` and ``bist``, and at 50 MHz (20 ns) in ``shift``.
``tck`` enters on the south edge at 20 MHz (50 ns), asynchronous to ``clk``,
and clocks only the TAP. Both trees are inside the block, so the chip drives
each pin from its own tree and needs no balancing into the block beyond the
insertion delays below. The port budgets count from the mean clock arrival at
the block's registers.

.. list-table:: Clock insertion from the pin to the registers
   :header-rows: 1
   :widths: 24 18 18 18 22

   * - Figure
     - slow 1.08 V 125 C
     - typical 1.2 V 25 C
     - fast 1.32 V -40 C
     - Run
   * - ``clk`` mean arrival at the top's registers
     - 2.278 ns
     - 1.456 ns
     - 0.995 ns
     - top sign-off
   * - ``clk`` spread at the top's port registers
     - 0.316 ns
     - 0.211 ns
     - 0.156 ns
     - top sign-off
   * - ``clk`` skew across both levels
     - 0.281 ns
     -
     - 0.184 ns
     - own checks (flat)
   * - ``tck`` mean arrival at the TAP
     - 0.857 ns
     - 0.538 ns
     - 0.360 ns
     - top sign-off
   * - ``tck`` spread at the TAP's port registers
     - 0.019 ns
     - 0.017 ns
     - 0.011 ns
     - top sign-off

Signals cross between ``tck`` and ``clk`` only inside the block, as the
Speedwell-CLU Specification, section Clocking, lists them. The chip has no
timing to close between the two clocks.

Resets
======

Both resets are active low and assert asynchronously. The Speedwell-CLU
Specification, section Resets, gives the minimum lengths and their reasons,
and the Speedwell-CLU Interface, section Resets, gives what is seen at the
ports.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 24 40 24

   * - Reset
     - Minimum length
     - Alone it
     - First transfer after it
   * - ``rst_n``
     - 4 ``clk`` cycles, and 3 ``tck`` cycles while ``tck`` runs (the
       longer applies)
     - resets the whole ``clk`` side and aborts a BIST run, clears the
       TAP's copy of the BIST status, leaves the TAP controller and
       instruction register alone
     - at the fourth rising ``clk`` edge after release, then each lane
       discards up to its first marker (restart alignment)
   * - ``trst_n``
     - 1 ``tck`` cycle
     - puts the TAP in Test-Logic-Reset with IDCODE, leaves the ``clk`` side
       and a BIST run alone
     - the next TAP scan

While ``rst_n`` is low, and until its synchronizer releases, every
``hitN_ready`` and ``cluster_valid`` are low. Release ``trst_n`` with
``tap_tms`` high.

Port budgets and constraints
============================

The budgets are the delay outside the block, counted from the mean clock
arrival at its registers. Every input is driven by ``sg13g2_buf_4`` and every
output drives 20 fF. The hand-off has one SDC for each mode and corner
(``clu_top_MODE_CORNER.sdc``), which sources no file. In it each budget
counts from the clock arrival at one register, named by ``-reference_pin``:
the top's register nearest the mean arrival at the top's registers at that
corner on the final layout, as the top's sign-off run finds it.
The register differs between corners, hence one SDC a corner. In the
hand-off of the release 1.6 run, a plain timing session on the hand-off
netlist, Liberty, SPEF and SDC of a corner gave the sign-off run's worst
setup and hold of each mode to within 0.000001 ns, the last digit that
either run writes.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Ports
     - ``func``
     - ``shift``
     - ``capture``
     - ``bist``
     - Clock
   * - ``hitN_data``, ``hitN_valid`` in, ``hitN_ready`` out
     - 3.2 ns
     - 3.2 ns
     - 3.2 ns
     - 3.2 ns
     - ``clk``
   * - ``cluster_data``, ``cluster_valid`` out, ``cluster_ready`` in
     - 3.6 ns
     - 3.6 ns
     - 3.6 ns
     - 3.6 ns
     - ``clk``
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - 2.857 ns
     - 8.0 ns
     - 2.857 ns
     - 2.857 ns
     - ``clk``
   * - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns
     - ``tck``
   * - ``rst_n`` to the clears
     - 7.142 ns
     - 20 ns
     - 7.142 ns
     - 7.142 ns
     - none, no hold
   * - ``trst_n`` to the clears
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns
     - none, no hold

Use ``func`` for the chip's functional timing, ``shift`` and ``capture`` for
scan test, and ``bist`` for the memory test (its constraints are those of
``func``, and only the activity differs). In ``func`` and ``bist`` the SDC
holds ``scan_en`` and ``test_mode`` at 0, in ``capture`` it holds
``scan_en`` at 0 and ``test_mode`` at 1, and in ``shift`` both are left free.
``tap_tdo`` changes on the falling edge of ``tck``.

Timing views
============

The Liberty views ``clu_top_slow.lib``, ``clu_top_typ.lib`` and
``clu_top_fast.lib`` are written from the sign-off run's parasitics of each
corner, the slow one at 1.12 times the nominal capacitance and the fast one
at 0.88. Their check arcs carry the 5% on-chip variation derate. Their delay
arcs do not, so the chip derates them as it derates its own cells. Each
output's arcs are widened by 0.05 ns (late arcs later, early arcs earlier),
each setup check by 0.02 ns and each hold check by 0.05 ns, because a view
lumps the wire behind each pin into the pin's capacitance. The engine's
views, with which the top was laid out and signed off, are written and
widened the same way, except that each hold check is widened by 0.03 ns.

With those guards the views bound flat timing on every port. For every
port, the worst path through it with the view in place is compared with the
same path timed flat (both levels' netlists and sign-off parasitics, every
port driven by ``sg13g2_buf_4`` and loaded with 20 fF), in ``func`` and
``shift`` at the slow and fast corners. Every engine port is at least
0.016 ns harsher than flat (``hit_data`` setup, slow) and every top port
at least 0.015 ns (``scan_in`` setup, slow). The hold checks of the top's
``scan_in`` ports are at least 0.051 ns harsher than flat.

The port budgets of the SDCs count from one register of the top, which
each SDC names. Flat timing counts them from the mean over all registers of
the block, engines included. Each engine's ``clk`` pin is delayed so that
the engines' registers meet the mean arrival of the top's registers, so the
top's own run bounds flat timing on the paths through the engines as well.
The top's own run meets every budget (setup +0.149 ns), and flat timing
passes in every mode: setup +0.159 ns at the slow corner in ``func``,
``capture`` and ``bist``, where ``clk`` runs at 7.142 ns, and hold
+0.065 ns at the fast corner.

Scan test
=========

The block holds 16 scan chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through a segment of the top's flops, an entry
lockup latch, segment k mod 4 of engine k / 4 and an exit lockup latch. The
hand-off gives them in three forms for each level: ``NAME_scan.def`` (a DEF
SCANCHAINS section, one ordered list a chain, with each engine segment as one
element of its length in bits), ``NAME_scan_chains.tsv`` (one row a chain)
and ``NAME_scan_excluded.tsv`` (every flop left out, with its reason). All
are written from the chains traced in the final databases.

.. list-table:: Chains (own checks, scan shift)
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - chains
     - 16, of 1,305 to 1,307 bits (172 or 173 top flops, 2 lockup latches
       and an engine segment of 1,133 or 1,134 bits)
   * - scan flop
     - data in at ``SCD``, out at ``Q``, enable at ``SCE``, not inverting
   * - lockup latches
     - ``scan_lockup_in_k`` and ``scan_lockup_out_k`` (``sg13g2_dllrq_1``,
       transparent while ``clk`` is low)
   * - left out
     - 73 flops on ``tck`` (the TAP), 2 first stages of ``clk``
       synchronizers and the 100 spare flops, in
       ``clu_top_scan_excluded.tsv``; each engine leaves out its 70 spare
       flops
   * - full load or unload
     - 1,307 shift cycles, 26.1 us at 50 MHz

.. list-table:: Scan protocol
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Notes
   * - set-up
     - 1
     - 0
     - stopped
     - ``rst_n`` low for 80 ns, then high; ``tck`` and ``trst_n`` at 0,
       ``tap_tms`` and ``tap_tdi`` at 1
   * - shift
     - 1
     - 1
     - 50 MHz
     - apply ``scan_in`` and strobe ``scan_out`` within the 8 ns budgets;
       ``scan_out`` changes after the falling ``clk`` edge, because the exit
       lockup latch launches it
   * - capture
     - 1
     - 0
     - 140 MHz
     - one or more capture pulses at 7.142 ns
   * - functional
     - 0
     - 0
     - 140 MHz
     - after scan test, apply ``rst_n`` as for power-up

Every signal named here is active high except ``rst_n``. With ``test_mode``
at 1 every ``clk`` register takes ``rst_n`` directly, without the
synchronizer, so the tester controls the resets. ``rst_n`` must then stay
high and steady while ``clk`` runs. The engines' scan inputs are held at 0
while ``scan_en`` is low. The SRAM contents and the TAP are not covered by
scan, and the memory BIST covers the SRAMs.

Scan test protocol
==================

``make handoff`` writes ``clu_top.stil``, a STIL protocol (IEEE 1450-1999)
for the 16 chains, from the chains traced in the final databases of both
levels and the ports of the final DEF. It holds:

* ``Signals`` for the 243 signal ports, with ``ScanIn`` on ``scan_in`` and
  ``ScanOut`` on ``scan_out``, and the groups ``all_inputs``, ``_pi`` (the
  inputs that patterns drive: the lanes, ``cluster_ready`` and ``scan_in``),
  ``_po`` (every output), ``_si`` and ``_so``
* the waveform tables ``shift`` and ``capture``
* the procedures ``load_unload``, ``capture`` (no clock pulse),
  ``capture_clk`` (one pulse) and ``launch_capture_clk`` (two pulses
  7.142 ns apart), and the macro ``test_setup``
* ``ScanStructures`` with each chain's ``ScanIn``, ``ScanOut``,
  ``ScanLength`` and ``ScanCells``, the first cell next to ``scan_in``

An engine's cells are named by the engine instance and the cell's own name,
divided by ``/`` (``u_engine2/u_labeler...``), and the top's cells by their
name in ``clu_top.v``. The lockup latches shift no bit, so they are not
among the ``ScanCells``, whose count equals ``ScanLength``. Each chain names
its two latches in annotations, with the number of cells before each::

    Ann {* lockup latch scan_lockup_in_0 after cell 173 *}
    Ann {* lockup latch scan_lockup_out_0 after cell 1307 *}

.. list-table:: Pins in the protocol
   :header-rows: 1
   :widths: 24 30 23 23

   * - Pin
     - ``test_setup``
     - ``load_unload``
     - capture procedures
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``rst_n``
     - 0 for four 20 ns periods, then 1
     - 1
     - 1
   * - ``clk``
     - 0
     - pulsed
     - pulsed, none in ``capture``
   * - ``tck``, ``trst_n``
     - 0
     - 0
     - 0
   * - ``tap_tms``, ``tap_tdi``
     - 1
     - 1
     - 1

In ``test_setup`` the ``rst_n`` pulse clears every ``clk`` register at once,
because ``test_mode`` is 1, and clears the TAP's copy of the BIST status.
``trst_n`` stays low, so the TAP stays in Test-Logic-Reset, ``tap_tdo`` is 0
and no BIST run can be requested. The procedures fix these pins with ``F``
statements. ``load_unload`` raises ``scan_en`` and every capture procedure
lowers it in a cycle of the shift timing without a clock pulse, because
only the ``shift`` constraints time ``scan_en`` to the scan enables. The
capture cycles that follow run at 7.142 ns.

.. list-table:: Waveform tables, times from the start of the cycle
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - ``shift``
     - ``capture``
   * - period
     - 20 ns (50 MHz)
     - 7.142 ns (140 MHz)
   * - inputs change
     - 0 ns
     - 0 ns
   * - outputs strobed
     - 10 ns
     - 3.45 ns
   * - ``clk`` rises
     - 12 ns
     - 3.5 ns
   * - ``clk`` falls
     - 17 ns
     - 7.071 ns

The times keep to the port budgets under Port budgets and constraints, with
the clock insertion of 0.995 ns (fast) to 2.278 ns (slow) under Clocks:

* In ``shift`` the rise comes 12 ns after the inputs, which is the time that
  the 8 ns budget leaves inside even with no insertion, and the inputs next
  change 8 ns after the rise, beyond the slow insertion. The pulse is 5 ns
  high, so the lockup latches, which pass data while ``clk`` is low, get
  15 ns where sign-off timed 10.
* ``scan_out`` changes after each falling edge and is held valid by
  6.18 ns into the next cycle at the slow corner (hand-off of the release
  1.6 run), so the strobe at 10 ns reads the bit that the chain held before
  that cycle's shift, in the order of the ``ScanCells``, and the first
  strobe of an unload reads the last cell's captured value.
* In ``capture`` the inputs have 3.5 ns plus the insertion, at least
  4.495 ns, against the 4.285 ns that the test pins' 2.857 ns budget leaves
  and the 3.942 ns of the lanes. The pulse keeps the 50% duty of the
  ``capture`` constraints.

An output that the second pulse of ``launch_capture_clk`` reads was
launched by the first, one period earlier, and the strobe must fall after it
settles and before the next edge can move it. ``make handoff`` holds both
tables to the worst late and early path to every strobed output that the
hand-off timing sessions of ``shift`` and ``capture`` report at the slow and
fast corners. A late path counts as settled at its required time, so at the
latest that the output budget, the reference register's derated clock and
the setup uncertainty allow, and the strobe must come at least 0.2 ns after
it and 0.2 ns before the earliest early arrival or hold requirement. In
times from the start of the ``capture`` cycle:

.. list-table:: Outputs against the ``capture`` strobe at 3.45 ns (hand-off of the release 1.6 run)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Outputs
     - settled, slow
     - held valid, slow
     - can change, fast
     - can change, slow
   * - ``hitN_ready``
     - 0.334 ns
     - 2.482 ns
     - 4.495 ns
     - 5.714 ns
   * - ``cluster_data``, ``cluster_valid``
     - 0.494 ns
     - 2.082 ns
     - 4.495 ns
     - 5.714 ns
   * - ``scan_out``
     - 2.676 ns
     - 2.825 ns
     - 8.038 ns
     - 9.339 ns

``scan_out`` is the tightest because its exit lockup latch launches it at
the falling edge, and at the slow corner the budget holds it valid only
0.68 ns ahead of the rise. The strobe stands 0.05 ns ahead of the rise,
0.63 ns after ``scan_out`` is held valid and 1.05 ns before the first
output (``cluster_data[0]``) can change at the fast corner. A strobe ahead
of the rise also lets a zero-delay pattern read the value that the part
shows. In ``shift`` the strobe at 10 ns comes 3.82 ns
after ``scan_out`` is held valid (slow) and 7.97 ns before it can change
(fast). ``tap_tdo`` is clocked by ``tck``, which the protocol holds at 0,
and is not judged. The figures are from the strobe check of the hand-off in
the release 1.6 run (``clu_top_strobes.tsv`` beside the hand-off timing
results). On revision A's layout the first protocol of release 1.1 strobed
at 3.25 ns, 0.07 ns after ``scan_out`` was held valid, and the check failed
on that protocol (run record "Release 1.1 runs").

The protocol holds no patterns, and no ``PatternBurst`` or
``PatternExec``; the ATPG tool writes them with its patterns. It describes
no model of the SRAMs, which scan does not reach, nor of the TAP, whose
flops are in no chain (``clu_top_scan_excluded.tsv``). The engine alone has
no protocol, because the engines are tested through the top's chains.
``make handoff-views`` holds the protocol to ``clu_top_scan.def``, the
engine's ``clu_engine_scan.def`` and both chain tables: the same chains,
ports, lengths and lockup latches, and the same cells in the same order.
That check reads the file's block structure, but no ATPG tool or STIL reader
has read the file.

Memory BIST
===========

The TAP, its instruction codes, data register lengths and capture values,
the IDCODE (0x3C1D0001) and the MBIST_STATUS bit order are described in the
Speedwell-CLU Interface, section TAP, and the hand-off carries that document.

A run goes as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 140 MHz and
   ``tck`` at up to 20 MHz.
#. Shift instruction ``1000`` (MBIST_RUN). The run is requested at the
   falling ``tck`` edge in Update-IR. The lanes stop taking words, and every
   event in flight is discarded.
#. Wait at least 5,141 ``clk`` cycles (36.7 us) after the request is taken,
   which is two to three ``clk`` cycles after that falling edge. At 20 MHz
   that is about 735 ``tck`` cycles; allow four more for the status to
   reach the TAP. Until then MBIST_STATUS reads running (bit 1).
#. Shift instruction ``1001`` (MBIST_STATUS) and read its 20 bits, least
   significant first. The run has passed when bit 0 (done) is 1 and bits 2
   to 19 are 0. A failing bit names its macro.

After the run the lanes restart with the restart alignment of the
Speedwell-CLU Interface. In the bench run ``test=tap`` the lanes were held
from the third to the 5,145th ``clk`` edge after the falling edge in
Update-IR, and the BIST simulation of the final netlists names each macro
with a stuck cell.

Fill and density
================

Each level's hand-off GDS is its filled GDS, and each level's sign-off run
judges it with the kit's density rules. ``make fill-engine`` and ``make
fill-top`` write ``build/fill/NAME/NAME_filled.gds`` from the final GDS with
the fill flat in the design's top cell and no other change. The
Specification, section Fill and density, gives the design: decap cells in
the rows before detailed routing, Metal1 to Metal5 fill cut to each layer's
gaps, and the kit's own Activ, GatPoly, TopMetal1 and TopMetal2 fill outside
every cell.

.. list-table:: Density in % of the die (engine and top sign-off, filled GDS)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Limit
     - ``clu_engine``
     - ``clu_top``
     - Rules (global)
   * - Activ
     - 35 to 55
     - 40.80
     - 40.11
     - AFil.g, AFil.g1
   * - GatPoly
     - 15 or more
     - 25.97
     - 26.46
     - GFil.g
   * - Metal1
     - 35 to 60
     - 43.53
     - 43.82
     - M1.j, M1.k
   * - Metal2
     - 35 to 60
     - 45.76
     - 46.12
     - M2.j, M2.k
   * - Metal3
     - 35 to 60
     - 44.31
     - 46.03
     - M3.j, M3.k
   * - Metal4
     - 35 to 60
     - 41.56
     - 44.15
     - M4.j, M4.k
   * - Metal5
     - 35 to 60
     - 39.55
     - 42.87
     - M5.j, M5.k
   * - TopMetal1
     - 25 to 70
     - 38.65
     - 36.21
     - TM1.c, TM1.d
   * - TopMetal2
     - 25 to 70
     - 46.43
     - 49.24
     - TM2.c, TM2.d

The density step of both sign-off runs found no marker, so every density
rule of the kit's deck passed at both levels, its window rules included.
Sign-off with ``--release`` leaves out the kit's extra rules, fill width
and fill-to-fill space among them, on a level of over 10,000 cells. The
plain form of ``make signoff`` on 528deac ran them, 862 rules on each
level's filled GDS, on the same layouts without a marker. The top's figures
cover its whole die with the four filled engines in it.

For chip integration:

* The engine's fill stays 2 um inside its outline (TopMetal1 4 um), and the
  top's fill 3 um outside each engine's layout. The block's own fill stays
  2 um inside the top's outline, so the chip's fill must keep the kit's
  distances from the block's edge shapes and from that fill.
* The engines in the top carry their own fill on Activ to TopMetal1. The
  engine's hand-off GDS also carries TopMetal2 fill, which its own density
  needs, while the engine inside the top's GDS does not, because the top's
  TopMetal2 supply mesh crosses it. The engine-in-top sign-off runs DRC
  and LVS on that copy, without the density rules, which the top's own run
  judges over its whole die. Use the engine's GDS alone only where a chip
  places the engine without the top.
* Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) fill the free sites of
  both levels, so a change in metal alone can use the spare cells but find
  no free site for a new cell. They are physical cells and are not counted in
  utilization.
* The fill is floating metal. Its effect on timing is measured by an own
  check (below), which passes in the release 1.6 run with +0.151 ns of
  setup at the slow corner. The hand-off SPEF and timing views come from
  the unfilled database, as sign-off extracts it.

Timing with fill
----------------

``check-fill-timing`` adds each level's metal fill to the layout that
sign-off read, as one grounded net, extracts it with sign-off's extractor
and settings, and times the top with four engines flat in every mode, with
the fill on late paths and without it on early ones. The metal fill keeps
2 um from every clock net's wires on their layer and those above and below,
because without that keep-out the fill beside and over the clock nets took
revision C's trial build to -0.045 ns setup and -0.058 ns hold at the slow
corner (run record "Revision C: density by design"). In the top the same
keep-out covers the reset's path from its synchronizer to each engine's
``rst_n`` and the nets of every scan port, from the port through its
buffers and inverters (Specification, section Fill and density).

.. list-table:: Flat worst slack with fill (own checks, check-fill-timing)
   :header-rows: 1
   :widths: 12 28 12 16 16 16

   * - Check
     - Modes
     - Corner
     - Unfilled
     - Filled
     - Change
   * - setup
     - ``func``, ``capture``, ``bist``
     - slow
     - +0.159 ns
     - +0.151 ns
     - -0.008 ns
   * - setup
     - ``shift``
     - slow
     - +1.445 ns
     - +1.437 ns
     - -0.008 ns
   * - hold
     - every mode
     - slow
     - +0.173 ns
     - +0.161 ns
     - -0.012 ns
   * - hold
     - every mode
     - fast
     - +0.065 ns
     - +0.060 ns
     - -0.004 ns

The check passes in the release 1.6 run. The worst setup path in ``func``,
``capture`` and ``bist``, with the fill and without it, runs from chain
12's exit lockup latch ``scan_lockup_out_12`` to ``scan_out[12]``, and the
fill takes 0.008 ns from it. The reset's recovery at the engines' flops,
which the keep-out protects, is nearest at engine 0 and goes from +1.596 to
+1.294 ns with the fill.

The top's repair keeps 0.5 ns of setup margin (``flow/clu_top/config.mk``),
but that margin does not bound what the fill takes from the output queue's
paths, which drive long nets with small cells. Release 1.4's first build,
repaired with 0.15 ns, failed the check by 0.235 ns on the path from
``u_queue.read_q2`` to ``u_queue.cluster_data[9]``. A trial build of
release 1.5's first repair, with 0.5 ns, failed it by 0.351 ns on the path
from ``u_centroid.lower[120]`` to ``u_queue.cluster_data[20]``, from which
the fill took 0.568 ns (run record "Release 1.5 runs"). The release's top
gives, at sign-off at the slow corner in ``func``, ``capture`` and
``bist``, at least 0.489 ns of setup slack to every path that ends inside
the top (``cluster_ready`` to ``u_queue.stage_count[2]``) and at least
0.849 ns to the paths into ``u_queue.cluster_data``. Only the 16
``scan_out`` paths are nearer, from +0.149 ns.

Views
=====

``make handoff`` writes these views for each level into ``build/handoff``
and fails when any is missing, empty or not of its kind. The corners are
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

.. list-table:: Views of each level (NAME is ``clu_top`` or ``clu_engine``)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``NAME.gds``
     - final layout, the SRAMs' and, for the top, the engines' layout merged
       in
   * - ``NAME.lef``
     - abstract with its supply pins (the engine's on TopMetal1, the top's on
       TopMetal2), a window from each signal pin to the edge and one along
       each supply strap, so that no pin shape lies under an obstruction of
       its layer; the engine's is the copy that the top was laid out and
       signed off with
   * - ``NAME.v``
     - final netlist with scan stitched, as sign-off timed it (antenna
       diodes included)
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views, each written in a session of its own corner from the
       sign-off run's parasitics of that corner, as under Timing views
   * - ``NAME_CORNER.spef``
     - extracted parasitics of the sign-off run, one a corner
   * - ``NAME_MODE_CORNER.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``bist`` at each
       corner, with every port budget resolved
   * - ``NAME_scan.def``, ``NAME_scan_chains.tsv``, ``NAME_scan_excluded.tsv``
     - scan definitions, as under Scan test
   * - ``NAME_scan_chains.txt``
     - the chains as traced, one cell a line
   * - ``clu_top.stil``
     - scan test protocol, as under Scan test protocol
   * - ``NAME_pins.tsv``
     - every signal pin with its edge, order, layer and position
   * - ``NAME_spares.tsv``
     - every spare cell with its group, cell, instance, place (lower left,
       um) and level
   * - ``doc/``
     - these notes, the Speedwell-CLU Interface and the Specification

The hand-off also proves that the engine's LEF, GDS and timing views are the
files that the top's sign-off run read, and that the top's GDS is the one it
signed off.

Metal changes
=============

Each level carries spare groups for a fix in metal alone, 70 in the engine
and 100 in the top, so that every net lies within 175 um (x plus y) of a
group. A group holds two ``inv_1``, ``nand2_1``, ``nor2_1``, ``a22oi_1``,
``mux2_1``, ``buf_1``, ``dfrbpq_1`` and a ``buf_4``, with every input tied
through its own tie cells and every output open. Each spare flop is a sink
of the clock tree, built with it, and is held out of reset, so a flop taken
into use needs only its data and reset rewired. The Specification, section
Spare cells, gives the grid and the rules, and ``NAME_spares.tsv`` the
places. Every spare of revision C is free.

The IDCODE version (bits 31 to 28, 3 in revision C) can also change in
metal alone. Each bit is driven by ``u_tap.u_version_K.u_high`` or
``u_low``, a tie-high and a tie-low cell side by side, and a new revision
moves the bit's net from one to the other.

We keep these tools for a metal change of revision C:

* ``make eco-version ECO_VERSION=N`` makes the version change on the
  signed-off top (``flow/clu_top/eco_version.tcl``). It moves the net of
  each bit that changes to the other tie cell, routes only those nets again,
  keeps every cell in its place, and writes the flow variant ``eco_version``
  with its GDS, DEF and netlist beside the base. An antenna violation on the
  new wires is mended with metal jumpers alone, because a diode would change
  the base layers, and the change fails if any is left.
* ``make eco-spares SPARES_CELL=CELL SPARES_NEAR='INST/PIN ...'`` lists the
  free spares of one cell in a level's final database (the engine's by
  default, ``SPARES_DB`` for another), nearest first to the given pins.
  ``flow/eco/spares.tcl`` holds the search and the step that takes a spare
  into use, for a change script to source. A spare is free while its data
  input sits on a tie-low net and its output drives nothing.
* ``make check-metal-change`` fails on any difference from the base outside
  Metal1 to TopMetal2 and their vias (Cont included) and on any moved
  component.
* ``make check-eco-idcode`` reads the new IDCODE through the changed
  netlist, and ``make signoff-eco-version`` runs the layout, deck and timing
  checks of sign-off on the variant, and the RTL check against a run-time
  copy of the TAP with the new IDCODE.

``make eco-selftest``, which ``make checks-selftest`` runs, swaps the
version of the main build's final top to 4 into the variant
``version_trial`` and runs these checks on it and on their bad inputs. The
version change was first tried on revision A's release 1.1 top, where
version 2 routed two nets again with 17.3 um more wire and four more vias,
and only Metal1 to Metal3, Via1 and Via2 differed (run record "Trial metal
change: IDCODE version 1 to 2"). No change script of revision C has taken
a spare into use.

Revision C
==========

Revision C is a new build of both levels from the RTL, with every layer
made again. Against revision B it differs for the chip in these points:

* The IDCODE reads 0x3C1D0001 (version 3), which tells it from revision A
  (0x1C1D0001) and revision B (0x2C1D0001).
* ``CHARGE_MIN`` resets to 1 as in revision B, now from the RTL, so no
  register holds a complemented value and every spare cell is free.
* Every view is new: GDS, LEF, netlists, parasitics, timing views and scan
  chains. Patterns must be generated and simulated on revision C's
  hand-off netlists, and those of revisions A and B are not valid on it.

Every engine discards hits of charge 0 until ``CHARGE_MIN`` is written. A
system that needs those hits must write ``CHARGE_MIN`` 0 within the first
event after every ``rst_n`` and every MBIST_RUN (event T of the restart
alignment), and keeps them from the event after it. A write that comes
before a lane's first marker after the restart is discarded with the other
words of the restart alignment, and event T discards its hits of charge 0
in any case (Speedwell-CLU Interface, section Configuration registers).

Release 1.4 builds revision C again with clock gates, which bring the power
at the workload from 170.3 mW in release 1.3 to 141.2 mW. Its IDCODE, pins,
outline, the top's supply straps and the feed points are those of release
1.3. The engine's TopMetal1 straps now run in VSS and VDD pairs, 5 um
apart, at a pitch of 74.0 um. Every view is new again, and the chains hold
1,305 to 1,307 bits where release 1.3's held 1,303 or 1,304, so patterns
made on release 1.3's netlists are not valid on it and must be generated
again on release 1.4's hand-off netlists.

The views of the first build of release 1.4 (commit 8232539) are superseded
too. Its engine is that of the release, with the same figures, but the top
was laid out again, with 0.5 ns of setup margin in its repair. The top's netlist, GDS, parasitics, timing views and SDCs are
new. Its chains keep their lengths, but the top's flops stand in a
different order in them, so patterns made on that build's netlists are not
valid either.

Release 1.5 builds the engine from release 1.4's inputs, with the same
figures, and lays out the top again from RTL in which the MBIST_RUN request
is made at the falling ``tck`` edge in Update-IR, MBIST_STATUS reads
running from that request until it reads done, and a discarding lane lowers
``hitN_ready`` only in the cycle after a take and while a marker waits.

Release 1.6 builds the engine from the same inputs again and lays out the
top from RTL in which the TAP's status copy also follows an MBIST_RUN made
while it waits for an earlier run's done. The top's netlist, GDS,
parasitics, timing views, SDCs and chain order are new, so patterns made on
release 1.5's netlists are not valid on it.

Open items
==========

* The current of each feed point is not measured, and the BIST current
  rests on typical-corner SRAM energy. Both are estimates.
* Neither the scan protocol nor the DEF SCANCHAINS has been read by an ATPG
  tool, and no patterns were generated or simulated against the protocol.
* No antenna violation has arisen on the wires of a metal change, so the
  repair by metal jumpers has not been used on a real violation.
