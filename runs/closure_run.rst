==================================================
Closure and release runs: make signoff on 35fb197
==================================================

This is the run that signs the design off. A clean clone of commit 35fb197
with an empty build folder ran::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL to GDS at the flows' pinned thread
counts (engine 6, top and own checks 4 and 3), ran the sign-off command on
``clu_engine`` and then ``clu_top``, each whole and with the release bars,
and then every own check. It started at 00:51 and ended at 01:15 with exit
status 0, beside the two DRC runs of section Plain DRC. Both levels gave
SIGNOFF PASS, with ``goals`` and ``record`` judged, and every own check
passed. ``signoff/pending`` is empty.

Commit 35fb197 differs from the earlier release candidate 4bc09a6 only in
the testbench (a wide-root case in ``test=merge`` and the bench input
``+source_gap``), the bench's fault cases and documents (run record "Bench:
wide roots in busy close batches"). The same command on a clean clone of
4bc09a6 ran twice, once with ``NUM_CORES=12`` from 21:06 to 21:48 the day
before and once from 00:17 to 00:38 on the day of this run; both passed as
well. Across the three runs every figure of both sign-off reports is equal
(100 engine and 114 top figures), except the wall time of the RTL
simulation, and every own check printed the same lines. The layouts are the
same: the final DEFs are equal apart from their headers, ``strmcmp`` finds
no difference between the GDS files of 4bc09a6 and 35fb197 at either level,
and the layout pictures written from 35fb197's DEFs are byte for byte the
committed ones. The layouts also equal those of the earlier whole runs
(engine layout of commit a72facd, top of 0cd0569).

