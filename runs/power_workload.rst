=====================
Power at the workload
=====================

Release 1.3 (commit 086bb07) draws 170.29 mW at the top, of which the four
engines take 141.56 mW (35.39 mW each) and the top's own logic and macros
28.75 mW. Release 1.4 keeps revision C's function and aims at 145 mW for the
top and 30.0 mW for an engine. This record splits the power of release 1.3
by unit and group, counts the registers behind clock gates, lists the levers
with what each should save, and gives the plan that the later attempts
follow.

Source of the figures
=====================

The figures come from the sign-off power checks of the release-form run of
086bb07 (run record "Release 1.3 runs"): the engine as the top merges it and
the top. Each check simulates the workload on the final netlist, annotates
every pin's activity and reports each instance's power with extracted
parasitics at the typical corner. ``scripts/power_table.py`` reads that
instance table, the annotated activity and the level's final netlist, and
writes the tables below (they are its output, pasted). It traces the clock
net from the ``clk`` port through repeaters and clock gates, so a register is
gated when a clock gate lies between it and the port. It sorts each cell
into a group by its kind: clock-network cells, registers and latches,
macros, and all other logic. The sign-off groups differ from these by under
0.001 mW (the check reports 9.81 mW clock, 19.51 sequential, 3.01
combinational and 3.05 macro for the engine). "(clock root)" is the tree
from the port to the first clock gate or register, "(level)" the cells that
synthesis or layout put at the level itself (repair, hold and port buffers,
the spare cells and the scan enable tree).

Command::

    python3 scripts/power_table.py --instances power/instances.tsv \
        --activity activity/activity.tcl --netlist 6_final.v --title "Engine, release 1.3"

Engine
======

==================  =====  ==========  =============  =====  ======
unit                clock  sequential  combinational  macro  total
==================  =====  ==========  =============  =====  ======
(clock root)        9.226  0.000       0.000          0.000  9.226
u_label_table       0.029  7.373       0.197          0.000  7.600
u_labeler           0.381  4.639       0.133          0.000  5.153
u_accumulator       0.115  3.855       0.606          0.000  4.576
(level)             0.000  0.518       1.955          0.000  2.473
u_label_bank1       0.000  0.407       0.004          1.096  1.507
u_label_bank0       0.000  0.403       0.004          1.080  1.487
u_record_bank_high  0.000  0.363       0.001          0.442  0.805
u_record_bank_low   0.000  0.364       0.001          0.436  0.801
u_closer            0.015  0.401       0.049          0.000  0.465
u_fold_queue        0.000  0.422       0.012          0.000  0.434
u_input_fifo        0.028  0.334       0.025          0.000  0.388
u_decode            0.016  0.167       0.003          0.000  0.186
u_bist_label        0.000  0.122       0.011          0.000  0.133
u_bist_record       0.000  0.123       0.008          0.000  0.130
u_test_hold         0.000  0.024       0.000          0.000  0.024
all                 9.809  19.514      3.008          3.054  35.386
==================  =====  ==========  =============  =====  ======

Internal power is 27.63 mW, switching 7.71 mW and leakage 0.05 mW.

==================  =====  ========  ====  =======  ==================  =============
unit                gated  gated mW  free  free mW  free toggles/cycle  free under 2%
==================  =====  ========  ====  =======  ==================  =============
u_label_table       180    0.095     1228  7.279    0.0015              1209
u_labeler           798    0.876     633   3.763    0.0071              590
u_accumulator       81     0.356     501   3.499    0.0865              147
(level)             0      0.000     70    0.518    0.0000              70
u_label_bank1       0      0.000     66    0.407    0.0120              49
u_label_bank0       0      0.000     66    0.403    0.0113              50
u_fold_queue        64     0.020     74    0.401    0.0002              74
u_record_bank_low   0      0.000     66    0.364    0.0142              40
u_record_bank_high  0      0.000     66    0.363    0.0134              43
u_closer            300    0.107     45    0.294    0.0409              12
u_bist_record       8      0.001     20    0.122    0.0000              20
u_bist_label        8      0.000     20    0.122    0.0000              20
u_input_fifo        216    0.228     13    0.106    0.1610              2
u_decode            55     0.069     15    0.098    0.0333              13
u_test_hold         0      0.000     4     0.024    0.0000              4
all                 1710   1.752     2887  17.762   0.0199              2343
==================  =====  ========  ====  =======  ==================  =============

