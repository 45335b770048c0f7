=================
Release 1.1 runs
=================

Release 1.1 adds to release 1.0 the hand-off SDCs with resolved port
budgets, timing views written from the sign-off parasitics and checked
against flat timing, supply pins in both LEFs, a STIL protocol for the 16
chains, spare groups at both levels, IDCODE version bits on tie cells of
their own, and the kit's fill with its density and LVS runs (run records
"Hand-off SDCs with resolved budgets", "Timing views that bound flat
timing", "Supply pins in the LEF", "Spare cells and the metal-programmable
version" and "Fill and density").

Its first build, commit 4b1d6d0, signed off at both levels but failed two
own checks (section First build, below). Commit 36c945f sets each input's
buffer at its pin and delays the engines' clock pins to the top's mean
arrival (run record "Engine branches, input buffers and the two own-check
misses"). Its build passed everything, but the protocol's ``capture``
strobe at 3.25 ns fell 0.07 ns after ``scan_out`` is held valid at the slow
corner (section Release commit, below). The release commit 73996d9 moves
that strobe and adds the strobe check, and changes nothing that the layout
or sign-off reads.

Release commit (73996d9)
========================

Two clean clones of 73996d9, each with an empty build folder, ran side by
side::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    14:53 to 15:27 (2,054 s), then make handoff (85 s)
    make signoff NUM_CORES=6                            14:53 to 16:07 (4,486 s)

``make checks-selftest`` then ran on the release form's build (390 s).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``--release``
     - plain (the kit's extra DRC rules)
   * - sign-off ``clu_engine``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - sign-off ``clu_top``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - own checks
     - all 10 pass
     - all 10 pass
   * - ``make handoff``
     - pass, strobe check included
     - not run
   * - ``make checks-selftest``
     - pass, 33 bad inputs fail as they must
     - not run

The plain form's DRC, with the kit's extra rules, passed in 2,233 s on the
engine and 1,437 s on the top. All four sign-off runs judged ``goals`` and
``record`` (16 of 16 and 17 of 17 items), and both forms gave the same
figures. The final DEF of the top, both levels' hand-off
netlists and Liberty views are byte for byte those of the 36c945f build,
every sign-off figure of both levels is equal, and the own checks' log
differs only in the order of two lines written side by side. Every figure
of section Figures therefore holds for 73996d9 as well.

The strobe check (``make check-strobe``, run by ``make handoff``) reads the
worst late and early path to each output that the hand-off timing sessions
of ``shift`` and ``capture`` report, and places them on the protocol's
waveforms::

    capture slow_1p08V_125C: strobe 3.45 ns, tightest scan_out[0]: 0.2683 ns after valid, 6.1713 ns before change
    capture fast_1p32V_m40C: strobe 3.45 ns, tightest cluster_data[0]: 2.5721 ns after valid, 1.1748 ns before change
    check_strobe: PASS (204 outputs and corners, margin 0.2 ns)

``scan_out`` is held valid at 3.182 ns of the ``capture`` cycle: the exit
lockup latch launches it at the previous fall, and its required time counts
the reference register's derated slow clock (2.749 ns), the 2.857 ns budget
and the 0.21 ns setup uncertainty. The earlier estimate of 3.26 ns had used
the insertion of 2.618 ns without its derate and left the uncertainty out. On the
36c945f protocol the same check fails::

    FAIL  capture slow_1p08V_125C: strobe at 3.25 ns lies 0.0683 ns after scan_out[0] is held valid (3.1817 ns), under the margin of 0.2 ns

``make checks-selftest`` on the 36c945f build saw 32 bad inputs fail. This
record first gave 66, a count that took in the echoed commands as well.
73996d9 adds the strobe case.

The kit's antenna deck in a stricter run-time form, in which a diode
counts for a gate only when the net, as joined up to the metal being
checked, already reaches it, ran on the top's final GDS of this build, which holds the four
engines (``klayout -b -r`` on one core, 16 min 40 s). Its 31 rules found no
marker. That form was not run on a layout with a known antenna fault.

Build of 36c945f
================

Two clean clones of 36c945f, each with an empty build folder, ran side by
side::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    10:34 to 11:07, then make handoff to 11:08
    make signoff NUM_CORES=6                            10:34 to 11:49

``make signoff`` runs the engine's sign-off, writes the engine's views from
its parasitics, lays out the top against them, runs the top's sign-off,
writes the top's views from its own parasitics and runs the own checks.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``--release``
     - plain (the kit's extra DRC rules)
   * - sign-off ``clu_engine``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - sign-off ``clu_top``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - own checks
     - all 10 pass
     - all 10 pass
   * - ``make handoff``
     - pass (27 engine and 28 top views)
     - not run
   * - ``make checks-selftest``
     - pass, 32 bad inputs fail as they must (355 s)
     - not run

The plain form's DRC, with the kit's extra rules, passed in 2,094 s on the
engine and 1,501 s on the top.

Both sign-off runs of the release form judged ``goals`` and ``record``
(``record`` 16 of 16 and 17 of 17 items) against the figures recorded on
commit 4b1d6d0. The engine's layout is that of the first build, figure for
figure. The top's setup slack moved from +0.129 to +0.183 ns, within the
record's band, so nothing was recorded again.

::

    SIGNOFF PASS clu_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS flat timing: worst slack 0.050 ns, 0 of 20 items fail
    PASS clock skew: 0.329 ns over 21242 registers; 0.142 ns over 21242 registers, 0 of 2 items fail
    == check-views PASS

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Figure
     - 1.0 (35fb197)
     - 1.1 first build (4b1d6d0)
     - 1.1 (36c945f)
     - limit
   * - engine setup / hold, sign-off (ns)
     - +0.381 / +0.050
     - +0.158 / +0.064
     - +0.158 / +0.064
     - >= 0
   * - top setup / hold, sign-off (ns)
     - +0.067 / +0.085
     - +0.129 / +0.072
     - +0.183 / +0.073
     - >= 0
   * - flat setup / hold (ns)
     - +0.021 / +0.056
     - **-0.057** / +0.025
     - +0.050 / +0.050
     - >= 0
   * - flat skew slow / fast (ns)
     - 0.304 / 0.180
     - 0.456 / 0.168
     - 0.329 / 0.142
     - <= 0.7
   * - timing views against flat
     -
     - top slow view 0.011 ns kind on ``scan_in[13]``
     - every view at least as pessimistic as flat
     - not kinder
   * - hold buffers engine / top
     - 0.47% / 1.76%
     - 0.49% / 1.82%
     - 0.49% / 1.81%
     - < 10%
   * - IR scaled engine / top, at 1.25 times the heavier load
     - 0.210% / 0.904%
     - 0.169% / 0.987%
     - 0.169% / 1.018%
     - 0.75% / 1.25%
   * - IR with BIST currents engine / top, at 1.25 times (estimate)
     - 0.096% / 1.013%
     - 0.090% / 1.059%
     - 0.090% / 1.076%
     - 0.75% / 1.25%
   * - engine utilization (sign-off placement)
     - 51.85%
     - 52.76%
     - 52.76%
     - 52%, band 44.9 to 54
   * - cell area engine / top (um2)
     - 526,247 / 314,152
     - 542,126 / 331,798
     - 542,126 / 331,407
     -
   * - netlist BIST
     - clean 00001, 18 stuck bits named
     - clean 00001, 18 stuck bits named
     - clean 00001, 18 stuck bits named
     -
   * - scan shift
     - 4 + 16 chains
     - 4 + 16 chains
     - 4 + 16 chains
     -

The flat worst setup path is the reset from ``u_reset_sync`` into the
engines and the BIST sequencer (recovery checks), no longer the exit
lockups. In the top's flow, engine 2's pin got one buffer, and the other
three engines' pins came within half a buffer of the top's mean without
one::

    engine branches: mean arrival of 2827 top registers 2.672 ns, engine insertion 1.910 ns
    engine branches: u_engine2 clk at 0.770 ns after 1 buffers, registers 2.681 ns on the view, 0.008 ns from the top's mean
    port buffers: 153 moved to their pins, 2 inserted there

The top's own run now bounds flat timing on the paths through the engines:
flat timing passes with the budgets counted from the mean over every
register, and every port group's view is at least as pessimistic as flat
at both corners and in both modes.

First build (4b1d6d0)
=====================

Two clean clones of commit 4b1d6d0 ran the same two forms from 06:45
(release form to 07:16, plain form to 07:49 with the kit's extra DRC rules
passing in 1,802 s on the engine and 1,298 s on the top). Both gave SIGNOFF
PASS at both levels with ``goals`` and ``record`` judged. The figures that
had moved past the record since 1.0 were recorded on that commit, each with
its cause: the spare groups and version ties in the cell area (engine
+3.0%, top +5.6%), the spare flops in the engine's tree (setup +0.158 ns
from +0.381 ns), the top laid out against the views from sign-off
parasitics (setup +0.129 ns from +0.067 ns), and the corrected throughput
count in the bench figures. Two own checks failed.

Flat timing fails on the exit lockup paths to ``scan_out[0]`` to
``scan_out[3]``, whose latches sit below engine 0, in ``func``, ``capture``
and ``bist`` at the slow corner::

    FAIL  setup func slow_1p08V_125C       worst slack -0.057 ns
    PASS  hold func fast_1p32V_m40C        worst slack 0.025 ns
    PASS  skew slow_1p08V_125C             0.456 ns over 21242 registers (2.370 to 2.825 ns, func), limit 0.7 ns

The latch launches on the falling edge and the ``scan_out`` budget of
2.857 ns counts from the mean clock arrival, over the top's registers in the
top's own run (+0.129 ns there) and over every register of the flat design
here. In the flat session the reference is an engine register at 2.554 ns
and the latch arrives at 2.568 ns. The top's tree reaches the south strip
through chains of small buffers since the spare flops became its sinks, and
the exit lockup buffers of the top's flow gained only 0.034 ns for these
four latches, whose source net two buffers up is driven by a ``buf_1``.
Three buffers up took other latches past sign-off's 0.5 ns port skew (run
record "Spare cells and the metal-programmable version", section Groups
ahead of the tree).

The timing views check fails on one port of the top's slow view::

    FAIL  clu_top scan_in slow_1p08V_125C func hold: scan_in[13] slack -1.7939 ns through the view, -1.8045 ns flat, the view is kinder by 0.0106 ns (flat scan_in[13] to u_queue.stage[137]$_DFFE_PP_/SCD)

The view's hold guard of 0.05 ns falls 0.011 ns short on that input, in
``func`` and ``shift``. Its cause, found afterwards, was the input's wire
of 1,659 um ahead of its first gate (run record "Engine branches, input
buffers and the two own-check misses"). Every other port group
of both levels, at both corners and in both modes, is bound by its view
(66 of the top's 70 comparisons and all 72 of the engine's pass; the four
that fail are this port in two modes, each printed twice).

Both misses stood in ``signoff/pending`` until commit 36c945f fixed them.

Not run or not checked
======================

* ``make handoff`` and ``make checks-selftest`` ran on the release form's
  build only.
* ``make fill`` (4,244 s) and ``make signoff-filled`` ran on the 36c945f
  release form's layouts, which 73996d9 repeats, and not again on
  73996d9. The DRC with density rules failed only on the global minima:
  AFil.g and M1.j at the top, AFil.g, M1.j and M2.j at the engine, one
  marker each. LVS passed on both filled layouts (run record "Fill and
  density", section Release 1.1 layouts).
* No ATPG tool has read the STIL protocol, and no pattern has been
  simulated against its waveforms.
* No spare was used in a trial metal change. A change of the IDCODE
  version from 1 to 2 was routed on the 36c945f top and checked, but not
  signed off whole (run record "Trial metal change: IDCODE version 1 to
  2").
