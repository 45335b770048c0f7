================
Release 1.5 runs
================

Release 1.5 repairs three defects at the top's ports of release 1.4, all in
the top's RTL, and lays the top out again. The engine's RTL is unchanged.

* A lane that sought its restart marker held ``hitN_ready`` low in every
  cycle after one in which it was high, whether a word was taken or not. A
  sender that offered a word only in alternate cycles, in the phase in which
  ready was low, was never served, and every lane stayed held. Ready now
  falls only in the cycle after a take (``rtl/top/clu_lane_slice.sv``), so
  ``hitN_valid`` reaches the ready register through one gate.
* The TAP made the MBIST_RUN request at the rising ``tck`` edge that leaves
  Update-IR, so ``trst_n``, or ``tck`` stopped at 0, after the falling edge
  in Update-IR lost it. The request and the instruction update are now made
  at that falling edge (``rtl/top/clu_tap.sv``).
* The clk side set done and cleared running at one edge, and the TAP crossed
  each through its own synchronizer and showed done a stage later, so a
  capture one or two ``tck`` cycles after the end of a run read 0x00000. A
  first repair crossed a started flag beside done, one of which changes at
  an edge. The bench then found that a run begun and ended with ``tck``
  stopped after the request left that TAP showing running for ever, and the
  fail bits it held would have been the earlier run's. The TAP now shows
  running from its own request, waits for the acknowledge, at whose edge the
  clk side clears done for the new run, and then takes the next done with
  its fail bits. Only the request, its acknowledge, done and the fail bits
  cross.

The top's crossing row for ``trst_n`` now names the TAP's own registers as
its ``to``, and the synchronizer row names the crossings as built. In each
mode the crossing check of the release build lists 45 crossings from
``trst_n``, all into those registers (``state``, ``instruction``,
``ir_shift``, ``dr_shift`` and ``tdo``), and none into the request, so no
row covers ``trst_n`` there. Between the clocks it lists the request, the
acknowledge, done and the 18 fail bits, and nothing else.

Bench
=====

Three runs were written, each failing on release 1.4 (commit 1338fa9) and
passing on the repaired RTL (Verilator, as sign-off runs the bench; times
of the runs alone):

=====================  ===================================================  ========
run                    first failure on 1338fa9                             time
=====================  ===================================================  ========
``lanes_half_rate``    hit0_ready fell while the lane was discarding, in    0.8 s
                       a cycle after no word was taken; then the lanes did
                       not realign, lane 0 refused at 57 edges with
                       hit0_valid high
``tap_update_edge``    trst_n 2 ns after the falling tck edge in Update-IR  1.9 s
                       of MBIST_RUN: no run, and the lanes took 22 words
                       from edge 4 on
``status_sweep``       MBIST_STATUS captured 00000 at tck 50 ns, 2.37 tck   6.3 s
                       cycles from the end of the run
=====================  ===================================================  ========

The bench may have twelve runs, and the first whole build found fourteen
(``design`` check, below). ``lanes_half_rate`` now runs at the end of run
``lanes`` and ``tap_update_edge`` at the end of run ``reset_tap``, each
after its own reset, and ``status_sweep`` stays a run of its own. The bench
of 9a2e659 was built again on the RTL of 1338fa9, and all three runs fail
there::

    lanes         ERROR ... hit0_ready fell while the lane was discarding, in a cycle after no word was taken
    reset_tap     ERROR ... no run with trst_n 4.4 ns after the falling tck edge in Update-IR of MBIST_RUN
                  ERROR ... tck stopped for 6000 clk cycles after the falling edge in Update-IR of MBIST_RUN: no run, ...
    status_sweep  ERROR ... MBIST_STATUS captured 00000 at tck 50 ns, 118.5 ns (2.37 tck cycles) from the end of the run, ...

``tap_update_edge`` also checks the fail bits after a run that began and
ended with ``tck`` stopped: after a failing run the next, clean one must
read 0x00001 at the first read, and the reverse 0x04001. Both checks fail
on the first repair of the status crossing (commit 1bac210), which stays at
running, and on a variant that copies the fail bits only on a rising
synchronized done, which shows the earlier run's bits. The MBIST_RUN checks
of ``tap`` and ``reset_tap`` now count from the falling edge, and
``reset_tap`` expects no run from ``trst_n`` before that edge and a run
from ``trst_n`` after it.

What stays weak in the new runs:

* No check compares the first word that a lane takes after the marker
  that ends its discarding with the word that it runs with. It rests on the
  existing check against a second word taken while aligning and on the
  records, and the words there are hits, whose loss would show.
* The limit from a first offer to its take while discarding (16 edges) is
  loose, and "discarding" is the bench's own model of the lane.
* The one-in-six sender runs only after ``rst_n``, not after MBIST_RUN.
* ``status_sweep`` takes the end of a run from the lanes' ready rising
  again, not from the done flag, and its points sit at the same eleven
  fractions of a ``tck`` cycle at every period. With ``tck`` at 50 ns,
  almost seven ``clk`` cycles, the request of ``tap_update_edge`` crosses
  at nearly one phase.
* The first status read after ``tck`` runs again comes about 15 ``tck``
  cycles later, after an IR scan, so a TAP that showed a stale status for
  fewer cycles would pass. One single-bit stuck cell is used per run.

Trial build, commit 1bac210
===========================

