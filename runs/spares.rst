===============================================
Spare cells and the metal-programmable version
===============================================

Both levels now carry spare groups, and the four version bits of the IDCODE
come from tie cells of their own (Speedwell-CLU Specification, sections
Spare cells and Metal-programmable version). The layouts were rebuilt on
branch commits 4046194 to ad8e447, in a build folder of their own::

    make final-engine abstract-engine          (ENGINE_CORES=6)
    make place-top cts-top grt-top route-top finish-top   (TOP_THREADS=4)

The figures before come from the build of commit 056cde3 with
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, which has the same
engine netlist (the synthesized engine is byte for byte equal).

Version tie cells
=================

Synthesis keeps all eight tie cells (``u_tap.u_version_K.u_high`` and
``u_low``) through the instance attribute, and the capture logic reads each
bit as a signal, so no constant is folded into the TAP. In the layout the
floorplan's dead-logic sweep removed the four open cells and its tie fanout
repair replaced the others under new names, until a hook before the
floorplan set all eight dont_touch::

    version ties: 8 cells kept
    version ties: 4 open cells set beside their twins

Global placement had left each open cell up to 620 um from its twin, since
no net pulls it. A hook before detailed placement now sets it on its twin's
place, and the final DEF has each pair within 10 um.

The function checks of the top on the RTL change
(``signoff run signoff/clu_top.toml --only lock,design,bench,coverage,mutants
--out build/signoff/top_function -j 4``, commit 5684fbc) passed: bench 15 of
15 with the IDCODE test unchanged, lines 100% and branches 99.59%, mutants
30 of 30 and 20 of 20. The engine's bench first failed to build, because the
TAP in the rest of the RTL needs the wrapper; with the wrapper in the engine
bench's file list (commit 4046194) it passed 14 of 14.

Where the groups go in
======================

The grid and the groups were the same in every trial. What changed was when
the groups went in and how the spare flops were clocked. Slack is the flow's
own stage timing of the engine at the slow corner (setup) and the fast
corner (hold), in ns.

.. list-table:: Engine trials
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Run
     - placed
     - tree
     - global route
     - final setup
     - final hold
     - tightest gcell
   * - without spares (056cde3)
     - +0.043
     - +0.400
     - +0.453
     - +0.404
     - +0.069
     - 99%
   * - after global placement, legalized with the rest, flops in the tree
     - -0.136
     - +0.076
     - +0.421
     - -0.068
     - +0.069
     - 101%
   * - free sites after placement repair, flops in the tree
     - +0.043
     - +0.045
     - +0.588
     - -0.142
     - +0.081
     - 96%
   * - free sites after the tree, before its repair
     - +0.043
     - +0.176
     - +0.211
     - +0.024
     - +0.066
     - 98%
   * - free sites after the tree and its repair, flops on any clk net
     - +0.043
     - +0.377
     - +0.446
     - +0.396
     - +0.056
     - 100%
   * - the same, flops on leaves or on leaf buffers of their own (final)
     - +0.043
     - +0.400
     - +0.542
     - +0.437
     - +0.063
     - 100%

Set down after global placement, the groups displaced the cells under them
(up to 170 um in a trial legalization), and the engine's worst paths, the
reset tree's recovery paths among them, moved. With the flops in the tree, the tree builder clustered
its sinks anew, and repair after the tree then built the ``page`` fanout of
the label table differently: the final worst path became
``u_labeler.page`` to ``u_label_table.batch[22][1]`` at -0.142 ns, against
+0.957 ns on the same cells without spares. Only groups set into free sites
once the tree and its repair stand leave every earlier step as it was.

The first whole sign-off of the engine on that layout passed, but its
clock skew rose from 0.222 to 0.820 ns. Flops joined to the first clk net
at hand had landed on nets that drive clock gates, one level below the root,
and arrived 0.5 ns before the leaves. A spare flop now joins only a leaf that
drives flops alone and passes no clock gate.

