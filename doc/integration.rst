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
Specification.

Runs behind the figures
=======================

Every figure below names one of these runs. When a later run replaces one,
its row and the tables that cite it are brought up together.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - top sign-off
     - whole sign-off run of ``clu_top`` with ``--release`` in ``make
       signoff`` from a clean checkout of commit 35fb197 (release 1.0),
       SIGNOFF PASS
   * - engine sign-off
     - whole sign-off run of ``clu_engine`` in the same ``make signoff``,
       SIGNOFF PASS
   * - own checks
     - the project's own checks in the same ``make signoff`` (flat timing
       and skew, IR drop scaled and with the BIST currents)
   * - hand-off
     - ``make handoff`` on the build of the same run, which writes and
       checks the views listed under Views
   * - plain DRC
     - the DRC check of each level without ``--release``, so with the kit's
       extra rules, on layouts equal to those of the release run; PASS at
       both levels

That run rebuilt the layouts of the earlier whole runs (engine layout of
commit a72facd, top layout of commit 0cd0569) exactly: of the 100 engine and
114 top figures in the sign-off reports, only the bench's throughput and
cycle count and the top's mutant score differ.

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
     - 882.24 x 1,992.06 um, four copies along the south edge
   * - core inside the outline
     - 3,619.68 x 2,415.42 um

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, less a window from each signal pin to the edge. No chip wiring may
cross the block. No halo beyond the outline is needed, but the chip's own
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

.. list-table:: Pin groups (hand-off, from the final DEF)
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
     - signals, 1.36 m of wire in the top alone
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

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Each rail is fed
at five points of the chip's TopMetal2 mesh, one over the middle of each
engine and one in the middle of the north strip. The block's drop
figures take a 10 x 10 um source at each of these points and nowhere else,
so the chip's mesh should join the straps there with at least that area.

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
     - 168.5 mW
     - 140 mA
     - 28 mA (estimate)
     - top sign-off
   * - all-macro BIST from the BIST run (March C- rates, logic from the
       BIST simulation), estimate
     - 166.3 mW
     - 139 mA
     - 28 mA (estimate)
     - own checks (check-ir-bist)
   * - bound for BIST, both ports of every macro in every cycle, estimate
     - 345.9 mW
     - 288 mA
     - 58 mA (estimate)
     - own checks (check-ir)
   * - 1.25 times that bound, estimate
     - 432.3 mW
     - 360 mA
     - 72 mA (estimate)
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
   * - ``clu_top`` at the workload, worst rail (VSS)
     - 0.35% (4.23 mV)
     - 1.0% at the load
     - top sign-off
   * - ``clu_top`` at 1.25 times BIST, scaled linearly
     - 0.90% (estimate)
     - 1.25%
     - own checks
   * - ``clu_top`` at 1.25 times the BIST run's currents (VDD)
     - 1.013% (estimate)
     - 1.25%
     - own checks (check-ir-bist)
   * - ``clu_engine`` at the workload
     - 0.08%
     - 0.6% at the load
     - engine sign-off
   * - ``clu_engine`` at 1.25 times BIST, scaled linearly
     - 0.21% (estimate)
     - 0.75%
     - own checks
   * - ``clu_engine`` at 1.25 times the BIST run's currents (VSS)
     - 0.096% (estimate)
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
     - 2.398 ns
     - 1.537 ns
     - 1.055 ns
     - top sign-off
   * - ``clk`` spread at the top's port registers
     - 0.159 ns
     - 0.096 ns
     - 0.065 ns
     - top sign-off
   * - ``clk`` skew across both levels
     - 0.304 ns
     -
     - 0.180 ns
     - own checks (flat)
   * - ``tck`` mean arrival at the TAP
     - 0.613 ns
     - 0.380 ns
     - 0.248 ns
     - top sign-off
   * - ``tck`` spread at the TAP's port registers
     - 0.010 ns
     - 0.010 ns
     - 0.006 ns
     - top sign-off

Signals cross between ``tck`` and ``clk`` only inside the block: the
MBIST_RUN request from ``tck`` to ``clk``, and the BIST done and running
flags and the acknowledge from ``clk`` to ``tck``, each through a two-stage
synchronizer, with the fail bits qualified by the synchronized done flag.
The chip has no timing to close between the two clocks.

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

Each mode has its own SDC in the hand-off (``clu_top_MODE.sdc``), with the
block's budgets taken in. The budgets are the delay outside the block,
counted from the mean clock arrival at its registers. Every input is driven
by ``sg13g2_buf_4`` and every output drives 20 fF.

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

