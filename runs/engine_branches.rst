===========================================================
Engine branches, input buffers and the two own-check misses
===========================================================

Release 1.1 as first built (commit 4b1d6d0) signed off at both levels, but
two of the project's own checks failed (run record "Release 1.1 runs",
section First build):

* flat timing, -0.057 ns on the exit lockup paths to ``scan_out[0]`` to
  ``scan_out[3]``, where the top's own run read +0.129 ns;
* the timing views check, where the top's slow view read the hold check of
  ``scan_in[13]`` 0.011 ns more kindly than flat, past its 0.05 ns guard.

This record gives the cause of each, the trials and the fix. Every trial
laid out the top again in one build folder, a copy of the build of the
release 1.1 run (so the same engine, its views and the top's netlist), with
the flow's stages from placement on and then::

    signoff run signoff/clu_top.toml -j 8 --release
    make abstract-top
    make check-flat-timing check-clock-skew check-views CHECKS_THREADS=8

Causes
======

Flat, the engines' registers arrived on the mean 0.23 ns before the top's
(slow corner, ``func``, from the flat check's arrival table)::

    top registers     2,754   mean 2.753 ns   2.557 to 2.825
    engine registers 18,388   mean 2.521 ns   2.370 to 2.699
    all              21,242   mean 2.552 ns

The ``scan_out`` budget counts from the mean arrival of the registers. In
the top's own run the mean is that of the top's registers (the reference
register arrives at 2.749 ns), flat it is that of all, which the engines
outnumber, so the flat budget is 0.19 ns tighter on every path that launches
in the top, and the exit lockups, which launch half a cycle early, are the
first to miss. The tree builder balanced each engine's ``clk`` pin (about
0.62 ns) by the insertion delay of the engine's view (1.910 ns at its least
input slew), for 2.53 ns, but its register tree came out 0.2 ns deeper.

``scan_in[13]`` ran 1,659 um from its pin to its first gate: the scan
stitching joins each scan input straight to the first cell of its chain,
and the resizer's buffer went beside that cell. Other inputs' buffers, drawn
by the placer towards their loads, stood up to 755 um from their pins. A
Liberty view lumps that wire into the pin's capacitance, which slows the
chip's driver and so reads the hold check later than flat timing does.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - E1: input buffers at the pins; exit lockup buffers fed from the net
       above the leaf that the session's own arrivals place 0.40 ns ahead of
       the top's mean
     - stopped in the flow: a net four buffers up read 0.535 ns ahead,
       past the 0.5 ns that sign-off allows a port register, and the choice
       had no net in between
   * - E2: the same, lead 0.30 to 0.47 ns, a ``buf_4`` where a ``buf_8``
       is too early
     - top sign-off failed: ``port_skew`` 0.851 ns (``scan_lockup_out_15``
       at 1.848 ns against the mean 2.699); the flow had read it 0.378 ns
       ahead. Its buffer beside the source drove 1.5 mm to the latches, which
       the placement estimate read 0.26 ns slower than the routed wire
       (0.336 ns against 0.078), and whose slew broke 150 ps at the typical
       corner. Setup -0.054 ns on a path of the queue, which global routing
       had read at +0.08 ns
   * - E3: source any net of the tree within reach, the buffer halfway,
       repair with 0.15 ns of setup in hand
     - top sign-off failed: ``port_skew`` 0.696 ns; the groups far from
       any early net still took a source 1.5 mm away, and the estimate of
       the upper tree above them read 0.14 ns slow. Clock wires are
       estimated with the signal wire's figures in this flow:
       ``set_wire_rc -clock`` changed no arrival
   * - E4: input buffers at the pins, the engines' pins delayed to the
       top's mean, exit lockups two buffers up as in release 1.1, repair
       with 0.15 ns of setup in hand
     - SIGNOFF PASS, and all three own checks pass (below)

E4 was run at eight and at four threads of the flow (the flow's own count
in ``make signoff``), with the same figures to the last digit.

The fix (E4)
============

* ``flow/clu_top/port_buffers.tcl``, before the resizer: each input that is
  not a clock root gets one buffer, its only load, set at its pin and kept
  from repair (154 buffers moved, one inserted for ``scan_in[13]``).
* ``flow/clu_top/post_cts.tcl``, after the tree: each engine's ``clk`` pin
  is delayed by ``buf_8`` cells at the pin until its arrival and the view's
  insertion delay meet the mean arrival of the top's registers, to within
  half a buffer::

      engine branches: mean arrival of 2827 top registers 2.732 ns, engine insertion 1.910 ns
      engine branches: u_engine0 clk at 0.765 ns after 0 buffers, registers 2.675 ns on the view, -0.057 ns from the top's mean
      engine branches: u_engine1 clk at 0.805 ns after 1 buffers, registers 2.716 ns on the view, -0.016 ns from the top's mean
      engine branches: u_engine2 clk at 0.853 ns after 1 buffers, registers 2.763 ns on the view, 0.031 ns from the top's mean
      engine branches: u_engine3 clk at 0.766 ns after 1 buffers, registers 2.676 ns on the view, -0.055 ns from the top's mean

* ``SETUP_SLACK_MARGIN = 0.15`` in the top's flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1, first build
     - E4
   * - top sign-off setup / hold (ns)
     - +0.129 / +0.072
     - +0.018 / +0.081
   * - flat setup, ``func`` slow (ns)
     - **-0.057**
     - +0.018
   * - flat hold, fast (ns)
     - +0.025
     - +0.061
   * - flat skew slow / fast (ns)
     - 0.456 / 0.168
     - 0.333 / 0.228
   * - timing views check
     - fails on ``scan_in[13]`` hold
     - passes; every view at least 0.015 ns more pessimistic than flat
   * - top cell area (um2)
     - 331,798
     - 333,600

The top's worst setup path in E4 is the reset from ``u_reset_sync`` to the
BIST's status registers (recovery, +0.018 ns in the top's run and flat
alike), a buffered net of about 50 stages across the die, which the
repair, aiming at +0.15 ns, could not take further. It is the path with the
least margin in the design.

Not checked
===========

* The figures of E4 come from a copy of the first release 1.1 build, whose
  global placement the trials kept. The release runs on commit 36c945f
  redid every stage, and their figures differ from E4's (top setup +0.183
  ns, flat +0.050 ns; input buffers 153 moved and 2 inserted, against 154
  and 1; engine pins delayed by one buffer at engine 2 alone, since the
  other three came within half a buffer of the top's mean). The cause of
  the difference in placement was not looked into (run record "Release 1.1
  runs").
* The exit lockup choice by arrival (E1 to E3) is not kept: the placement
  estimate of long clock wires was too far off for a window of 0.2 ns.