The engine has 236 clock gates and 1,248 clock tree repeaters. "Toggles" is
the mean number of changes of a register's output per clock cycle.

The registers and the clock tree take 29.32 mW of the 35.39. A free-running
scan flop draws 6.2 uW on average, nearly all of it internal power of its
clock pin, while one behind a gate draws 1.0 uW and a gate itself 3.1 uW.
The root of the tree (9.23 mW) drives 2,887 free flops (70 of them spare
flops) and 236 gates, which is 2.9 uW for each sink it feeds. Of the free
flops 2,343 change in under 2% of the cycles. The largest groups are these:

================================  =====  =====  =========================================
registers                         flops  mW     why they are free
================================  =====  =====  =========================================
label table ``root``              560    3.35   one 7-bit enable per label, under 8 bits
labeler ``cur_flags``             512    3.06   each bit has its own set condition
label table ``batch``, ``stream``  320    1.87   one 2-bit enable each per label
label table single-bit flags      320    1.88   ``closing``, ``allocated``, ``touched``,
                                                ``entry_page``, one enable per bit
SRAM read data registers          256    1.49   no enable: they load every cycle
accumulator stage data            416    2.85   no enable: they load every cycle
spare flops                       70     0.52   clocked, unused
================================  =====  =====  =========================================

Synthesis gates a set of registers that share an enable only from 8 bits
on, and reports 1,901 bits left in smaller sets (SEQ-011).

Top
===

================  =====  ==========  =============  =====  ======
unit              clock  sequential  combinational  macro  total
================  =====  ==========  =============  =====  ======
(clock root)      7.480  0.000       0.000          0.000  7.480
u_centroid        0.000  5.530       0.808          0.000  6.338
u_arbiter         0.000  4.185       0.222          0.000  4.406
(level)           0.000  0.922       1.335          0.000  2.257
u_queue           0.000  1.993       0.248          0.000  2.242
u_lane0           0.000  0.928       0.069          0.000  0.997
u_lane3           0.000  0.925       0.068          0.000  0.994
u_lane2           0.000  0.926       0.050          0.000  0.975
u_lane1           0.000  0.917       0.053          0.000  0.970
u_queue_high      0.000  0.400       0.000          0.315  0.715
u_queue_low       0.000  0.399       0.000          0.311  0.710
u_min_pixels      0.000  0.187       0.003          0.000  0.189
u_bist            0.000  0.176       0.000          0.000  0.176
u_queue_bist      0.000  0.173       0.000          0.000  0.173
u_align           0.000  0.054       0.000          0.000  0.054
u_tap             0.000  0.041       0.010          0.000  0.051
u_reset_sync      0.000  0.015       0.000          0.000  0.015
u_reset_sync_tck  0.000  0.003       0.000          0.000  0.003
all               7.480  17.774      2.865          0.626  28.745
================  =====  ==========  =============  =====  ======

Internal power is 21.79 mW, switching 6.89 mW and leakage 0.07 mW. The four
engines add 141.56 mW as macros.

================  =====  ========  ====  =======  ==================  =============
unit              gated  gated mW  free  free mW  free toggles/cycle  free under 2%
================  =====  ========  ====  =======  ==================  =============
u_centroid        0      0.000     805   5.530    0.0805              218
u_arbiter         0      0.000     750   4.185    0.0204              661
u_queue           0      0.000     356   1.993    0.0252              304
u_lane0           0      0.000     153   0.928    0.0399              76
u_lane2           0      0.000     153   0.926    0.0396              75
u_lane3           0      0.000     153   0.925    0.0399              76
(level)           0      0.000     132   0.922    0.0050              125
u_lane1           0      0.000     153   0.917    0.0400              76
u_queue_high      0      0.000     66    0.400    0.0000              66
u_queue_low       0      0.000     66    0.399    0.0000              66
u_min_pixels      0      0.000     31    0.187    0.0000              31
u_bist            0      0.000     29    0.176    0.0000              29
u_queue_bist      0      0.000     28    0.173    0.0000              28
u_align           0      0.000     9     0.054    0.0000              9
u_tap             0      0.000     71    0.041    0.0000              71
u_reset_sync      0      0.000     2     0.015    0.0000              2
u_reset_sync_tck  0      0.000     2     0.003    0.0000              2
all               0      0.000     2959  17.774   0.0386              1915
================  =====  ========  ====  =======  ==================  =============