.. list-table:: Chains (hand-off)
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - chains
     - 16, of 1,303 or 1,304 bits (172 top flops, 2 lockup latches and an
       engine segment of 1,131 or 1,132 bits)
   * - scan flop
     - data in at ``SCD``, out at ``Q``, enable at ``SCE``, not inverting
   * - lockup latches
     - ``scan_lockup_in_k`` and ``scan_lockup_out_k`` (``sg13g2_dllrq_1``,
       transparent while ``clk`` is low)
   * - left out
     - 73 flops on ``tck`` (the TAP) and 2 first stages of ``clk``
       synchronizers, in ``clu_top_scan_excluded.tsv``; the engines leave
       none out
   * - full load or unload
     - 1,304 shift cycles, 26.1 us at 50 MHz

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
     - ``rst_n`` high, ``tck`` and ``trst_n`` as the TAP needs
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

Memory BIST
===========

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instruction codes, data register lengths and capture values, the IDCODE
(0x1C1D0001) and the MBIST_STATUS bit order are in the Speedwell-CLU
Interface, section TAP, and the hand-off carries that document.

A run goes as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 140 MHz and
   ``tck`` at up to 20 MHz.
#. Shift instruction ``1000`` (MBIST_RUN). The run starts at Update-IR. The
   lanes stop taking words, and every event in flight is discarded.
#. Wait at least 5,141 ``clk`` cycles (36.7 us) after the request is taken,
   which is two to three ``clk`` cycles after Update-IR. At 20 MHz that is
   about 735 ``tck`` cycles; allow three more for the status to reach the
   TAP.
#. Shift instruction ``1001`` (MBIST_STATUS) and read its 20 bits, least
   significant first. The run has passed when bit 0 (done) is 1 and bits 2
   to 19 are 0. A failing bit names its macro.

After the run the lanes restart with the restart alignment of the
Speedwell-CLU Interface. The bench run ``test=tap`` measured the lanes held
for 5,153 ``clk`` cycles from Update-IR, and the BIST simulation of the final
netlists names each macro with a stuck cell.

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
     - abstract with a window from each signal pin to the edge; the engine's
       is the copy that the top was laid out and signed off with
   * - ``NAME.v``
     - final netlist with scan stitched
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views, each written in a session of its own corner
   * - ``NAME_CORNER.spef``
     - extracted parasitics of the sign-off run, one a corner
   * - ``NAME_MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``bist``
   * - ``NAME_scan.def``, ``NAME_scan_chains.tsv``, ``NAME_scan_excluded.tsv``
     - scan definitions, as under Scan test
   * - ``NAME_scan_chains.txt``
     - the chains as traced, one cell a line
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
through its own tie cells and every output open. Each spare flop is clocked
by ``clk`` from a leaf of the tree, either directly or through its group's
``buf_4``, and held out of reset, so a flop taken into use needs only its
data and reset rewired. In the top 22 groups far from an ungated leaf of
``clk``, most of them in the south strip, carry no flop. The Specification, section Spare cells, gives the
grid and the rules, and ``NAME_spares.tsv`` the places.

The IDCODE version (bits 31 to 28, now 1) can also change in metal alone.
Each bit is driven by ``u_tap.u_version_K.u_high`` or ``u_low``, a tie-high
and a tie-low cell side by side, and a new revision moves the bit's net from
one to the other.

Open items
==========

* The mode SDCs take the port budgets from the mean clock arrival through a
  procedure of the sign-off environment, which they source by its installed
  path. Outside that environment the chip must count the budgets from the
  insertion delays under Clocks, or time the block from its Liberty views,
  which carry the clock insertion in their arcs.
* The LEF obstructions on TopMetal2 overlap the block's own TopMetal2 supply
  straps, and the windows are cut for signal pins only. A chip router that
  honours same-layer obstructions over a pin can refuse the supply
  connection at the feed points.
* The current of each feed point is not measured, and the BIST current
  rests on typical-corner SRAM energy. Both are estimates.
* The GDS of each level holds filler cells but no metal or active fill, and
  the kit's density rules were run on neither level. The chip's fill and
  its density check must cover the block's area.
* No ATPG protocol file (STIL or similar) is delivered. The protocol above
  and the DEF SCANCHAINS are the whole scan hand-off, and the DEF was not
  read back by an ATPG tool.
* Each level's own sign-off does not bound flat timing on the exit lockup
  paths to ``scan_out`` (top run +0.067 ns, flat +0.021 ns). The chip should
  time the block flat, or keep 0.05 ns of margin on ``scan_out`` when it
  uses the Liberty view.
