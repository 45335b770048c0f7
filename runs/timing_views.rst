=======================================
Timing views that bound flat timing
=======================================

The top is laid out and signed off against the engine's Liberty views, and
the chip will time ``clu_top`` from its own. In release 1.0 both levels'
views came from the flow's nominal extraction, while sign-off times the slow
corner at 1.12 times the capacitance and the fast corner at 0.88, and the
flat study found the top's run up to 0.31 ns kinder than flat timing on
engine boundary paths (run record "clu_top: flat timing against the level
runs", gap 2). This record covers how the views are now written, how they
are compared with flat timing, and the top rebuilt against the engine's new
views.

Views
=====

Each corner's view of a level is written in a layout session of its own
(``scripts/timing_view.tcl``) on the netlist that sign-off timed, with the
parasitics that sign-off extracted for that corner and the level's view
constraints (``constraints/NAME/view.sdc``): the clocks, no uncertainty, no
port budgets, and the sign-off derates of 5% early and late on cells and
nets. The views' check arcs take the derate in, and their delay arcs are
written without it, which was seen by writing the engine's slow view with and
without the derates: every setup and hold table moved by 0.115 ns on
``hit_data[0]``, and the clock-to-output tables of ``rec_data[41]`` did not
move. The level above derates a view's delay arcs as it derates its own
cells, and never its check arcs. A view lumps the wire between an output's
driver and the pin into the pin's capacitance, so it hands the level above
a sharper slew than the distributed wire gives. ``scripts/view_guard.py``
therefore widens every output arc by 0.05 ns (late arcs later, early arcs
earlier) and every check by 0.02 ns.

``make abstract-engine`` writes the views this way once the engine's sign-off
run has extracted the final layout, and says so; otherwise, as in ``make
ci`` on the placed engine, it keeps the flow's own views and says that
instead. ``make abstract-top`` does the same for the top. ``make signoff``
now runs the engine's flow, the engine's sign-off run, ``abstract-engine``,
the top's flow, the top's sign-off run, ``abstract-top`` and the own
checks, in that order.

Comparison with flat timing
===========================

``make check-views`` compares each level's views with flat timing, in
``func`` and ``shift`` at the slow and fast corners. For every port group it
finds the worst path through the group's pins in two sessions that time the
same paths with the same mode SDC: one with the view in place, one flat. The
engine's views stand in the top as laid out (all four instances); the top's
stand in a netlist that holds ``clu_top`` alone, with the ports' driving
cell and load of the mode SDC. The port budgets count from the clock edge
in both sessions, so the difference of the two slacks is the difference of
the block's arcs on that path. A group whose path through the view has more
slack than flat, by more than 0.0005 ns, fails the check, as does a group
timed flat and not through the view.

The flat sessions read one SPEF of the whole design, written by
``scripts/flat_spef.py``, in which each net across an engine's edge is one
net. Read the usual way (the top's SPEF, then the engine's under each
instance path), the timer does not join the two parts: the top's part stays
on the top's net, which the engine's driver does not see, and the engine's
coupling at its port node is dropped. The engine output ``rec_data[41]`` of
``u_engine3`` was driven into 0.087 pF that way, against 0.142 pF in the
layout tool's own flat reading and 0.123 pF in the engine's own run before
any top wire. The joined SPEF writes coupling as capacitance to ground at its
own node, as the timer takes it: the engine's own sign-off figures were
unchanged to the microsecond when its SPEF was rewritten so.

The project's flat check (``check-flat-timing``) reads the parasitics the
usual way. On the rebuilt top its figures did not move with the joined SPEF
(every worst path lies inside one level), but its boundary paths are read
with part of their load missing.

.. list-table:: Groups whose path reads kinder through the view than flat
   :header-rows: 1

   * - Views
     - Top layout
     - ``clu_engine`` groups kinder
     - ``clu_top`` groups kinder
     - Largest kindness
   * - release 1.0 (flow's nominal extraction)
     - 056cde3
     - 41 of 72
     - 40 of 68
     - 0.311 ns (engine ``rec_data``, slow); 0.565 ns (top ``test_mode``,
       slow ``shift``, the view written with ``test_mode`` held at 0)
   * - sign-off parasitics, no guards
     - 056cde3
     - 17 of 72
     - 28 of 68
     - 0.008 ns (engine ``rec_ready`` hold, slow); 0.004 ns (top TAP
       inputs, slow)
   * - sign-off parasitics, guards
     - 056cde3
     - none
     - none
     - every group at least 0.012 ns harsher
   * - sign-off parasitics, guards (top's hold 0.05 ns)
     - rebuilt against the new engine views
     - none
     - none
     - every port at least 0.015 ns harsher (engine ``rec_ready`` hold,
       top ``scan_in[1]`` hold, both slow)

Each row counts groups, checks, modes and corners together (for the engine
10 groups with two checks each, less those that a mode holds constant). The
first three rows took the worst path through each group as a whole (commit
d8e82e2); the last compares each port through all its instances (commit
9efa7df). Port by port, the top's views with 0.02 ns on hold read
``scan_in[1]`` 0.014 ns kinder than flat at the slow corner, which is why the
top's hold guard is 0.05 ns. The release 1.0 figure for the engine's record
bus is the same 0.31 ns as gap 2 of the flat study.

The tables below are ``make check-views`` on commit 9efa7df with the rebuilt
top, each group at its port closest to flat. For an output, ``max`` is the
late path through the port and ``min`` the early one. The difference is the
view's slack less the flat slack, so a negative difference is a harsher view.

.. csv-table:: ``clu_engine`` views in the rebuilt top: the port of each group closest to flat, slack in ns
   :header: group, check, corner, mode, port, view, flat, difference

   "hit_data, hit_valid", setup, slow, func, ``hit_data[18]``, 4.4664, 4.4843, -0.0180
   "hit_data, hit_valid", hold, slow, func, ``hit_data[12]``, 0.9399, 0.9606, -0.0207
   "hit_ready", max, slow, func, ``hit_ready``, 1.0166, 1.0686, -0.0519
   "hit_ready", min, slow, func, ``hit_ready``, 1.3419, 1.3858, -0.0438
   "rec_data, rec_valid", max, slow, func, ``rec_data[52]``, 1.6100, 1.6506, -0.0406
   "rec_data, rec_valid", min, slow, func, ``rec_data[28]``, 1.4447, 1.4869, -0.0422
   "rec_ready", setup, slow, func, ``rec_ready``, 2.4818, 2.5031, -0.0213
   "rec_ready", hold, slow, func, ``rec_ready``, 2.2339, 2.2492, -0.0152
   "rst_n", setup, slow, func, ``rst_n``, 0.2673, 0.2853, -0.0181
   "rst_n", hold, slow, func, ``rst_n``, 2.3464, 2.3678, -0.0214
   "scan_out", max, slow, func, ``scan_out[1]``, 1.5415, 1.5963, -0.0548
   "scan_out", min, slow, func, ``scan_out[0]``, 0.9145, 0.9609, -0.0465
   "bist_start", setup, slow, func, ``bist_start``, 2.8214, 2.8397, -0.0184
   "bist_start", hold, slow, func, ``bist_start``, 1.6531, 1.6768, -0.0237
   "bist_done, bist_fail", max, slow, func, ``bist_done``, 2.1339, 2.1879, -0.0540
   "bist_done, bist_fail", min, slow, func, ``bist_fail[1]``, 1.7033, 1.7488, -0.0454
   "hit_data, hit_valid", setup, slow, shift, ``hit_data[18]``, 17.3243, 17.3423, -0.0180
   "hit_data, hit_valid", hold, slow, shift, ``hit_data[12]``, 0.9398, 0.9606, -0.0207
   "hit_ready", max, slow, shift, ``hit_ready``, 13.8746, 13.9266, -0.0519
   "hit_ready", min, slow, shift, ``hit_ready``, 1.3419, 1.3857, -0.0438
   "rec_data, rec_valid", max, slow, shift, ``rec_data[52]``, 14.4680, 14.5086, -0.0406
   "rec_data, rec_valid", min, slow, shift, ``rec_data[28]``, 1.4447, 1.4869, -0.0422
   "rec_ready", setup, slow, shift, ``rec_ready``, 15.3398, 15.3611, -0.0213
   "rec_ready", hold, slow, shift, ``rec_ready``, 2.2338, 2.2491, -0.0152
   "rst_n", setup, slow, shift, ``rst_n``, 6.6141, 6.6322, -0.0181
   "rst_n", hold, slow, shift, ``rst_n``, 0.9060, 0.9274, -0.0214
   "scan_in", setup, slow, shift, ``scan_in[1]``, 6.8421, 6.8588, -0.0168
   "scan_in", hold, slow, shift, ``scan_in[1]``, -0.5122, -0.4924, -0.0198
   "scan_out", max, slow, shift, ``scan_out[1]``, 7.9705, 8.0252, -0.0548
   "scan_out", min, slow, shift, ``scan_out[0]``, 0.9145, 0.9609, -0.0465
   "scan_en, test_mode", setup, slow, shift, ``scan_en``, 8.4370, 8.4559, -0.0189
   "scan_en, test_mode", hold, slow, shift, ``scan_en``, -0.9496, -0.9293, -0.0203
   "bist_start", setup, slow, shift, ``bist_start``, 15.6793, 15.6976, -0.0184
   "bist_start", hold, slow, shift, ``bist_start``, 1.6531, 1.6768, -0.0237
   "bist_done, bist_fail", max, slow, shift, ``bist_done``, 14.9919, 15.0459, -0.0540
   "bist_done, bist_fail", min, slow, shift, ``bist_fail[1]``, 1.7033, 1.7488, -0.0454
   "hit_data, hit_valid", setup, fast, func, ``hit_data[15]``, 6.0346, 6.0511, -0.0165
   "hit_data, hit_valid", hold, fast, func, ``hit_data[12]``, 0.2738, 0.2943, -0.0205
   "hit_ready", max, fast, func, ``hit_ready``, 4.6260, 4.6788, -0.0529
   "hit_ready", min, fast, func, ``hit_ready``, 0.4532, 0.4993, -0.0461
   "rec_data, rec_valid", max, fast, func, ``rec_data[50]``, 4.8573, 4.8889, -0.0316
   "rec_data, rec_valid", min, fast, func, ``rec_data[25]``, 0.4604, 0.5037, -0.0432
   "rec_ready", setup, fast, func, ``rec_ready``, 5.2516, 5.2728, -0.0212
   "rec_ready", hold, fast, func, ``rec_ready``, 0.7417, 0.7594, -0.0177
   "rst_n", setup, fast, func, ``rst_n``, 4.1704, 4.1887, -0.0183
   "rst_n", hold, fast, func, ``rst_n``, 0.8439, 0.8756, -0.0317
   "scan_out", max, fast, func, ``scan_out[2]``, 2.5050, 2.5600, -0.0550
   "scan_out", min, fast, func, ``scan_out[0]``, 0.3649, 0.4119, -0.0469
   "bist_start", setup, fast, func, ``bist_start``, 5.4514, 5.4702, -0.0188
   "bist_start", hold, fast, func, ``bist_start``, 0.4329, 0.4545, -0.0216
   "bist_done, bist_fail", max, fast, func, ``bist_fail[0]``, 5.5723, 5.6253, -0.0530
   "bist_done, bist_fail", min, fast, func, ``bist_fail[1]``, 0.6597, 0.7067, -0.0469
   "hit_data, hit_valid", setup, fast, shift, ``hit_data[15]``, 18.8926, 18.9091, -0.0165
   "hit_data, hit_valid", hold, fast, shift, ``hit_data[12]``, 0.2738, 0.2943, -0.0205
   "hit_ready", max, fast, shift, ``hit_ready``, 17.4840, 17.5368, -0.0528
   "hit_ready", min, fast, shift, ``hit_ready``, 0.4532, 0.4993, -0.0461
   "rec_data, rec_valid", max, fast, shift, ``rec_data[50]``, 17.7153, 17.7469, -0.0316
   "rec_data, rec_valid", min, fast, shift, ``rec_data[25]``, 0.4604, 0.5037, -0.0432
   "rec_ready", setup, fast, shift, ``rec_ready``, 18.1095, 18.1307, -0.0212
   "rec_ready", hold, fast, shift, ``rec_ready``, 0.7417, 0.7594, -0.0178
   "rst_n", setup, fast, shift, ``rst_n``, 9.8080, 9.8263, -0.0183
   "rst_n", hold, fast, shift, ``rst_n``, 0.0925, 0.1132, -0.0207
   "scan_in", setup, fast, shift, ``scan_in[1]``, 8.7401, 8.7562, -0.0161
   "scan_in", hold, fast, shift, ``scan_in[3]``, -0.4332, -0.4134, -0.0199
   "scan_out", max, fast, shift, ``scan_out[1]``, 9.0048, 9.0598, -0.0550
   "scan_out", min, fast, shift, ``scan_out[0]``, 0.3649, 0.4119, -0.0469
   "scan_en, test_mode", setup, fast, shift, ``test_mode``, 10.3899, 10.4087, -0.0189
   "scan_en, test_mode", hold, fast, shift, ``scan_en``, -0.5900, -0.5701, -0.0199
   "bist_start", setup, fast, shift, ``bist_start``, 18.3094, 18.3282, -0.0188
   "bist_start", hold, fast, shift, ``bist_start``, 0.4329, 0.4545, -0.0216
   "bist_done, bist_fail", max, fast, shift, ``bist_fail[0]``, 18.4303, 18.4833, -0.0530
   "bist_done, bist_fail", min, fast, shift, ``bist_fail[1]``, 0.6597, 0.7067, -0.0469

.. csv-table:: ``clu_top`` views alone: the port of each group closest to flat, slack in ns
   :header: group, check, corner, mode, port, view, flat, difference

   "hitN_data, hitN_valid", setup, slow, func, ``hit2_data[27]``, 5.0659, 5.0838, -0.0180
   "hitN_data, hitN_valid", hold, slow, func, ``hit2_data[4]``, -2.0979, -2.0498, -0.0480
   "hitN_ready", max, slow, func, ``hit2_ready``, -0.2837, -0.2289, -0.0547
   "hitN_ready", min, slow, func, ``hit2_ready``, 3.3934, 3.4392, -0.0458
   "cluster_data, cluster_valid", max, slow, func, ``cluster_data[43]``, -0.6500, -0.5955, -0.0545
   "cluster_data, cluster_valid", min, slow, func, ``cluster_data[30]``, 3.5941, 3.6397, -0.0456
   "cluster_ready", setup, slow, func, ``cluster_ready``, 3.1645, 3.1882, -0.0236
   "cluster_ready", hold, slow, func, ``cluster_ready``, -2.1189, -2.0725, -0.0463
   "scan_in", setup, slow, func, ``scan_in[5]``, 5.0473, 5.0654, -0.0181
   "scan_in", hold, slow, func, ``scan_in[1]``, -1.5930, -1.5773, -0.0158
   "scan_out", max, slow, func, ``scan_out[10]``, -2.4831, -2.4267, -0.0564
   "scan_out", min, slow, func, ``scan_out[5]``, 6.0467, 6.0945, -0.0478
   "tap_tms, tap_tdi", setup, slow, func, ``tap_tms``, 28.3874, 28.4062, -0.0187
   "tap_tms, tap_tdi", hold, slow, func, ``tap_tdi``, -0.1788, -0.1275, -0.0513
   "tap_tdo", max, slow, func, ``tap_tdo``, 3.7082, 3.7627, -0.0545
   "tap_tdo", min, slow, func, ``tap_tdo``, 25.8047, 25.8513, -0.0466
   "hitN_data, hitN_valid", setup, slow, shift, ``hit2_data[27]``, 17.9239, 17.9418, -0.0180
   "hitN_data, hitN_valid", hold, slow, shift, ``hit2_data[4]``, -2.0979, -2.0498, -0.0480
   "hitN_ready", max, slow, shift, ``hit2_ready``, 12.5743, 12.6291, -0.0547
   "hitN_ready", min, slow, shift, ``hit1_ready``, 3.1291, 3.1749, -0.0457
   "cluster_data, cluster_valid", max, slow, shift, ``cluster_data[43]``, 12.2081, 12.2624, -0.0544
   "cluster_data, cluster_valid", min, slow, shift, ``cluster_data[30]``, 3.5941, 3.6396, -0.0455
   "cluster_ready", setup, slow, shift, ``cluster_ready``, 16.0225, 16.0462, -0.0236
   "cluster_ready", hold, slow, shift, ``cluster_ready``, -2.1189, -2.0725, -0.0463
   "scan_in", setup, slow, shift, ``scan_in[5]``, 12.7621, 12.7802, -0.0181
   "scan_in", hold, slow, shift, ``scan_in[1]``, -1.5930, -1.5773, -0.0158
   "scan_out", max, slow, shift, ``scan_out[14]``, -1.1993, -1.1429, -0.0565
   "scan_out", min, slow, shift, ``scan_out[5]``, 12.4757, 12.5235, -0.0478
   "scan_en, test_mode", setup, slow, shift, ``scan_en``, 8.4150, 8.4559, -0.0409
   "scan_en, test_mode", hold, slow, shift, ``test_mode``, -0.9262, -0.8918, -0.0344
   "tap_tms, tap_tdi", setup, slow, shift, ``tap_tms``, 28.3874, 28.4062, -0.0187
   "tap_tms, tap_tdi", hold, slow, shift, ``tap_tdi``, -0.1788, -0.1275, -0.0513
   "tap_tdo", max, slow, shift, ``tap_tdo``, 3.7082, 3.7627, -0.0545
   "tap_tdo", min, slow, shift, ``tap_tdo``, 25.8047, 25.8513, -0.0466
   "hitN_data, hitN_valid", setup, fast, func, ``hit2_data[27]``, 4.3267, 4.3456, -0.0189
   "hitN_data, hitN_valid", hold, fast, func, ``hit2_data[4]``, -0.9856, -0.9367, -0.0489
   "hitN_ready", max, fast, func, ``hit2_ready``, 2.0491, 2.1030, -0.0539
   "hitN_ready", min, fast, func, ``hit3_ready``, 1.4628, 1.5089, -0.0462
   "cluster_data, cluster_valid", max, fast, func, ``cluster_data[7]``, 1.4875, 1.5409, -0.0534
   "cluster_data, cluster_valid", min, fast, func, ``cluster_data[22]``, 1.4549, 1.5012, -0.0463
   "cluster_ready", setup, fast, func, ``cluster_ready``, 3.3547, 3.3767, -0.0221
   "cluster_ready", hold, fast, func, ``cluster_ready``, -0.9938, -0.9456, -0.0482
   "scan_in", setup, fast, func, ``scan_in[2]``, 4.5503, 4.5692, -0.0189
   "scan_in", hold, fast, func, ``scan_in[1]``, -0.8468, -0.8161, -0.0308
   "scan_out", max, fast, func, ``scan_out[10]``, -0.7868, -0.7337, -0.0531
   "scan_out", min, fast, func, ``scan_out[3]``, 4.5760, 4.6233, -0.0473
   "tap_tms, tap_tdi", setup, fast, func, ``tap_tdi``, 29.6607, 29.6798, -0.0192
   "tap_tms, tap_tdi", hold, fast, func, ``tap_tms``, -0.1356, -0.0847, -0.0509
   "tap_tdo", max, fast, func, ``tap_tdo``, 4.3048, 4.3581, -0.0533
   "tap_tdo", min, fast, func, ``tap_tdo``, 25.2830, 25.3303, -0.0473
   "hitN_data, hitN_valid", setup, fast, shift, ``hit2_data[27]``, 17.1847, 17.2036, -0.0189
   "hitN_data, hitN_valid", hold, fast, shift, ``hit2_data[4]``, -0.9856, -0.9367, -0.0489
   "hitN_ready", max, fast, shift, ``hit2_ready``, 14.9071, 14.9610, -0.0539
   "hitN_ready", min, fast, shift, ``hit3_ready``, 1.4628, 1.5089, -0.0462
   "cluster_data, cluster_valid", max, fast, shift, ``cluster_data[7]``, 14.3456, 14.3989, -0.0533
   "cluster_data, cluster_valid", min, fast, shift, ``cluster_data[22]``, 1.4549, 1.5012, -0.0463
   "cluster_ready", setup, fast, shift, ``cluster_ready``, 16.2127, 16.2347, -0.0221
   "cluster_ready", hold, fast, shift, ``cluster_ready``, -0.9938, -0.9456, -0.0482
   "scan_in", setup, fast, shift, ``scan_in[2]``, 12.2651, 12.2840, -0.0188
   "scan_in", hold, fast, shift, ``scan_in[1]``, -0.8468, -0.8161, -0.0308
   "scan_out", max, fast, shift, ``scan_out[10]``, 0.4990, 0.5521, -0.0531
   "scan_out", min, fast, shift, ``scan_out[3]``, 11.0050, 11.0523, -0.0473
   "scan_en, test_mode", setup, fast, shift, ``scan_en``, 10.5489, 10.5892, -0.0403
   "scan_en, test_mode", hold, fast, shift, ``test_mode``, -0.6119, -0.5734, -0.0385
   "tap_tms, tap_tdi", setup, fast, shift, ``tap_tdi``, 29.6607, 29.6798, -0.0192
   "tap_tms, tap_tdi", hold, fast, shift, ``tap_tms``, -0.1356, -0.0847, -0.0509
   "tap_tdo", max, fast, shift, ``tap_tdo``, 4.3048, 4.3581, -0.0533
   "tap_tdo", min, fast, shift, ``tap_tdo``, 25.2830, 25.3303, -0.0473


Top rebuilt against the new views
=================================

The engine's layout and its sign-off run are those of the hand-off build of
commit 056cde3 (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``). On
that build, commit d8e82e2 ran ``make abstract-engine`` (views from the
engine's sign-off parasitics), then ``make place-top cts-top grt-top
route-top finish-top NUM_CORES=4 TOP_THREADS=4``, which synthesized the top
again against the new slow view, and ``signoff run signoff/clu_top.toml -j
4``.

The first placement stopped in scan stitching, with the stitching script's
own message::

    _1507_ before u_engine0/scan_in[1] takes no input from scan_in[1]

Timing repair in global placement had put an inverter pair between the
``scan_in[1]`` port and the gate that holds the engine's scan input at 0,
and the stitching script followed only buffers from a port. It now follows
inverter pairs too (commit 8987f85), and the layout ran through.

.. list-table:: The top against the engine views
   :header-rows: 1

   * - Engine views
     - Flow, global route (worst slack)
     - Sign-off setup (func, slow)
     - Sign-off hold (fast)
     - Flat check setup / hold
   * - release 1.0
     - -0.17 ns
     - +0.067 ns
     - +0.085 ns
     - +0.021 / +0.056 ns
   * - sign-off parasitics, guards
     - -0.06 ns
     - +0.215 ns
     - +0.076 ns
     - +0.068 / +0.053 ns

The first row is the hand-off build of 056cde3. The top's whole sign-off run
on the rebuilt layout (``signoff run signoff/clu_top.toml -j 4``, without
``--release``, so with the kit's extra DRC rules) passed 30 checks, DRC and
LVS among them, and failed ``record`` alone::

    fail setup_slack_ns: 0.21467, recorded as 0.067023 (within 0.143)
    fail wire_length_um: 1.3347e+06, recorded as 1.3622e+06 (within 2.72e+04)

Both moved with the rebuild: the top was synthesized again against the new
slow view, which changed its netlist (13,530 cells against 13,447) and its
routes, and the worst setup path, ``scan_lockup_out_3`` to ``scan_out[3]``,
now counts its budget from ``u_queue.cluster_data[35]``, whose clock arrives 0.17 ns later
than that of ``u_lane1.entry2[29]`` in release 1.0. The top closes against
the honest engine views with no change to its flow beyond the scan
stitching.

Does the top's run bound flat timing?
=====================================

On paths through the engines, yes: every engine port reads at least
0.015 ns tighter in the top's run, with the engine views, than flat, in
``func`` and ``shift`` at both corners. The paths that lie in
the top alone are timed the same in both, except where a port budget counts
from the mean clock arrival (gap 1 of the flat study): the top's run counts
from the top's registers, flat timing from both levels'. On the rebuilt top
the worst flat path is ``scan_lockup_out_3`` to ``scan_out[3]`` at +0.068
ns, and the same path reads +0.215 ns in the top's run, since its budget
counts from ``u_queue.cluster_data[35]`` (clock at 2.687 ns) and the flat
one from a register of engine 1 (2.540 ns). The data arrival is 6.547 ns in
both.

Not checked
===========

- The typical corner, and the ``capture`` and ``bist`` modes, are not
  compared. Their constraints equal those of ``func`` but for case analysis.
- The comparison is by group, on the worst path through each group's pins;
  a pin whose own difference is kinder while the group's worst path is not
  would pass. An earlier form of the check, pin by pin, read up to 0.035 ns
  on one pin (``rec_data[54]`` at the fast corner, from the slew at the
  pin), which the guards cover. It was dropped because the timer's slack at
  a pin did not always agree with its own path report through that pin.
- The top's views are compared with the ports' driving cell and load of the
  mode SDC, not with a chip's real wiring.
