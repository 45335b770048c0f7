===========================================
clu_top: flat timing against the level runs
===========================================

Flat timing of the third pass's layouts (the top's run is top_south_grid in
the runs table) read +0.021 ns setup and +0.056 ns hold, while the top's own sign-off run read +0.067 ns setup and
the engine's +0.381 ns. The paths behind each figure were found and timed
in each level's own session, which showed two separate causes. One of
them was tried as a constraint change, which failed on the rebuilt top and was
taken back.

How the paths were timed
========================

The flat figures are from the flat check's sessions of the third pass. For
each group of engine ports the worst path through them was timed in
three sessions a corner, all with the committed mode SDC, propagated clocks
and sign-off's extracted parasitics:

- flat, as the flat check builds it (both levels' netlists, the engine's
  parasitics under each instance path)
- the top alone, on its final database with the engine's Liberty views, as
  the top's sign-off run reads it
- the engine alone, on its final database, against its own port budgets

Only the ``func`` mode was timed path by path. The check's figures for
``capture`` and ``bist`` equal those of ``func`` to the picosecond, and
``shift`` was compared on its worst path only.

Worst paths per mode and corner
===============================

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - worst flat path
     - flat
     - top run
     - engine run
   * - func, capture, bist: setup, slow
     - ``scan_lockup_out_15`` to ``scan_out[15]``
     - +0.021
     - +0.067
     - not seen
   * - shift: setup, slow
     - ``scan_lockup_out_15`` to ``scan_out[15]``
     - +1.306
     - +1.353
     - not seen
   * - every mode: hold, fast
     - ``u_labeler.l1_row[5]`` to ``u_label_bank0`` (``B_ADDR[2]``), in each engine
     - +0.056
     - not seen
     - +0.056
   * - every mode: hold, slow
     - ``u_accumulator.acc_data[34]`` to ``u_record_bank_high`` (``B_DIN[2]``)
     - +0.162
     - not seen
     - +0.162

The hold paths lie inside the engine and read the same flat and in the
engine's run, since the clock path that the top adds is common to launch and
capture. The top's run times the engine only at its pins, so it never sees
them. The engine's own worst hold (+0.050 ns, ``hit_data[29]`` into the input
FIFO against the port budget) lies below the flat worst, so hold is bounded.

Worst paths through the engine's ports
======================================

Setup at the slow corner in ``func``, and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - ports
     - setup flat
     - setup top
     - setup engine
     - hold flat
     - hold top
     - hold engine
   * - ``hit_data``, ``hit_valid``
     - 0.806
     - 0.911
     - 2.394
     - 0.183
     - 0.236
     - 0.050
   * - ``hit_ready``
     - 1.183
     - 1.265
     - 3.462
     - 0.495
     - 0.485
     - 0.257
   * - ``rec_data``, ``rec_valid``
     - 0.406
     - 0.715
     - 1.024
     - 0.398
     - 0.380
     - 0.308
   * - ``rec_ready``
     - 2.542
     - 2.622
     - 2.701
     - 0.738
     - 0.805
     - 0.335
   * - ``rst_n``
     - 1.076
     - 1.078
     - 0.485
     - 0.845
     - 0.869
     - 0.377
   * - ``bist_start``
     - 2.843
     - 2.887
     - 1.479
     - 0.586
     - 0.667
     - 0.265
   * - ``bist_done``, ``bist_fail``
     - 2.011
     - 2.242
     - 2.278
     - 0.442
     - 0.409
     - 0.280
   * - ``scan_out`` (to the exit lockup latches)
     - 1.618
     - 1.750
     - 2.807
     - 0.367
     - 0.342
     - 0.268

Every figure is a slack in ns. Every boundary hold is bounded by the engine's
run. Five of the eight setup groups are bounded by neither level run, though
none of them is near the worst flat path.

Gap 1: the port budgets' reference
==================================

The worst flat setup path lies wholly in the top. Its data arrival is the
same in both sessions (6.526 ns). The difference is the register that the
output delay counts from, which sign-off's budget procedure picks at the mean clock
arrival over the registers it can see::

    flat:     -2.857  6.547  output external delay   (u_engine3/u_fold_queue.loser[5][4], clock at 2.471 ns)
    top run:  -2.857  6.593  output external delay   (u_lane1.entry2[29], clock at 2.518 ns)

The top's run sees 2,754 registers, the flat session 20,862, because the
engines' 18,108 registers are hidden in the views. Their mean clock arrival,
from the flat check's arrival tables:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - engine registers
     - all registers
     - top run kinder on
   * - slow
     - 2.519
     - 2.464
     - 2.472
     - output setup and input hold, by 0.047 ns
   * - fast
     - 1.108
     - 1.127
     - 1.124
     - output hold, by 0.016 ns