The engine's leaves have little room (322 of 358 ungated leaves already have
eight sinks), so most spare flops get their group's ``buf_4`` as a leaf of
their own, driven from the nearest leaf or net above one with room. In the
top the first form of this put the buffer in the group, 2.1 mm from the net
that fed it, and that net's own leaves arrived 0.4 ns late: sign-off read
-0.614 ns setup on ``u_queue.read_q2`` to ``u_queue.cluster_data[6]``. The
buffer now stands beside the net that drives it, and its own wire runs to
the flop. In the top's south strip that wire reached 1.4 mm and the flops'
clock slew 499 ps against the limit of 150 ps (sign-off ``clocks``), so a
group more than 320 um from such a net now carries no flop. The engine's
farthest spare flop, 310 um from its buffer, passed that limit.

The top also showed two faults of its own flow that the resynthesized
netlist exposed, fixed in commit 7a5d13b. Timing-driven global placement put
an inverter pair behind ``scan_in[12]``, which the stitching's search for
the source port did not pass. ``test_mode``, which port buffering passes
over, was left by repair with an engine pin on the port net, and sign-off's
port buffer check failed on it. Without spares the same netlist also read
-0.16 ns in the flow's final report, against -0.07 ns on 056cde3.

Results
=======

.. list-table:: Spare groups in the final layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``clu_engine``
     - ``clu_top``
   * - groups, groups with a flop
     - 70, 70
     - 100, 78
   * - flops on a leaf, on a leaf buffer of their own
     - 10, 60
     - 19, 59
   * - farthest net from a group (limit 175 um)
     - 169.2 um
     - 146.3 um
   * - spare cells in the scan chains
     - none (4 chains, 1,131 to 1,132 flops)
     - none (16 chains, 1,303 to 1,304 flops)

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - engine before
     - engine after
     - top before
     - top after
   * - sign-off setup slack (ns)
     - +0.381
     - +0.403
     - +0.067
     - +0.023
   * - sign-off hold slack (ns)
     - +0.050
     - +0.042
     - +0.085
     - +0.053
   * - clock skew, engine by report_clock_skew, top by sign-off (ns)
     - 0.403
     - 0.460
     - 0.238
     - 0.388
   * - utilization, floorplan check on the placed DEF
     - 51.01%
     - 51.01%
     -
     -
   * - utilization, final layout (sign-off placement)
     - 51.85%
     - 52.54%
     - 86.20%
     - 86.36%
   * - cell area (um2)
     - 526,247
     - 538,349
     - 314,152
     - 327,933
   * - tightest gcell after global routing
     - 99%
     - 100%
     - 97%
     - 96%

The engine's slack comes from ``signoff run signoff/clu_engine.toml -j 2
--out build/signoff/clu_engine``, whole, on the final layout, in which every
check that had ended when this record was written passed (all but ``drc``,
whose kit decks front, back and wells had found nothing and whose extra
rules were still running, and the project checks after it). The engine's
skew is report_clock_skew on the final database with its SPEF at the slow
corner, and its cell area is summed from the final DEF. The top's figures
come from ``signoff run signoff/clu_top.toml --only timing,logic,layout
--out build/signoff/top_tll -j 4``, in which every check passed.

The engine was laid out before the last two changes of the placement script
(commits 053e0d8 and ad8e447). Placing the groups again with the committed
script on its tree, with the old ones taken out, gives the same 840 cells,
places and nets.

An earlier whole engine run on the layout of commit 6fcf9da, with the flops
joined to the first clk net at hand, passed every check, ``drc`` with 862
rules and ``record`` among them (setup +0.362 ns, hold +0.032 ns). The floorplan check
reads the placed DEF, which the groups join only after the tree, so its
figure is unchanged. The groups stand outside the label table's keep-out,
and the tightest gcell stays the same one, (129.6, 950.4) to (158.4, 979.2)
um, at 100% of the reduced capacity with no gcell over.

``equiv``, ``rtl`` and ``structure`` passed at both levels with no entry for
the spares: the spare flops and gates feed no output, and the open outputs
and tie nets are no finding. The spare flops are clocked registers, so
``constrained`` found no unclocked pin.

