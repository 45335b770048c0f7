==============================================
Bench: throughput count, status capture, R15
==============================================

Three findings on the testbench, checked with the sign-off bench and mutants
checks alone (``--only bench`` and ``--only mutants``) on the RTL frozen at
2c742b5. Nothing else was run.

Throughput figure
=================

The workload run reported a figure above the bound it is a share of::

    lane 3: 5541 words, 2823 changes, cycles 34 to 11200, 100.18%
    FIGURE throughput_pct 100.18

A probe of the engines' decode stage in a scratch copy of the bench showed
that every engine issued a slot in every cycle from its first word (cycle 43) to the END
slot of its last marker (cycle 11216), 11,174 cycles, which is exactly the
bound of the specification. The figure was high for three reasons:

* the restart marker, which the lane slice discards, was counted as a word and
  a change (3 cycles)
* the first hit of every event after the first was counted as a change, which
  the engine does not charge (5 events, 10 cycles)
* the window ended at the last word taken, while eleven words were still on
  their way to the decode stage (about 23 cycles of cost), and started at the
  restart marker, 7 cycles before the first word of event 0

The count now charges one cycle a word and two more for each change and each
marker, starts with the first word after the restart alignment, and divides
by the decode window rebuilt from the ports. In steady state a held lane takes
word n + 11 exactly 3 cycles after the decode finishes word n (5,425 of 5,425
takes on lane 0), and a word reaches the decode 2 cycles after its take. The
definition is in the Speedwell-CLU Specification, section Throughput and
latency. The bench fails the figure when a lane was not stalled during its
last eleven takes, because the rebuilt window then does not hold.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Count
     - Lanes 0 to 3
     - Figure
   * - ``test=workload`` (e517389)
     - words + 2 changes over first to last take
     - 100.21, 100.29, 100.23, 100.18
     - 100.18
   * - ``test=workload`` (96dddc9)
     - bound cost over the decode window
     - 100.00 on every lane (11,174 over 11,174)
     - 100.00
   * - ``test=merge``, lone pixels (e517389)
     - as above
     - 100.30
     -
   * - ``test=merge``, lone pixels (96dddc9)
     - as above
     - 100.00 (2,701 over 2,701)
     -

``FIGURE cycles`` now starts at the first word of event 0 and falls from
11,219 to 11,212. The window's last eleven words are taken on trust: a lost
cycle among them would not lower the figure. The figure was not run on a
design that loses cycles, so its failure on a bad input has not been seen.

MBIST_STATUS capture after rst_n
================================

Mutant 24 of the top survived the mutants check::

    24,all,survived,,rtl/common/sync_2ff.sv:11: u_tap.u_sync_running.q is never reset

Without its reset the synchronizer output takes the cleared first stage at
the first ``tck`` edge after ``rst_n`` falls, so it differs only in a capture
at that edge. The existing run put ``rst_n`` around Capture-DR of a failing,
finished run, whose running bit is 0 either way. ``rst_n`` clears the TAP's
copy of the status asynchronously, so the outcome is fixed once the reset has
reached the flops. The Speedwell-CLU Interface, section Requests that meet,
now states that a capture at an edge 25 ns or more after the fall reads all
zeros, and ``test=reset_tap`` drops ``rst_n`` 120, 70, 47, 40, 30 and 25 ns
before Capture-DR of a running status (zeros required) and 20, 10 and 3 ns
before it (the running status or zeros). The mutants check on 921f4aa's
bench::

    24,all,caught,test=reset_tap,rtl/common/sync_2ff.sv:11: u_tap.u_sync_running.q is never reset
    ERROR ... MBIST_STATUS captured 00002 with rst_n 47.0 ns before Capture-DR of a run, expected 0

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Caught
     - Hung
     - Set aside
     - Survived
   * - mutants (main before this work, e517389)
     - 47
     - 2
     - 1
     - 1 (mutant 24)
   * - mutants (921f4aa)
     - 48
     - 2
     - 1
     - 0

``test=reset_tap`` grew from 746 us to 780 us of simulated time. The whole
bench passed on 921f4aa (15 of 15 items, 74 s with three threads).

Last column of a closing root (R15)
===================================

The Design Review had no row for a root whose last column must survive a
later change or an event end while the output is stalled. The engine keeps it
in two places: the close batch's copy of every stream's column at the mark,
and the touched bit of a closing root, which a later change of the stream must
not clear. The existing runs were judged by hand-made mutants of the label table
in a scratch build (none is committed or drawn by sign-off):

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that failed
   * - span from the stream's current column, not the batch copy
     - all 11
   * - every batch copy written into batch 0
     - all 11
   * - span from the batch being picked, not the root's
     - all 11
   * - batch copies 2 and 3 written into 0 and 1
     - workload, both random runs, exhaust, merge
   * - batch copies 2 and 3 read from 0 and 1
     - both random runs, exhaust, merge
   * - a later column change clears the touched bit of a closing root
     - 10 of 11 (exhaust passed)

Every change was caught, so no directed run was added. What stays weak: the
only closes while all four batches are busy (``test=merge``, close batches
with ``cluster_ready`` low) are of lone pixels, whose span is 0, so a root of
more than one column is not checked with every batch in use.
