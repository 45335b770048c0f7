============================================
Bench: batch orders and a lane's last words
============================================

The last bench record left two weaknesses open: the wide roots filled the
engine's four close batches in one order only, and a loss of cycles among a
lane's last eleven words could not lower the throughput figure. Two cases of
``test=merge`` now cover them, each with a broken copy of the RTL that the
old check passes and the new case fails. The runs below were made on the RTL as it is and on
those copies, with the testbench built in Verilator as sign-off builds it.
No layout, netlist or other sign-off step was run.

Wide roots in batches taken out of turn
=======================================

In the wide-root case of ``test=merge`` the batches are taken 0 to 3 from an
idle table while the output is stalled. Other orders came only after the
output was released, when every root is sent a few cycles after its mark.
The new case ``wide_orders`` runs the same traffic with 24 counted clusters
and without the filler pixels, so that the first roots leave at once and
their labels are taken again. Once a change waits for a batch, the bench
lets ``cluster_ready`` go for one cycle at a time until lane 0 takes a word,
and then stalls the output until the lane waits again. Each step sends one
more root of lane 0, and the waiting change takes the batch it freed while
the other three stay busy. The engine sends the waiting roots in its own
order, so the batches are taken out of turn and each wide root waits in its
batch while later changes take the others. Every record is compared exactly
once the output is released::

    case wide_orders: 162 words on lane 0, the change into column 48 at word 48
    wide_orders: lane 0 sent its 162 words in 11 steps, 43 single cycles of cluster_ready
    wide_orders: 478 records, 2 trailers, 0 errors

The bench can't see which batch a change takes. A probe in a scratch copy of
the bench (not committed) read the table while the case ran: after batches 0
to 3 the eleven steps took batches 3, 2, 0, 1, 1, 2, 2, 3, 3, 3 and 3, each
with the other three busy, so batch 0 was taken while batches 1 to 3 waited.

The patch ``batch0_only_idle`` makes a column change that finds batch 0 the
only free batch take batch 3 instead, which is busy, so the columns that
batch 3 kept at its mark are overwritten. The old wide-root case never
meets that state and passes on it. The new case fails with wrong spans of
wide roots::

    wide_orders: lane 0 sent its 162 words in 3 steps, 11 single cycles of cluster_ready
    ERROR at 9331.023 ns (cycle 1307): unexpected record cluster event 0 lane 0 stream 0 row 24+8/16 column 54+8/16 charge 56 count 4 span 9 sat 0 (00006206d01c0809)
    ERROR at 9359.591 ns (cycle 1311): unexpected record cluster event 0 lane 0 stream 0 row 0+0/16 column 56+1/16 charge 36 count 3 span 8 sat 0 (0000000702120608)
    wide_orders: 478 records, 2 trailers, 12 errors

Ten wide roots came out with a wrong span, the trailer came before the
records that they should have matched, and the lane was held only three
times, since the change that took busy batch 3 left batch 0 free.

Decode timing of a lane's last words
====================================

The workload's figure rebuilds the end of the decode window from the last
take and the bound cost of the last eleven words, so it can't see a cycle
lost among them. The new case ``tail`` times them through the output. Lane
0 sends 40 lone pixels of stream 0 in every other column, back to back, so
that every word is a jump that closes the pixel before it, and the marker
closes the last. The other lanes send only their markers, so nothing
competes for the output, and each record leaves a fixed time after the
first decode slot of the word that closes it: the 18 cycles of a lone
cluster (Speedwell-CLU Specification, section Throughput and latency) less
the two from the take to the decode stage. For each of the last eleven
words that slot follows from the last take and the bound cost of the words
ahead of it, one cycle a word and two more a change or marker::

    case tail: 40 lone pixels in every other column, 42 words on lane 0
    tail: lane 0 took 41 words, the last in cycle 9040, and 0 records closed by its last 11 words left off time, 0 errors

The patch ``change_gap_nearly_empty`` gives a change or a marker a third
lost cycle while the input FIFO holds at most two words, which happens in a
held lane only at its last words. Every earlier run of the bench passed on
it, the workload at a figure of 100.00%. The new case fails::

    ERROR at 2017.615 ns (cycle 282): tail: the record of pixel 39, closed by word 40 of 41, left in cycle 179, expected 178 from the last take in cycle 133
    tail: lane 0 took 41 words, the last in cycle 133, and 1 records closed by its last 11 words left off time, 1 errors

The lost cycles fall at the last pixel and at the marker, the two changes
that meet a FIFO this empty. The first makes the marker's record leave one
cycle late, and the second shows at no port.

Results
=======

``make bench-fault-demo`` builds each patched copy and runs the cases
below. The new cases run alone with ``+orders_only`` and ``+tail_only``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Old case or run
     - New case
   * - none (RTL as it is)
     - pass
     - ``wide_orders`` and ``tail`` pass, 0 errors
   * - ``batch0_only_idle``
     - ``wide_batches`` alone passes
     - ``wide_orders`` FAIL, 12 errors
   * - ``change_gap_nearly_empty``
     - ``test=workload`` passes at 100.00%
     - ``tail`` FAIL, the last record one cycle late

The demo printed, besides the earlier patches' lines::

    batch0_only_idle: test=merge +wide_only ended with status 0
    batch0_only_idle: test=merge +orders_only ended with status 0
    change_gap_nearly_empty: test=workload  ended with status 0
    change_gap_nearly_empty: test=merge +tail_only ended with status 0
    wide_batches: 472 records, 2 trailers, 0 errors
    PASS batch0_only_idle: wide_orders: 478 records, 2 trailers, 12 errors
    FIGURE throughput_pct 100.00
    PASS change_gap_nearly_empty: tail: lane 0 took 41 words, the last in cycle 133, and 1 records closed by its last 11 words left off time, 1 errors
    == bench-fault-demo PASS

The earlier four patches gave ``PASS`` as before, and the whole demo took
11 min 28 s.

Both patches were also run through all eleven runs of the bench.
``change_gap_nearly_empty`` failed only the tail case in ``test=merge``.
``batch0_only_idle`` also failed the lone-pixel batch case of
``test=merge`` (78 errors, records with wrong spans) and ``test=random``
with seed 1 (3 errors), so lone pixels already reached the state that it
breaks.

The whole bench on the RTL as it is::

    signoff run signoff/clu_top.toml --only lock,design,bench --out build/signoff/bench -j 6

    PASS  bench        15 of 15 items passed, 39 s
    figures: bench_throughput_pct=100 bench_cycles=11212

The runs took 8.4 s of simulation together (8.2 s before), and
``test=merge`` runs 19,120 cycles (15,974 before). The function checks on
the same tree::

    signoff run signoff/clu_top.toml --only bench,coverage,mutants --out build/signoff/bench_cov -j 6

    PASS  bench        15 of 15 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 286 s

Line coverage stayed at 100% and branch coverage at 99.59% (487 of 489),
and 30 of 30 drawn and 20 of 20 control mutants were caught.

What stays weak
===============

* No fault was found that only the out-of-turn case catches in the whole
  bench. The lone-pixel batch case reaches the same batch states.
* The last words are timed in one bench-built case on one lane, with every
  word a change. The workload itself still ends its figure at a rebuilt
  window. A cycle lost after the marker's first slot would delay nothing
  that the ports show, since the marker's closes are marked in that slot.
  This was reasoned from the pipeline and not tried.
* The bench sees batch orders only through the records. Which batch each
  change took was read with a probe, once.