The bench figures moved against those earlier whole runs because the
bench's throughput count now follows the Speedwell-CLU Specification
(section Throughput and latency): 100.18% became 100.00%, and 11,219 cycles
became 11,212. Every top mutant is now caught, the former survivor 24 by
the bench run ``test=reset_tap`` (run record "Bench: throughput count,
status capture, R15").

clu_engine
==========

::

    signoff 1.6d: clu_engine (block, ihp-sg13g2); logs in /var/cache/clu-rel4/signoff/clu_engine
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 16 s
            note: unread inputs that are listed: 5
    PASS  equiv        6 of 6 items passed, 47 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   37 of 37 items passed, 159 s
    PASS  slack        84 of 84 items passed, 160 s
    PASS  corners      18 of 18 items passed, 160 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    8 of 8 items passed, 173 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names
    PASS  routing      6 of 6 items passed, 179 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       7 of 7 items passed, 191 s
    PASS  bench        14 of 14 items passed, 205 s
            note: tested through a level above, as clu_tb.dut.u_engine0, clu_tb.dut.u_engine1, clu_tb.dut.u_engine
    PASS  lvs          10 of 10 items passed, 354 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 376 s
    PASS  constrained  33 of 33 items passed, 376 s
    PASS  clocks       20 of 20 items passed, 376 s
    PASS  sdc          38 of 38 items passed, 376 s
    PASS  power        3 of 3 items passed, 403 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      22 of 22 items passed, 419 s
    PASS  drc          3 of 3 items passed, 423 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  ir           2 of 2 items passed, 462 s
            note: static, with ideal supplies: VDD over its 11 pin shapes on TopMetal1; VSS over its 12 pin shapes
    PASS  rtl          7 of 7 items passed, 471 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 4 of 14851 compare points rest on 20000 random cycles (u_accumulator.a0_base_r
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clu_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

clu_top
=======

::

    signoff 1.6d: clu_top (block, ihp-sg13g2); logs in /var/cache/clu-rel4/signoff/clu_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
            note: cells inside clu_engine are not counted
    PASS  structure    7 of 7 items passed, 8 s
            note: latches that are listed: 32
    PASS  grid         7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  crossings    13 of 13 items passed, 72 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names
            note: listed with a reason, and not verified: other/rst_n, other/trst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        15 of 15 items passed, 100 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 167 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   37 of 37 items passed, 171 s
    PASS  corners      18 of 18 items passed, 171 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        96 of 96 items passed, 171 s
            note: timed by the project's Liberty views as given, not flat: clu_engine
    PASS  gatesim      22 of 22 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  power        4 of 4 items passed, 244 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each clu_engine counts with the 35.3 mW of its own run
    PASS  constrained  33 of 33 items passed, 302 s
            note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
    PASS  clocks       32 of 32 items passed, 302 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          39 of 39 items passed, 313 s
    PASS  routing      6 of 6 items passed, 319 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 328 s
            note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.
    PASS  rtl          6 of 6 items passed, 368 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor
    PASS  lvs          11 of 11 items passed, 479 s
            note: black boxes, not checked inside: clu_engine (passed in /var/cache/clu-rel4/signoff/clu_engine/re
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 496 s
            note: black boxes, not checked inside: clu_engine (passed in /var/cache/clu-rel4/signoff/clu_engine/re
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 546 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unus
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - clu_engine
     - clu_top
   * - setup slack, slow corner (ns)
     - +0.381
     - +0.067
   * - hold slack, worst corner (ns)
     - +0.050
     - +0.085
   * - static drop at the workload (%)
     - 0.079
     - 0.353
   * - power at the workload (mW)
     - 35.3
     - 168.5
   * - cell area (um2)
     - 526,247
     - 314,152
   * - die area (um2)
     - 1,757,475
     - 8,932,743
   * - wire length (um)
     - 2,182,177
     - 1,362,254
   * - DRC violations
     - 0
     - 0
   * - mutants caught, drawn and control (%)
     - 100, 100
     - 100, 100
   * - line and branch coverage (%)
     - 100, 99.2
     - 100, 99.6
   * - bench throughput (%) and cycles
     - 100.00, 11,212
     - 100.00, 11,212

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, 4 modes x 2 corners
     - PASS, worst setup +0.021 ns (func, capture and bist, slow), worst
       hold +0.056 ns (fast), shift setup +1.306 ns
   * - clock skew through the hierarchy
     - PASS, 0.304 ns slow and 0.180 ns fast over 20,862 registers, limit
       0.7 ns
   * - hold buffers
     - PASS, engine 0.47% (2,456.7 of 526,039.9 um2), top 1.76% (5,457.7
       of 310,472.9 um2), limit under 10%
   * - floorplan and pins
     - PASS, 3,660.48 x 2,440.32 um, channels 30.24 um, 243 pins on their
       sides and in order
   * - IR drop scaled from the workload
     - PASS, engine 0.210% and top 0.904% at 1.25 times the BIST load
   * - IR drop with the BIST run's currents
     - PASS, engine 0.096% (VSS) and top 1.013% (VDD) at 1.25 times the
       BIST load, against 0.75% and 1.25% (estimate, typical SRAM energies);
       the check keeps the heavier of that and the workload's figure, which
       is the workload's 0.099% in the engine
   * - four-state reset run
     - PASS, no unknown control output at either level
   * - netlist BIST, clean and 18 stuck cells
     - PASS, see the table below
   * - scan shift through every chain
     - PASS, 4 engine chains (1,131 to 1,132) and 16 top chains (1,303 to
       1,304), 0 wrong bits

Each stuck-cell run holds word 93, bit 17 of one macro at 1 in the final
netlists, and MBIST_STATUS must show done and that macro's bit alone. Every
run took 38.0 us.

.. list-table:: Netlist BIST (check-bist)
   :header-rows: 1

   * - Stuck macro
     - Status bit
     - MBIST_STATUS
   * - none
     - done only
     - 00001
   * - ``u_engine0.u_label_bank0``
     - 2
     - 00005
   * - ``u_engine0.u_label_bank1``
     - 3
     - 00009
   * - ``u_engine0.u_record_bank_low``
     - 4
     - 00011
   * - ``u_engine0.u_record_bank_high``
     - 5
     - 00021
   * - ``u_engine1.u_label_bank0``
     - 6
     - 00041
   * - ``u_engine1.u_label_bank1``
     - 7
     - 00081
   * - ``u_engine1.u_record_bank_low``
     - 8
     - 00101
   * - ``u_engine1.u_record_bank_high``
     - 9
     - 00201
   * - ``u_engine2.u_label_bank0``
     - 10
     - 00401
   * - ``u_engine2.u_label_bank1``
     - 11
     - 00801
   * - ``u_engine2.u_record_bank_low``
     - 12
     - 01001
   * - ``u_engine2.u_record_bank_high``
     - 13
     - 02001
   * - ``u_engine3.u_label_bank0``
     - 14
     - 04001
   * - ``u_engine3.u_label_bank1``
     - 15
     - 08001
   * - ``u_engine3.u_record_bank_low``
     - 16
     - 10001
   * - ``u_engine3.u_record_bank_high``
     - 17
     - 20001
   * - ``u_queue_low``
     - 18
     - 40001
   * - ``u_queue_high``
     - 19
     - 80001

Plain DRC
=========

The sign-off command leaves the kit's extra rules out of a ``--release``
run of over 10,000 cells. They were run on the layouts of the repeat run on
4bc09a6 (00:17 to 00:38), which ``strmcmp`` finds equal to those of
35fb197, by the DRC check alone without ``--release``, each level into a
folder of its own and both beside the release run on 35fb197::

    signoff run signoff/clu_engine.toml --only drc --out build/signoff/clu_engine_plain_drc -j 4
    PASS  drc          3 of 3 items passed, 1700 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL clu_engine (not signed off): 1 passed; not run: lock, design, ...

    signoff run signoff/clu_top.toml --only drc --out build/signoff/clu_top_plain_drc -j 4
    PASS  drc          3 of 3 items passed, 1201 s
            note: black boxes, not checked inside: clu_engine (passed in .../signoff/clu_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL clu_top (not signed off): 1 passed; not run: lock, design, ...

Neither run printed the note that the extra rules were left out; the top's
folder holds the six parts of the extra deck (``extra0`` to ``extra5``)
beside the main deck's front, back and well parts, each with its marker
database, and no rule was broken. A run of the whole ``make signoff``
without ``--release`` was started on 4bc09a6 the day before, but it was
cut off before its top run ended, so it has no result.

Hand-off
========

``make handoff`` then ran on the same build and passed: 18 engine and 21
top views present, pin access 121 of 121 engine and 243 of 243 top signal
pins, the top's pin order equal to the Speedwell-CLU Interface (north 204,
south 39), 16 scan chains of 1,303 to 1,304 bits with 75 flops left out,
and the delivered LEF, GDS and Liberty views equal to those the top's
sign-off run read.

What was not checked
====================

* With ``--release`` the DRC check ran the kit's main rule deck but not its
  extra rules (its note: "the kit's extra rules were not run: this is a
  release of over 10,000 cells"). The extra rules were run on the same
  layouts without ``--release`` and passed (section Plain DRC).
* Density was checked in no run: the configuration does not turn on the
  kit's density rules, and the block carries no metal or active fill
  (Speedwell-CLU Integration Notes, section Open items).
* The top is timed by the engine's Liberty views. Flat timing is the
  project's own check, and each level's run does not bound it on the exit
  lockup paths (run record "clu_top: flat timing against the level runs").
* LVS and DRC treat the SRAM macros as the kit's black boxes.
* The BIST drop figures rest on the SRAM's typical energies.