The top has 7 clock gates, all in the TAP on ``tck``, and 544 clock tree
repeaters. No ``clk`` register of the top is gated: synthesis reports 268
bits with a late or untimed enable and takes none of the others as
candidates (SEQ-011), although the arbiter's record buffer (536 bits), the
lane slices' entries (384), the queue's staging (256) and the SRAM read data
registers (128) change in 1% to 4% of the cycles.

Levers
======

Each estimate takes 5.0 uW for a flop that moves behind a gate, 3.1 uW for
each new gate and 2.9 uW for each sink taken off the clock tree (2.3 uW at
the top), from the tables above. Glitches are not counted by the power
check, so nothing is claimed from them.

=====  ==========================================================  ===================
lever  change                                                       estimate
=====  ==========================================================  ===================
L1     synthesis gates sets of two bits and more (engine: 2,796     engine 5.6 mW
       bits behind 724 gates in the trial synthesis, against 1,710
       behind 236)
L2     labeler ``cur_flags``: one enable per stream word, set at a  engine 3.4 mW
       clear, a shift or a write of that stream (open in about
       14% to 18% of the cycles)
L3     SRAM read data registers load only in the cycle after a      engine 1.3 mW,
       read of their port (label banks read on port A only, so      top 0.9 mW
       their port B registers load only in BIST)
L4     label table single-bit flags as words with one enable each   engine 1.2 mW
       (``allocated``, ``closing``, ``touched``; open in about 15%,
       38% and 48% of the cycles)
