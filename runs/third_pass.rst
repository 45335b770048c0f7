================================================
clu_top: scan output budget and south strip grid
================================================

The second pass left the top with two misses: four ``scan_out`` ports short
of their budget at the functional period, and a static drop at 1.25 times the
BIST load above the top's share. Both came from the layout's own setup, not
from the design. The engine was not rebuilt in this pass, so its layout is
that of commit a72facd.

Scan output budget
==================

The whole top run on the second pass's layout failed::

    fail output_setup/func/slow_1p08V_125C: -0.019027 ns (at least 0), scan_lockup_out_3/Q to scan_out[3]

The exit lockup latches launch ``scan_out`` at the falling edge of ``clk``,
so the ports have half a period less inside than the other test pins. Every
sign-off mode gives them 40% of its period outside, but the layout's SDC gave
all test pins 0.5 ns, so repair never saw the path and left a
``sg13g2_buf_1`` at the port (0.228 ns at 29 fF). The layout SDC now gives
``scan_out`` the mode's 40%, and the top's netlist and layout stages depend on
the budget file, which they had not. Repair then put ``sg13g2_buf_8`` at the
ports (0.140 ns), and a run of ``slack`` and ``electrical`` alone passed with
+0.116 ns setup and +0.064 ns hold.

South strip grid
================

``make check-ir`` on the top's whole run (commit 9ea6fa6, SIGNOFF PASS)
failed::

    drop 0.605% at the workload, scaled linearly by 2.564 (static drop is linear in current): 1.241% at the heavier load, 1.551% at 1.25 times it
    FAIL ir scaled clu_top: 1.551% at 1.25 times the BIST load, share 1.25% (1% at the load itself)

The drop map showed the engines' supply pins at 3.6 to 3.7 mV and the whole
south strip flat at 6.8 to 7.3 mV, with the step right at the engines' lower
edge. TopMetal1 straps at a 60 um pitch fell into the channels only at one
place (x = 1830 um). Elsewhere the grid generator added channel straps that
ended 4 to 8 um above the strip's last TopMetal2 strap, so the strip hung on a
single 3 um strap. The TopMetal1 pitch is now 1/16 of the engine period
(57.03 um), which puts one whole strap of each rail in every channel, from
the south strip to the north strip.

.. list-table::
   :header-rows: 1

   * - Top layout
     - VDD drop
     - VSS drop
     - Scaled to 1.25 x BIST
     - Setup / hold (sign-off)
   * - 9ea6fa6, 60 um pitch
     - 0.60%
     - 0.34%
     - 1.551% (fail)
     - +0.116 / +0.064 ns
   * - 0cd0569, 57.03 um pitch
     - 0.35%
     - 0.35%
     - 0.904% (pass)
     - +0.067 / +0.085 ns

The top's whole run on commit 0cd0569 ended with::

    PASS  drc          3 of 3 items passed, 2546 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks on that layout (``make signoff-checks`` targets, run one by one):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode
     - setup +0.021 ns slow, hold +0.056 ns fast (pass)
   * - clock skew
     - 0.304 ns slow, 0.180 ns fast over 20,862 registers (pass)
   * - hold buffers
     - engine 0.47%, top 1.76% of cell area (pass)
   * - scaled IR drop
     - engine 0.210%, top 0.904% at 1.25 x the BIST load (pass)
   * - floorplan, four-state reset, netlist BIST, scan shift
     - pass

Bench
=====

The mutants that had survived at the engine (17, 19, 29, 30 and control 104)
now fail new bench runs: lone pixels at full rate with every hit writing back
on port B, close batches under output back-pressure, the ``reuse`` case, and
BIST runs with a bit stuck on one port's read data. A run of ``bench`` and
``mutants`` at the engine caught every drawn mutant. The top's mutant 24 (the
TAP's ``running`` synchronizer output without reset) still survives. It
differs only at the first ``tck`` edge after ``rst_n`` falls, where a
Capture-DR of MBIST_STATUS would return the previous status instead of zeros,
and the Speedwell-CLU Interface (section Requests that meet, ``rst_n``
against a TAP read) allows either.

Final runs
==========

With the new bench merged, both levels were run whole again on commit
5e2b5f1, the engine on its unchanged layout. The top's run again gave
SIGNOFF PASS with the same timing and drop, and the engine's run caught
every drawn mutant (``mutants`` 2 of 2).

The engine's run on commit 5e2b5f1::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  crossings    8 of 8 items passed, 147 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  bench        14 of 14 items passed, 359 s
    PASS  macros       7 of 7 items passed, 361 s
    PASS  power        3 of 3 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   37 of 37 items passed, 412 s
    PASS  corners      18 of 18 items passed, 414 s
    PASS  slack        84 of 84 items passed, 414 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 586 s
    PASS  constrained  33 of 33 items passed, 586 s
    PASS  clocks       20 of 20 items passed, 586 s
    PASS  sdc          38 of 38 items passed, 587 s
    PASS  lvs          10 of 10 items passed, 649 s
    PASS  gatesim      22 of 22 items passed, 676 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 3368 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clu_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's run on commit 5e2b5f1::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  placement    3 of 3 items passed, 96 s
    PASS  crossings    13 of 13 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  bench        15 of 15 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   37 of 37 items passed, 186 s
    PASS  slack        96 of 96 items passed, 230 s
    PASS  corners      18 of 18 items passed, 234 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  macros       11 of 11 items passed, 266 s
    PASS  clocks       32 of 32 items passed, 353 s
    PASS  constrained  33 of 33 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  power        4 of 4 items passed, 360 s
    PASS  gatesim      22 of 22 items passed, 360 s
    PASS  routing      6 of 6 items passed, 361 s
    PASS  sdc          39 of 39 items passed, 364 s
    PASS  ir           2 of 2 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 2369 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked
===========

The engine was not rebuilt, and its layout and views are those of the second
pass. ``make signoff`` was not run end to end from a clean checkout in this
pass; its stages were run one by one on the build folder. Both final runs
wrote their figures with ``--record``, so ``record`` was not judged in them.
The two runs went side by side, the engine's into a folder of its own, so the
top's ``levels`` and ``lvs`` read the engine's earlier passing report, which
is on the same GDS and RTL.
