===========================================
Bench: wide roots in busy close batches
===========================================

Two weaknesses of the testbench were left open by the last bench findings.
The runs below were made on the frozen RTL and on broken copies of it in the
build folder, with the testbench built in Verilator as sign-off builds it.
No layout, netlist or other sign-off step was run.

Wide roots with every close batch in use (R15)
==============================================

In ``test=merge`` the only roots closed while all four close batches were
busy were lone pixels, whose span is 0. A bench-built case,
``wide_batches``, now ends ``test=merge``. The output is stalled and
lanes 1 to 3 fill the output queue. Lane 0 sends two clusters of two columns
in stream 1, six lone pixels whose records fill the engine's output queue
and its two-entry buffer in the arbiter, and then fourteen columns of stream
0 in which cluster k ends in column k + 2 and is two to four columns wide.
Each change into columns 4 to 7 then closes one wide root into a batch of
its own, and the change into column 8 waits in decode with two more changes
and the marker behind it. The next event's changes in stream 0 follow while
the marker's roots are still closing. Once the output is released, every
record is compared with its exact span, charge, count and centroid.

The first version had four lone pixels ahead of the counted columns, as the
lone-pixel case has. Lane 0 then took 12 words more than the fifth change
allows, because two filler records left the engine for the arbiter's buffer
and two batches were freed. With one root per batch that slack shows, so the
filler has six pixels and the run now requires the exact count::

    case wide_batches: 94 words on lane 0, the change into column 48 at word 54
    wide_batches: lane 0 took 65 of 94 words with the output stalled, 65 expected
    wide_batches: 472 records, 2 trailers, 0 errors
    run merge: 472 records, 2 trailers, 15974 cycles, 0 errors

The expected count is the word of the waiting change plus the eleven words
between the port and the decode stage (Speedwell-CLU Specification, section
Throughput and latency).

Two patches under ``tests/cases/bench_faults`` break the span handling of a
copy of the label table, and ``make bench-fault-demo`` runs the new case
alone (``+test=merge +wide_only``) on each copy:

.. list-table::
   :header-rows: 1

   * - Patch
     - Result of the wide-root case
   * - none (frozen RTL)
     - pass, 0 errors
   * - ``span_from_batch0``: every span from close batch 0
     - FAIL
   * - ``batch_copies_folded``: copies of batches 2 and 3 written into 0 and 1
     - FAIL

Throughput figure on an engine that loses cycles
================================================

The patch ``change_extra_gap`` makes the decode stage issue a third lost
cycle at every change and marker. ``test=workload`` on that copy::

    lane 0: 5536 words, 2819 changes or markers, bound 11174 cycles, taken in cycles 41 to 14009, decode window 13987 cycles, 79.89%
    lane 2: 5472 words, 2851 changes or markers, bound 11174 cycles, taken in cycles 41 to 14038, decode window 14018 cycles, 79.71%
    FIGURE throughput_pct 79.71

.. list-table::
   :header-rows: 1

   * - Design
     - Decode window, lanes 0 to 3
     - Figure
   * - frozen RTL
     - 11,174 on every lane
     - 100.00
   * - ``change_extra_gap``
     - 13,987, 14,003, 14,018, 13,987
     - 79.71

The loss per lane is within a few cycles of the lane's count of changes and
markers (2,813 to 2,844 against 2,817 to 2,851), so the rebuilt window follows
lost cycles one for one. The held-lane check passed on that copy, because the
engine still holds every lane near its end.

Held-lane check on a slow source
================================

The workload run judges its figure only where the engine held the lane at
one of its last eleven words, and fails the run otherwise. A bench input
``+source_gap=N`` adds N idle cycles before every word that the source
offers (0 unless given). ``make bench-fault-demo`` runs ``test=workload``
on the RTL as it is with ``+source_gap=3`` (case ``slow_source``), and the
check fails on every lane as it must::

    lane 0: 5536 words, 2819 changes or markers, bound 11174 cycles, taken in cycles 43 to 22183, decode window 22159 cycles, 50.43%
    ERROR at 159441.579 ns (cycle 22324): lane 0 was not held at its last words, so its throughput figure can't be judged
    (the same for lanes 1 to 3)
    run workload: 3290 records, 6 trailers, 22324 cycles, 4 errors
    BENCH FAIL

The whole ``make bench-fault-demo`` with its four cases printed ``PASS`` for
each (6 min 8 s).

What stays weak
===============

* The wide-root case fills the batches in one order only (0 to 3 from an
  idle table). Other orders arise only after the output is released.
* The span faults also corrupt lone-pixel spans, so the earlier runs of
  ``test=merge`` fail on them as well. The wide-root case adds a check that
  lone pixels can't make, a last column that differs from the first, but no
  fault was found that only it catches.
* A loss confined to the last eleven words of a lane would not lower the
  figure.
* The throughput fault loses a whole cycle at every change. A loss of a few
  cycles over the run, which would keep the figure above 99.9%, was not tried.

Sign-off function checks with the new case
==========================================

The top's function checks were run on the merged testbench (RTL unchanged
from the release commit)::

    signoff run signoff/clu_top.toml --only bench,coverage,mutants --out build/signoff/bench_r15 -j 4

    PASS  bench        15 of 15 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 328 s
    figures: bench_throughput_pct=100 bench_cycles=11212
    SIGNOFF PARTIAL clu_top (not signed off): 3 passed; ...

Line coverage 100%, branch coverage 99.59%, drawn and control mutants 100%.
The merge run's own lines::

    case wide_batches: 94 words on lane 0, the change into column 48 at word 54
    wide_batches: lane 0 took 65 of 94 words with the output stalled, 65 expected
    wide_batches: 472 records, 2 trailers, 0 errors
    run merge: 472 records, 2 trailers, 15974 cycles, 0 errors

``make bench-fault-demo`` ran on the same tree and printed ``PASS`` for each
of its three patches (4 min 26 s).
