=====================
Bench: revision C
=====================

Revision C takes revision B's function into the RTL: every engine's
CHARGE_MIN, staged and in force, resets to 1, and the IDCODE is 0x3C1D0001.
The testbench is to be held unchanged while later work changes the RTL for
power, so we went through the Speedwell-CLU Specification and the
Speedwell-CLU Interface statement by statement and added what no run
checked. The runs below were made on the RTL of commit 8dc7d43, with the
testbench built as sign-off builds it and in the simulator. No synthesis,
layout or netlist step was run.

Model and cases
===============

With CHARGE_MIN_RESET at 1 in the model, ``make cases`` changed the expected
files of ``edges`` and ``random`` as it did for revision B. Three cases then
grew:

* ``exhaust``: events 4 and 5 fill every label of a lane and then send hits
  of charge 0 and of a disabled stream, which are discarded and not counted,
  and hits of charge 0 once CHARGE_MIN is 0, which are dropped and counted.
  The drops of the case go from 257 to 279.
* ``edges``: event 8 sends runs of 4 to 12 hits in a column, each joining
  two lone pixels of the column before, and ends each run with a hit of
  another stream.
* ``random``: configuration words carry random bits 28:24, drawn from a
  generator of their own, so no other word changed.

``python3 -m unittest discover model`` ran 27 tests, all passing.

What no run checked
===================

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Statement
     - Check now
   * - ``rst_n`` and MBIST_RUN return STREAM_ENABLE and MIN_PIXELS, staged
       and in force, to their reset values (only CHARGE_MIN was set away
       from its reset value before a reset)
     - ``test=reset_clk`` and ``test=tap``: every register away from its
       reset value at the cut, with records waiting in the stalled output,
       then four probe events, one for each staged copy of MIN_PIXELS
   * - a configuration word ahead of a lane's first marker has no effect
     - the same runs: lanes 0 to 2 offer CHARGE_MIN 0, STREAM_ENABLE 0 and
       MIN_PIXELS 63 as their first word after the reset, lane 3 its marker
   * - every ``hitN_ready`` and ``cluster_valid`` fall within four clk
       cycles of the tck edge that leaves Update-IR of MBIST_RUN (the bench
       allowed about five)
     - every MBIST_RUN of the bench
   * - a second MBIST_RUN during a run is ignored
     - ``test=tap``: lanes held for one run, no second run after it
   * - with a spread of 64 or more, lane 3's next event is the target, and a
       lane whose markers skip it discards until they come round
     - ``test=reset_clk``; the bench itself took lane 0's event here and is
       mended
   * - a discarding lane takes a word only every other cycle
     - every restart of every run
   * - the design never requires its sender to hold a word
     - ``test=random``: a word not taken is withdrawn for one to three
       cycles at a rate of 20%, 304 and 545 times in the two runs
   * - ``trst_n`` leaves the configuration registers alone
     - ``test=config``: ``trst_n`` in event 4 with both CHARGE_MIN
       registers at 0
   * - ``rst_n`` with ``tck`` stopped clears the TAP's status copy
     - ``test=reset_tap``: after a failing run, the first capture reads 0
   * - a discarded hit is no drop, a hit of charge 0 can be dropped
     - ``test=exhaust``
   * - decode holds a hit while the queued folds and the hits in flight
       reach 8 (claimed for ``test=merge``, whose traffic never reached it:
       the else branches of ``engine_decode.sv`` lines 103 and 120 stayed
       uncovered)
     - ``test=edges``, event 8

Lines of the new checks::

    settings: rst_n with 48 records of event 2 out, lane 0 at word 127 of 425, the output stalled 40 cycles
    settings after rst_n: lanes took their first word at edges 4, 4, 4, 4 after release
    settings after rst_n: 96 records, 4 trailers
    spread: lanes realigned to event 101, case done 677 cycles after rst_n
    settings after MBIST_RUN: lanes took their first word at the first edge with ready, 5126, 5126, 5126, 5126 cycles after the swap
    lanes held 5153 cycles from Update-IR of MBIST_RUN
    charge_min_writes: trst_n alone with lane 0 at word 45, in event 4

Broken copies
=============

Each copy of the RTL below changes one line, and the bench ran on it in the
simulator. The earlier bench is that of commit 8dc7d43 with the new cases.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Copy
     - Bench now
     - Earlier bench
   * - the drop check at 0, 1 or 2 clk cycles instead of 4
     - ``test=tap`` fails, the design drops at the third edge
     - not run
   * - a lane takes a word in every cycle while it discards
     - ``test=reset_clk`` fails (the every-other-cycle check)
     - fails ``test=merge``
   * - the restart target falls back to lane 0's next event
     - ``test=reset_clk`` fails
     - passes every run
   * - the lane slice keeps an offered word's valid until it is taken
     - ``test=random +seed=1`` fails, 129 errors
     - passes
   * - a request during a run is left unacknowledged, so a second run follows
     - ``test=tap`` fails
     - fails ``test=tap`` and ``test=reset_tap``
   * - STREAM_ENABLE in force resets to 0x7
     - ``test=reset_clk`` and ``test=tap`` fail
     - fails every run
   * - the staged CHARGE_MIN resets to 0
     - ``test=reset_clk`` and ``test=tap`` fail in the second probe event
     - fails the same runs (run record "Bench: revision B, CHARGE_MIN reset
       and IDCODE")
   * - the MIN_PIXELS copy for three events ahead keeps its value at reset
     - ``test=reset_clk`` and ``test=tap`` fail in event 3 after the reset,
       also from a zero start as the mutants check has it
     - from a zero start fails ``test=config`` alone

Sign-off function checks
========================

``make function FUNCTION_CORES=6`` took 5 min 32 s::

    PASS  bench        15 of 15 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 282 s
    PASS  bench        14 of 14 items passed, 48 s     (clu_engine)

Lines 1,177 of 1,177 and branches 489 of 489 are covered, against 487 of
489 before, and the mutants check caught 30 of 30 and 20 of 20 control
mutants. The eleven runs simulate in 8.0 s together (7.5 s before), with
the throughput figure at 100.00% and 11,212 cycles.

``make bench-sim`` ran the eleven runs in the simulator in 20 s, every one
passing. With a time-out of one second it failed eight of them, as it must.

What stays unchecked
====================

* Markers of one event that carry different numbers: the bench follows
  each lane's event by its marker numbers, and the model refuses such
  input, so the rule that the first marker to pass names the event is not
  run.
* The decode cost of discarded hits, configuration words and reserved
  words (one cycle each, no change): the throughput figure counts hits and
  markers only.
* The first take after ``rst_n`` lands at the fourth edge after release in
  every run, which the bench prints but does not require, since the
  Speedwell-CLU Interface states only the earliest edge.