L5     spare flops behind one clock gate that stays closed          engine 0.6 mW,
       (dropped: the spare cells' clock joins ``clk``)              top 0.9 mW
L6     stage data of the accumulator and the dividers load only     engine 1.0 mW,
       with a valid stage                                           top 2.0 mW
L7     a unit gate for the BIST logic and the test hold while no    engine 0.3 mW,
       run is on                                                    top 0.4 mW
L8     SRAM accesses that no later stage uses (reads in the two     under 0.1 mW
       lost cycles of a change and while a lane waits)
L9     clock tree: fewer sinks on the root once L1 to L5 are in;    counted in L1 to L5
       gates placed near the root of the branches that they cut
L10    cell sizing on paths with positive slack                     under 0.3 mW
T1     the top's own registers gated: record buffer, lane entries,  top 8 to 9 mW
       queue staging (about 1,180 flops beside L3's 128)
=====  ==========================================================  ===================

L1 to L4 together should take the engine from 35.4 to about 23.8 mW, and the
top to about 4 x 23.8 + 28.7 - 0.9 = 123 mW, within both goals without T1.
The estimates of L2 and L4 carry the share of cycles in which each new gate
opens, counted from the workload's lane words (design review, P4).
L8 is small because the macros take 3.05 mW in all and the two lost cycles
of a change are a small share of the workload's cycles. L6 needs every
reader of a stage register to be qualified by its valid bit, which the
accumulator's forwarding compares do not all show, so it waits for a later
attempt. L7 saves little, because L1 already gates most of the BIST
engines' state.

Plan
====

#. Attempt 1: L1 alone, a setting of synthesis. It changes no RTL.
#. Attempt 2: L2 to L4, enables in the RTL (one statement per line). Every
   new enable group is argued in the specification, section Clocking and
   power. No clock gate is instantiated in the RTL: synthesis infers each
   gate from the enable, with its test enable on ``scan_en``.
#. Attempt 3, if a goal is still short: L6, L9 and T1.

The enable groups of attempt 2:

==================================  =================================================  ===========================================
register                            loads when                                         why holding it is safe
==================================  =================================================  ===========================================
labeler ``cur_flags[s]``            a clear or a shift of stream s, or a write of      in any other cycle the next word equals the
(128 bits a stream)                 stream s                                           present one
SRAM wrapper ``a_dout``,            the cycle after a read of that port (functional    the macro's output changes only at an edge
``b_dout`` (32 bits each)           or BIST, by the port that BIST_EN selects)         that reads, so the register would load its
                                                                                       own value
label table ``allocated`` (80)      ``new_entry`` or ``release_root``                  only an entry written or a root released
                                                                                       changes a bit
label table ``closing`` (80)        ``new_entry``, ``mark`` or ``release_root``        only these change a bit
label table ``touched`` (80)        ``new_entry``, a mark of the next column, or a     a pending touch of a root already touched,
                                    pending touch of a root not yet touched            with no mark, loads the same word
==================================  =================================================  ===========================================

Each attempt is judged on the engine's clock-tree database with the
workload's register activity, then on the routed design with the sign-off
power check, and its power by group and unit, timing, skew and area go into
this record.

The engine's supply straps are placed again in the same release: its last
TopMetal1 VDD strap stands 75 um from the east edge, and the straps are
placed so that neither edge stands more than half a pitch from a strap of
each rail.

Attempts
========

Attempt 1 (commit af5f6f9) changed only the synthesis setting: sets of two
bits and more get a gate. It built the engine to routing and ran the
sign-off power check alone (``signoff run --only power``) on it. Attempt 2
(commit 2f6279a) added the enables of L2 to L4 and was measured the same
way. Its TopMetal1 straps had lost their VSS half, so only its power stands;
the straps were mended in commit 52ffd28. Attempt 2b kept the labeler's next
flag word as a wire, since synthesis had folded that word's enable into each
bit and left its 512 flops free. A trial synthesis then gated 3,804 bits
behind 932 gates, but the engine's cells grew by 2,000 um2 (410,668 against
408,680), its outline derived for 52% grew to 883.20 x 1,992.06 um
(1,759,387 um2, over the specification's 1,757,500), and the spare grid held
69 groups, one short of the 70 that the settings state, so the clock-tree
step stopped (FLW-0922). It was taken back (commit b0ec029), and the revert
took the paired straps with it, since both had gone into one commit. The
release build column is a whole ``make signoff`` of b0ec029 from a clean
clone: attempt 2's RTL with release 1.3's straps.

Engine, routed, sign-off power at the workload (mW):

=============  =========  =========  ==========  =========
group          1.3        attempt 1  attempt 2   b0ec029
                                                 build
=============  =========  =========  ==========  =========
clock          9.81       10.52      10.17       10.81
sequential     19.51      13.36      11.31       11.34
combinational  3.01       2.94       2.98        2.99
macro          3.05       3.05       3.05        3.05
total          35.39      29.86      27.51       28.19
=============  =========  =========  ==========  =========

==========================  =========  =========  ==========  =========
engine                      1.3        attempt 1  attempt 2   b0ec029
                                                              build
==========================  =========  =========  ==========  =========
clock gates                 236        724        828         828
gated flops                 1,710      2,796      3,292       3,292
free flops                  2,887      1,801      1,313       1,313
clock tree repeaters        1,248      1,290      1,854       1,196
synthesized cells, um2      408,664    404,274    408,680     408,680
setup, slow (flow), ns      +0.391     +0.693     +0.723      +0.142 (sign-off)
hold, fast (flow), ns       +0.076     +0.080     +0.070      +0.077 (sign-off)
utilization at routing, %   52.54      52.47      52.93       52.63 (sign-off)
==========================  =========  =========  ==========  =========

By unit, the label table fell from 7.60 to 1.26 mW (1,380 of its 1,408
flops gated), the SRAM wrappers from 4.60 to 3.57 mW together (their read
data registers now load only after a read), and the fold queue from 0.43 to
0.18 mW. The labeler (4.98 mW) and the accumulator (4.66 mW) hardly moved:
the labeler's current-column flags stay free, as above, and the accumulator's
stage data has no enable (L6). The root of the clock tree grew from 9.23 to
9.86 mW, since 828 gates are now its sinks in place of the flops they
took off it, and each gate draws 3.1 uW.

The clock-tree estimate of ``make power-stage-engine`` read 32.67 mW on
release 1.3's tree database, 29.54 mW on attempt 1's and 28.28 mW on the
build of b0ec029's, against 35.39, 29.86 and 28.19 mW at sign-off. It misses
release 1.3's free flops by about 2.7 mW and takes logic activity by
propagation, so it ranks ideas but does not stand for the sign-off figure.
Attempt 2's straps broke before its estimate was run.

The build of b0ec029 passed every sign-off check at the three levels but
``record`` (release 1.3's figures), with 28.19 mW an engine against the goal
of 30.0 mW and 141.85 mW at the top against 145 mW, engine setup +0.142 ns
and hold +0.077 ns, top setup +0.160 ns and hold +0.081 ns. Its engine drop
at the workload was 0.076% on VDD, with release 1.3's straps: the cells had
moved, and the worst point stood 19 um from the east edge. Every own check
passed but one: flat timing with the metal fill counted
(``check-fill-timing``)::

    func     slow_1p08V_125C  setup      0.045    -0.130   -0.175
    capture  slow_1p08V_125C  setup      0.045    -0.028   -0.073
    func     fast_1p32V_m40C  hold       0.057     0.037   -0.019

The func miss was the recovery check from the top's reset synchronizer to
engine 3's ``root[79][6]``: +0.205 ns without fill. Without fill the top
took 2.73 ns from the synchronizer to engine 3's ``rst_n``, through a chain
of 13 ``sg13g2_buf_2`` slew buffers, against 1.59 ns in release 1.3, and the
fill added 0.20 ns there and 0.10 ns inside the engine. The capture miss was
inside the engines (``new_label`` to ``last_label``): sign-off read the
engine's worst setup path 0.41 ns below the flow, since its slow corner
carries 12% more wire capacitance than the flow's extraction and the path
runs from a free branch of the tree to a gated one. Fixes:

* The engine's repair keeps 0.6 ns of setup margin (commit fc23ab4). A trial
  engine with it read +0.646 ns setup and +0.064 ns hold at sign-off, with
  the same outline and 121 more cells. A margin of 0.8 ns took 1,366 more
  cells and was not used.
* The top's fill keeps 2 um from the reset's path to the engines, as from
  the clock nets (commit 880c799): 25 more nets, 1.7% more keep-out.
* The paired straps are back (commit c912a7f).

The release build (commit 8232539, run record "Release 1.4 runs") drew
28.23 mW an engine (clock 10.90, registers 11.32, logic 2.97, macros 3.05)
and 141.36 mW at the top, whose own logic took 28.43 mW. Its engine setup
was +0.646 ns and hold +0.064 ns, flat setup +0.121 ns, and the engine's
VDD drop at the workload 0.071% (0.847 mV), worst in the middle of the core
at x = 456 um, against 0.160% at x = 862 um in release 1.3 and 0.076% at
x = 863 um in the build of b0ec029, which still had release 1.3's straps.
VSS read 0.065%, against 0.059% and 0.056%.

That build missed flat setup with the metal fill by 0.235 ns in the top's
output queue. The second release build (commit 955034a), whose top repair
kept 0.5 ns of setup margin, passed it (+0.093 ns) and drew 141.20 mW at
the top, with the same engine. Its top setup was +0.281 ns and its drop at
the workload 0.361%.

A bound of 2.5 ns from the synchronizer to the engines' ``rst_n`` in the
top's layout constraints, the engine's input budget, was tried first: the
flow read -0.58 ns on all four paths, because the reset's buffer tree alone
takes longer, and repair did not close it, so it was not kept.

Mutants of the build of b0ec029 (sign-off, the engine's draw and the top's):
every drawn mutant was caught or hung the bench. Two of the engine's were
replaced after a proof that they change no output (bit 18 of
``last_label`` in its clear, and the BIST arm of port B's read flag in a
label bank's wrapper, whose port B is never read outside BIST), and one of
the top's was set aside by rule (``b_men`` of a record bank held high, which
changes only the idle pins of the RAM). None survived. The placed engine is
proven equal to the RTL in two steps (tools notes). Each rewritten module
(labeler, label table) was also proven equal to release 1.3's, one module at
a time, in both directions: with registers paired by name against a
synthesis of the other release, where both sides take reads past label 79
by synthesis's fixed rule, and with registers free against the RTL as
written. Copies with ``|| release_root`` or ``|| mark`` dropped from a
load, or ``|| shift[s]`` from the flags' load, failed. These module proofs
ran once and are not part of the build.