This accounts for the whole setup gap (0.067 - 0.021 = 0.046 ns). The same
shift shows on the top's output hold at the fast corner (``cluster_valid``
0.193 flat against 0.208 in the top's run, ``hit1_ready`` 0.249 against
0.264), and the top's run is harsher where it runs the other way
(``hit1_valid`` hold 0.100 flat against 0.085).

Gap 2: the engine views at the boundary
=======================================

On paths that start or end inside the engine the top's run is kinder than
flat by 0.04 to 0.31 ns. The largest is the record bus::

    flat:     2.496  u_engine3/u_closer.out_read[0]/CLK ... 5.569 u_engine3/output2413/X, 1.330 rebuffer3561/X
    top run:  0.677  u_engine3/clk, 4.770 u_engine3/rec_data[48], 1.142 rebuffer3561/X

The view's arc from ``clk`` to ``rec_data[48]`` is 0.14 ns shorter than the
engine's own clock tree and logic flat, and the slew that it hands to the top
makes the next buffer 0.19 ns faster. On captures inside the engine (lane
inputs, ``rec_ready``) the view's setup arc is about 0.1 ns kinder than the
flat path through the engine's early-derated clock tree. Timing checks of a
view are not derated by the top's 5% OCV, so this part of the derate is lost.
It was not established how much of the clk-to-output gap comes from the views'
generation and how much from the slew and load at the pin.

The engine's own run does not bound these paths either, because its budgets
leave the top more than it uses on the lane and less than it uses on the
record bus: the top spends about 3.0 ns of ``rec_data`` from the engine's pin
to the arbiter (a ``sg13g2_buf_1`` of 1.33 ns on the long wire), against the
2.0 ns that the engine's SDC allows outside, and every engine output is loaded
with 20 fF there, against a long wire in the top.

Change tried
============

For gap 1, every ``clk`` port budget of the top was tightened by 0.05 ns (output
``-max`` up, every ``-min`` down, input ``-max`` up) whenever the engines are
read as Liberty views, so that the top's own run counts from the whole block's
mean or earlier. A flat session reads no engine view and took no allowance.

The top was rebuilt from synthesis with it (``make place-top cts-top grt-top
route-top finish-top``, about five minutes on three threads, engine views
copied from the third pass) and sign-off was run for ``slack`` alone:

.. list-table::
   :header-rows: 1

   * - run
     - setup (func, capture, bist)
     - setup (shift)
     - hold (fast)
   * - third pass, top's sign-off
     - +0.067
     - +1.353
     - +0.085
   * - allowance, rebuilt top, ``slack`` alone
     - -0.033
     - +1.253
     - +0.084

::

    fail output_setup/func/slow_1p08V_125C: -0.032601 ns (at least 0), scan_lockup_out_5/Q to scan_out[5]; 10 of 86 endpoints miss, by 0.1932 ns in all

The allowance is 0.05 ns of the loss. The rest came from the rebuild itself:
the exit latch is clocked 0.052 ns later (gate at 6.037 ns against 5.985).
Repair cannot shorten the path, which is a ``sg13g2_dllrq_1`` and one port
buffer after the falling edge.

A flat session on the rebuilt top (its netlist from that run, the flow's own
extraction of the top, since a ``slack`` run keeps no SPEF, and the third
pass's engine) read +0.017 ns on the same path::

    0.0169 scan_lockup_out_5/Q -> scan_out[5]
    0.0212 scan_lockup_out_4/Q -> scan_out[4]

So on this layout the top's register mean and the whole block's lie within a
few picoseconds, and the allowance made the top's run 0.05 ns harsher than
flat. The offset moves with the clock tree of each build (0.047 ns, then
about zero), so a fixed allowance has to cover the largest one and costs
real margin on the builds where there is none. Because the top would then
fail its own sign-off on a path that flat timing passes, the change was
taken back, and the constraints are those of the third pass.

What stays open
===============

- The top's own run does not bound flat timing. On the third pass's layout the
  flat worst setup (+0.021 ns) is 0.046 ns below it, and the flat check
  remains the only judge of the exit lockup paths. Closing this needs about
  0.05 ns more on those paths (the exit latches clocked earlier, or a
  stronger latch and port buffer), after which the allowance can be applied
  again.
- Gap 2 is not closed. Bounding it at the top would need views whose arcs
  carry the engine's OCV and real pin loads, and bounding it at the engine
  would need budgets that follow what the top spends (``rec_data`` at about
  3.0 ns outside). Both need the engine rebuilt and were not tried.
- Only ``func`` was timed path by path. ``capture`` and ``bist`` were judged
  from the check's equal figures, and ``shift`` from its worst path.
- The flat check was not run on the rebuilt top with sign-off's parasitics,
  since a ``slack`` run keeps no SPEF. The one flat session on it used the
  flow's own extraction, for ``func`` at the slow corner only.
