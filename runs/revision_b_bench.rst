=================================================
Bench: revision B, CHARGE_MIN reset and IDCODE
=================================================

Revision B changes two values in the RTL of release 1.1.
Every engine's CHARGE_MIN, staged and active, resets to 1 instead of 0 after
``rst_n`` and after MBIST_RUN, so a hit of charge 0 is discarded until
CHARGE_MIN is written 0. The IDCODE version becomes 2 (0x2C1D0001). The runs
below were made in a work tree with the revision B RTL and the model, case
and testbench changes that ``eco/revision_b.patch`` carries (commit
b47e52b), before the testbench's wide-order and tail cases were added, with
the testbench built in the simulator as sign-off builds it. No synthesis, layout or netlist step was run.

Model and cases
===============

The reference model's ``CHARGE_MIN_RESET`` is now 1. ``make cases`` changed
no lane word. Only two expected files changed:

* ``edges``: the repeat of charge 0 in event 6 is discarded, so one record a
  lane has count 1 instead of 2 (4 of 177 words).
* ``random``: of its 544 hits of charge 0 in enabled streams, 290 fall in
  events that follow the case's own write of 0 and still count. The rest are
  discarded, which splits clusters that they had joined (98 words replaced
  by 130, 687 words in all).

The unit test of a zero-charge cluster became two tests (discarded after
reset, one record of charge 0 after a write of 0), and the check against
connected components leaves out hits below the reset value.
``python3 -m unittest discover model`` ran 27 tests, all passing.

New bench checks
================

Each check builds its own lane words and expected records from the rules
of the Speedwell-CLU Interface, section Configuration registers (a write is
staged, the last one of an event applies from the next event), and of
Speedwell-CLU Revision B, section What differs (reset value 1 after
``rst_n`` and after MBIST_RUN), and runs on all four lanes. A probe event of lane k sends, in stream k, a lone pixel of
charge 0 as its first hit, a pixel of charge 0 between pixels of charge 3 and
5 in one column, and a lone pixel of charge 1. At CHARGE_MIN 1 the pair
stays apart as two records and the pixel of charge 1 is kept. At 0 the lone
pixel gives a record of charge 0 and the column becomes one record of three
pixels. Every record of an event is compared exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Check
   * - ``test=config``
     - After both resets, writes in event 0 of 0 then 1 and in event 3 of 1
       then 0, each with a probe part before, between and after the writes,
       and a write of 0 alone in event 2. Values in force must be
       1, 1, 1, 0, 0, 0 in events 0 to 5.
   * - ``test=reset_clk``
     - CHARGE_MIN is written 0 in event 0 and event 1 is probed under 0.
       ``rst_n`` alone then cuts event 2, with both registers at 0. From the
       fall of ``rst_n`` each lane offers a hit of charge 0 (taken at the
       first ready edge and discarded by the restart alignment), a marker,
       and two probe events, both under 1.
   * - ``test=tap``
     - The same traffic with a passing MBIST_RUN in place of ``rst_n``. The
       new words are offered 20 cycles after Update-IR.
   * - ``test=tap``, ``test=reset_tap``
     - Every IDCODE read expects 0x2C1D0001.

The second probe event after each reset checks the staged register, which
the first marker after the restart copies into the active one. Lines of the
three runs::

    case charge_min_writes: 42 words a lane, CHARGE_MIN 1 1 1 0 0 0 in events 0 to 5
    charge_min_writes: 72 records, 6 trailers
    run config: 72 records, 6 trailers, 4708 cycles, 0 errors

    charge_min: rst_n with lane 0 at word 95 of 335, in event 2
    charge_min after rst_n: lanes took a hit of charge 0 at edges 4, 4, 4, 4 after release
    charge_min after rst_n: and the first hit of event 0, of charge 0, 9, 9, 9, 9 edges later
    charge_min after rst_n: 24 records, 2 trailers
    run reset_clk: 24 records, 2 trailers, 7044 cycles, 0 errors

    charge_min: Update-IR of MBIST_RUN with lane 0 at word 113 of 335, in event 2
    charge_min after MBIST_RUN: lanes took a hit of charge 0 at the first edge with ready, 5126, 5126, 5126, 5126 cycles after the swap
    charge_min after MBIST_RUN: and the first hit of event 0, of charge 0, 9, 9, 9, 9 edges later
    charge_min after MBIST_RUN: 24 records, 2 trailers
    run tap: 762 records, 10 trailers, 86829 cycles, 0 errors

Failure on revision A
=====================