A clean clone of 1bac210 (the lane and request repairs, and the first
status repair) ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in
4,876 s. ``clu_engine`` and ``clu_engine_in_top`` gave SIGNOFF PASS. The
top passed every check but ``record``, on its wire length (1.4283e+06 um
against the recorded 1.3996e+06 um, within 2.8e+04), with setup +0.217 ns,
hold +0.084 ns and 141.20 mW. The ``crossings`` check passed its 13 items
with the new ``trst_n`` row. Every own check passed but flat timing with
fill::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.217    -0.351   -0.568
    func     fast_1p32V_m40C  hold       0.065     0.060   -0.004

    func slow: u_centroid.lower[120] to u_queue.cluster_data[20], -0.351 ns
        u_queue._1521_/Y (sg13g2_inv_1)      1.361 ns
        u_queue._1524_/Y (sg13g2_nand3_1)    1.397 ns

The worst path with fill runs from the dividers into the output queue's
64-bit output register, as in release 1.4's first build, through small
cells that drive long nets. The fill took 0.568 ns from it. Its status
logic was then replaced, so this layout is not the release's.

Top layout of the release RTL
=============================

The top of commit 8b4b86f (the RTL of the release) was laid out on a copy
of the trial's build, whose engine inputs had not changed, and the top's
sign-off ran ``routing``, ``power``, ``slack``, ``size``, ``placement``,
``constrained`` and ``exceptions`` on it, followed by the fill timing
check:

    setup +0.092 ns (scan_lockup_out_5 to scan_out[5]), hold +0.087 ns,
    141.84 mW, wire 1.4145e+06 um, cell area 334,610 um2

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.124     0.117   -0.007
    func     fast_1p32V_m40C  hold       0.065     0.060   -0.004
    == check-fill-timing PASS

Those figures went into the top's rows of ``runs/signoff.csv`` before the
release builds, since the ``record`` check holds a run to them.

First whole builds, commit aae95ab
==================================

Two clean clones of aae95ab, each with an empty build folder and an empty
HOME, ran side by side from 00:12::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:43:16 (6,196 s)
    make signoff NUM_CORES=6                            1:53:53 (6,833 s) (plain form, the kit's extra DRC rules)

=====================  ==================================  ==================================
level                  release form                        plain form
=====================  ==================================  ==================================
clu_engine             SIGNOFF PASS, 30 checks             SIGNOFF PASS, 30 checks
clu_engine_in_top      SIGNOFF PASS, 30 checks             SIGNOFF PASS, 30 checks
clu_top                SIGNOFF FAIL, ``design``            SIGNOFF FAIL, ``design``
=====================  ==================================  ==================================

The top's ``design`` check failed on one item, ``bench/runs: 14 runs (at
most 12)``: the three new runs had taken the bench past the twelve that
sign-off allows, and no check of the function had been run on the new
bench list before the builds. Every other check of the top passed, among
them ``crossings`` (13 items, with the new ``trst_n`` row), ``bench`` (18
items), ``coverage`` (100% of 1,196 lines and 511 branches), ``mutants``
(30 of 30 drawn and 20 of 20 control mutants caught), ``gatesim``,
``record`` (17 items against the rows written from the layout above),
``goals`` (141.84 mW against 145 mW) and ``drc`` (590 rules in the release
form, 862 in the plain form, no marker). Every own check and the antenna
decks passed. The top's layout equals the one laid out at 8b4b86f (the
same DEF), and the engine's equals the trial build's.

On the release form's build ``make checks-selftest`` passed in 484 s, each
of its 50 bad inputs failing as it must. It runs the metal-change tools (the
version swap of the top to version 4, the spare query and the IDCODE read
of the swapped netlist) on this build's top, so they serve the new layout.

Commit 9a2e659 moves two of the new runs to the end of two existing ones
and changes nothing that the layout or those checks read.

Release build, commit 9a2e659
=============================

A clean clone of 9a2e659, with an empty build folder and an empty HOME, ran
from 01:11, beside the end of the two builds above::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:49:52 (6,592 s)

It gave SIGNOFF PASS at ``clu_engine`` (30 checks), ``clu_engine_in_top``
(30) and ``clu_top`` (31, with ``goals``, ``levels`` and ``record``), and
every own check and the antenna decks passed. Its top and engine DEFs equal
those of the builds of aae95ab, and every sign-off figure and every summary
line of the own checks equals that of the release-form build of aae95ab
(compared line by line). ``make handoff`` passed on it in 86 s.
``.ci/run`` passed on a clean clone of 9a2e659 with an empty HOME in 487 s,
beside the whole builds.

=======================================  ===============  ===============
figure                                   release 1.4      release 1.5
=======================================  ===============  ===============
top power at the workload, mW            141.20           141.84
top setup / hold (sign-off), ns          +0.281 / +0.099  +0.092 / +0.087
flat setup / hold, ns                    +0.155 / +0.065  +0.124 / +0.065
flat setup / hold with fill, ns          +0.093 / +0.046  +0.117 / +0.060
skew slow / fast, ns                     0.371 / 0.182    0.327 / 0.259
top hold buffers, % of cell area         1.70             1.68
top cell area (sign-off), um2            330,794          334,610
top wire length, um                      1.3996e+06       1.4145e+06
top drop at the workload, %              0.361            0.331
top drop at 1.25 x the BIST load, %      0.922            0.924
top synthesized cells                    13,543           13,498
=======================================  ===============  ===============

The worst setup path at the top's sign-off and flat is now the exit lockup
latch of chain 5 to ``scan_out[5]`` (+0.092 ns at sign-off), a half-cycle
path to a port with 40% of the period outside. The engine's figures are
those of release 1.4.