The own checks passed on the final layouts: four-state run (no control
output unknown), netlist BIST (clean and all 18 stuck macros), scan shift (4
and 16 chains) and the hand-off checks' bad inputs. The flat checks, run on
both levels' sign-off netlists and parasitics, read::

    PASS  skew slow_1p08V_125C             0.546 ns over 21220 registers (2.361 to 2.907 ns, func), limit 0.7 ns
    FAIL  setup func slow_1p08V_125C       worst slack -0.086 ns

against 0.304 ns and +0.021 ns on 056cde3. The latest arrivals are spare
flops on their own leaf buffers, so the skew grew by the wire from each
buffer to its flop. The failing paths are the exit lockups to
``scan_out``. On the layout before the last change of the reach
(``scan_lockup_out_15`` to ``scan_out[15]``, -0.073 ns) the latch was clocked
0.145 ns later than on 056cde3 while the required time moved 0.055 ns. The top's own run passes them, as before, so this is the gap between the
levels' runs and flat timing that the integration notes list as open, grown
on this layout. Its cause was not isolated: the top's tree was rebuilt from
a resynthesized netlist, and spare buffers hang on nets one level above its
leaves.

Groups ahead of the tree
========================

Merged with the timing views from sign-off parasitics, the layout above
(``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--release`` on a clean clone of
commit e9f640f) read flat setup -0.202 ns and flat skew 0.695 ns, with the
top's registers at 2.712 to 3.128 ns against the engines' 2.433 to
2.828 ns. The spare flops' leaf buffers and wires, hung on the finished tree,
had delayed whole subtrees of the top. The groups therefore go in after
placement and its timing repair, ahead of the tree (``PRE_CTS_TCL``), into
free sites only, and each spare flop joins ``clk`` as one more sink for the
tree builder. Every group now carries its flop, the ``buf_4`` is a plain
spare, and the stated flop count equals the group count (commit 5d8349b).

That cured the skew but not the exit lockup paths. The top's tree reaches
the south strip through chains of small buffers, and the latches there
arrived later than the mean of the flat design's registers, which the
``scan_out`` budget counts from. The top's flow now gives the latches of
each leaf a ``buf_8`` of their own on a net further up the tree (commit
56489dd). Three buffers up took some latches 0.54 ns ahead of the mean of
the port registers, over sign-off's 0.5 ns, so two buffers up stands.

.. list-table:: Trials on the merged design, flat check and sign-off figures
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Layout
     - top setup (sign-off)
     - flat setup
     - flat hold
     - flat skew
     - port skew
   * - flops hung on the finished tree (e9f640f)
     - +0.009
     - -0.202
     - -0.018
     - 0.695
     - pass
   * - groups ahead of the tree (5d8349b)
     - +0.087
     - -0.092
     - +0.052
     - 0.435
     - pass
   * - and exit lockup buffers three buffers up
     - pass
     - -0.074
     -
     -
     - 0.536, fail
   * - and two buffers up (56489dd)
     - +0.129
     - -0.057
     - +0.025
     - 0.456
     - pass

With the groups ahead of the tree the engine's sign-off setup slack is
+0.158 ns (was +0.381 ns without spares): the tree builder clusters the
spare flops with the rest, and repair after the tree then builds the label
table's ``page`` fanout differently. Hold is +0.064 ns. The top's flat setup
still fails on ``scan_out[0]`` to ``scan_out[3]``, whose latches sit below
engine 0, and the release runs' record gives the final figures.

Not checked
===========

* The top's function, decks and project groups were not run on the final
  top. Both levels' cell areas moved past the record's 2% (engine +2.3%,
  top +4.4%), the cost of the groups, so whole runs need ``--record``.
* The flat timing check fails on the exit lockup paths, as above.
* No spare was used in a trial metal change, and no version change was
  routed; both rest on the cells being present and named in the final
  netlist and DEF.