The bench was built twice more on copies of the RTL in the build folder:
once with revision A's ``engine_decode.sv`` from ``main``, and once with
revision A's ``clu_tap.sv`` as well. On revision A's engine every check of
the reset value fails in every lane, after both resets in ``test=config``,
after ``rst_n`` alone and after MBIST_RUN. The lines of ``test=reset_clk``
after ``rst_n`` alone (lane 0 shown, lanes 1 to 3 alike)::

    ERROR at 49311.939 ns (cycle 6905): unexpected record cluster event 0 lane 0 stream 0 row 0+0/16 column 0+0/16 charge 0 count 1 span 0 sat 0 (0000000000000200)
    ERROR at 49347.649 ns (cycle 6910): unexpected record cluster event 0 lane 0 stream 0 row 11+4/16 column 20+0/16 charge 8 count 3 span 0 sat 0 (00002d0280040600)
    ERROR at 49433.353 ns (cycle 6922): unexpected record cluster event 1 lane 0 stream 0 row 0+0/16 column 0+0/16 charge 0 count 1 span 0 sat 0 (0100000000000200)
    ERROR at 49440.495 ns (cycle 6923): trailer of event 0 before 8 of its records
    run reset_clk: 24 records, 2 trailers, 7040 cycles, 27 errors
    BENCH FAIL

and of ``test=tap`` after MBIST_RUN::

    ERROR at 103991.091 ns (cycle 14561): unexpected record cluster event 0 lane 0 stream 0 row 0+0/16 column 0+0/16 charge 0 count 1 span 0 sat 0 (0000000000000200)
    ERROR at 104112.505 ns (cycle 14578): unexpected record cluster event 1 lane 0 stream 0 row 0+0/16 column 0+0/16 charge 0 count 1 span 0 sat 0 (0100000000000200)
    run tap: 762 records, 10 trailers, 86829 cycles, 27 errors

With revision A's TAP as well, every IDCODE read fails (5 in ``test=tap``,
2 in ``test=reset_tap``), for example::

    ERROR at 2386.300 ns (cycle 334): IDCODE 1c1d0001 after trst_n, expected 2c1d0001
    ERROR at 17486.300 ns (cycle 2448): IDCODE 1c1d0001 in the first tck cycle after both resets, expected 2c1d0001

Revision A's reset value can't fail the write checks, since the writes
behave alike in both revisions. Four copies of the revision B decode stage,
each changed in one line, stand in for faults of the write rule and of the
staged register:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Copy of ``engine_decode.sv``
     - ``test=config``
     - ``test=reset_clk``
     - ``test=tap``
   * - revision A (reset value 0)
     - FAIL, 9 errors
     - FAIL, 27 errors
     - FAIL, 27 errors
   * - a write is taken only while staged equals active (first write wins)
     - FAIL, 36 errors
     - pass
     - pass
   * - a write is applied to the active register at once
     - FAIL, 17 errors
     - FAIL, 9 errors
     - FAIL, 9 errors
   * - the staged register returns to 1 at every marker
     - FAIL, 9 errors
     - pass
     - pass
   * - the staged register resets to 0, the active one to 1
     - pass
     - FAIL, 9 errors
     - FAIL, 9 errors

The first-write copy fails from event 1 of the config case on, and the copy
that applies at once in its events 0 and 3 (and in the model's config case).
The copy that drops the value fails only in event 5, and the staged-reset
copy only in the second probe event after each reset. The copy that applies
at once fails the reset runs in event 0 of the traffic ahead of the reset,
whose first word is the write of 0.

Sign-off function checks
========================

::

    signoff run signoff/clu_top.toml --only lock,design,bench --out build/signoff/revb_bench -j 6

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 43 s
    figures: bench_throughput_pct=100 bench_cycles=11212

    signoff run signoff/clu_top.toml --only bench,coverage,mutants --out build/signoff/revb_cov -j 6

    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 280 s

Line coverage 100%, branch coverage 99.59% (two else branches of the
decode stage, lines 103 and 120, away from the changed lines), mutants 30 of
30 and control mutants 20 of 20. The eleven runs simulate in 6.6 s
together. The bench check took 43 s, against 34 s with the new IDCODE alone,
because the larger testbench compiles about 8 s longer.

Netlist BIST bench
==================

The netlist BIST bench reads the IDCODE as well, and revision B's own checks
run it from the patched copy, so it now expects 0x2C1D0001.
It was run in four states on the RTL in place of a netlist. On revision B it
passed (``bist_netlist: MBIST_STATUS 00001 as expected``), and on revision
A's RTL it failed with ``IDCODE read 1c1d0001, expected 2c1d0001``.

What stays unchecked
====================

* A hit in the first cycle after a reset always falls before the lane's
  first marker, which the restart alignment discards in both revisions. The
  reset value acts first on the first hit after that marker, which every
  lane here takes nine edges later and which the checks cover.
* The probes tell 0 and 1 apart and show that a charge of 1 is kept, so a
  reset value above 1 fails too.
* No netlist of revision B was simulated, and the function checks of the
  patched copy in the build folder were not run from this branch.
