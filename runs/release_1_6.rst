================
Release 1.6 runs
================

Release 1.6 repairs one defect of release 1.5 in the TAP's copy of the BIST
status, lays the top out again and signs off both levels. The engine's RTL
and build are those of release 1.4.

Defect
======

The status copy of release 1.5 waited in ``STATUS_TAKEN`` for the done of
the run that its request had started. An MBIST_RUN made while it waited,
just after that run ended, was not followed:

* The done synchronizer's first stage took the first run's done at the
  rising ``tck`` edge before the new request.
* The clk side took the new request at the third clk edge after the
  falling edge in Update-IR, cleared done and the fail bits and raised the
  acknowledge at that edge.
* ``STATUS_TAKEN`` then saw the old done, showed done and copied the fail
  bits, already cleared. The acknowledge took the request down before
  ``STATUS_SHOWN`` could see it, so the second run's done never reached the
  TAP.

MBIST_STATUS read 0x00001 through the second run and after it, and a failing
macro in that run read as a pass. The copy relied on the done read after
the acknowledge being the new run's, which holds only for a request made
from ``STATUS_SHOWN``.

Repair (``rtl/top/clu_tap.sv``): a request made while ``STATUS_TAKEN``
waits sends the copy back to ``STATUS_REQUESTED``, which waits for the new
acknowledge, and done is read only in ``STATUS_TAKEN``. Done is then read
from one ``tck`` edge after the acknowledge of the latest request was seen,
when the done synchronizer has sampled done after the clk edge that cleared
it, in whichever order the two synchronizers resolve. The Specification's
Clocking section, the Interface's row for a request against a run in
progress and the reason of the top's synchronizer crossing row were
rewritten to say so.

Bench
=====

Run ``status_sweep`` now ends with ``request_sweep``: a second MBIST_RUN
whose falling ``tck`` edge in Update-IR is placed at 32 points from 30 ns
before to 110 ns after the clk edge at which the first run sets done, in
steps of 4.5 ns, with ``tck`` stopped at 0 in Run-Test/Idle and started
again ahead of it. One run of every point carries a stuck cell. A point whose
second run starts reads MBIST_STATUS 1,500 clk cycles after the request
(running) and four ``tck`` cycles after that run (done with its own fail
bits). A point whose request comes while the run is in progress reads the
first run's result and checks that the lanes are not held again.

On the release 1.5 RTL (45fd3d1) 11 of the 32 points fail, from 28.7 to
73.9 ns after the end, with 16 errors (Verilator, as sign-off runs the
bench)::

    request_sweep: second MBIST_RUN 28.7 ns from the end of the first run: MBIST_STATUS 00001 while the second run holds the lanes, expected running 00002
    request_sweep: second MBIST_RUN 51.3 ns from the end of the first run: MBIST_STATUS 00001 after the second run, done with the fail bits of the run before, expected 00005

On the repaired RTL every run passes. The bench's twelve runs took 22.0 s of
simulation before and 28.9 s after, against sign-off's 40 s, with
``status_sweep`` at 15.1 s. ``make bench-fault-demo`` carries the release 1.5
status copy as the patch ``status_request_while_taken``, and failed it with
16 request sweep errors.

Proof
=====

RTL simulation resolves both synchronizers at the same ``tck`` edge, so no
bench can show every order in which they resolve. ``make
check-status-proof`` model-checks the TAP and the BIST sequencer together,
with each synchronizer's first stage free to take the old or the new value
when its input changed within one step of the edge, ``tck`` free to stop,
and the engines' done and fail bits free. It proves, for every reachable
state (``abc pdr``), that done shows only with the clk side idle, its done
high, no request open and the clk side's fail bits, and that the status
shows running from a request until the run that it started or met is done.
Eleven covers show the orders reached, among them the old done arriving
before and after the new acknowledge. Both pass in about 10 s. On the
release 1.5 TAP the proof fails on the three assertions on done and
running, with a counterexample of 40 to 44 steps, and ``make
checks-selftest`` runs it there as its bad input.

A variant that stayed in ``STATUS_TAKEN`` and only ignored done while the
request was up failed the proof (in 43 s with ``tck`` at 20 MHz) when the
acknowledge resolved new and done old at one ``tck`` edge, an order that
RTL simulation does not produce. It was not run on the bench. The proof leaves
out a reset during a run, the shift of the word out on ``tap_tdo``, and
liveness: it shows that done can be reached, not that it always is.

Layout of the repaired top
==========================

The top of the repaired RTL was laid out on a copy of release 1.5's build,
whose engine inputs had not changed (about 10 minutes to the filled GDS),
and the top's sign-off ran ``routing``, ``power``, ``slack``, ``size``,
``placement``, ``constrained``, ``exceptions``, ``electrical`` and
``clocks`` on it::

    setup +0.149 ns, hold +0.072 ns, 141.32 mW, wire 1.4475e+06 um,
    cell area 333,230 um2, 13,497 synthesized cells

Flat timing passed at +0.159 ns and +0.065 ns, but flat timing with fill
failed::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.159    -0.019   -0.178

    scan_in[9] to u_centroid.u_divide_row.times3[15] (SCD), -0.019 ns
        input2904/X (sg13g2_buf_1)        0.682 ns
        rebuffer6101/Y (sg13g2_inv_1)     1.267 ns
        rebuffer6102/Y (sg13g2_inv_2)     1.190 ns

Chain 9 begins in the north strip, so ``scan_in[9]`` crosses the whole
height of the top from its south pin on a buffer and two small inverters.
The metal fill beside those nets took 0.178 ns. The top's fill now keeps
2 um from every scan port's net and the nets after or before it through
buffers and inverters, on its layer and the layers above and below, as it
does from the clock nets and the reset's path to the engines. Refilled with
that keep-out, the same layout passed::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.159     0.151   -0.008
    func     fast_1p32V_m40C  hold       0.065     0.060   -0.004
    == check-fill-timing PASS

The worst path with fill is then chain 12's exit lockup latch to
``scan_out[12]``. These figures went into the top's rows of
``runs/signoff.csv`` before the release build, since the ``record`` check
holds a run to them.

Release build
=============

A clean clone of 528deac, with an empty build folder and an empty HOME, ran
from 04:43::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:53:32 (6,812 s)

It gave SIGNOFF PASS at ``clu_engine`` (30 checks), ``clu_engine_in_top``
(30) and ``clu_top`` (31, with ``goals``, ``levels`` and ``record``), and
every one of the twelve own checks passed, with the antenna decks. The top's
``bench`` (16 items), ``gatesim``, ``coverage`` (100% of 1,198 lines and 512
branches), ``mutants`` (30 of 30 drawn and 20 of 20 control mutants
caught), ``crossings`` (13 items) and ``drc`` (590 rules, no marker) passed.
Its top and every top figure equal the layout above, and its engine and the
engine's figures equal release 1.5's. ``make handoff`` passed on it in
109 s, and ``make checks-selftest`` in 611 s (51 bad inputs). ``.ci/run`` passed on a
clean clone of 528deac with an empty HOME in 604 s, beside the whole build.

A second clean clone of 528deac ran the plain form from 06:40, with the
kit's extra DRC rules::

    make signoff NUM_CORES=8                            1:51:53 (6,713 s)

It built the same layouts (equal DEFs at both levels) and gave SIGNOFF PASS
at ``clu_engine`` (30 checks), ``clu_engine_in_top`` (30) and ``clu_top``
(31). Its DRC ran 862 rules on each level's filled GDS without a marker,
and every own check and the antenna decks passed.

=======================================  ===============  ===============
figure                                   release 1.5      release 1.6
=======================================  ===============  ===============
top power at the workload, mW            141.84           141.32
top setup / hold (sign-off), ns          +0.092 / +0.087  +0.149 / +0.072
flat setup / hold, ns                    +0.124 / +0.065  +0.159 / +0.065
flat setup / hold with fill, ns          +0.117 / +0.060  +0.151 / +0.060
skew slow / fast, ns                     0.327 / 0.259    0.281 / 0.184
top hold buffers, % of cell area         1.68             1.68
top cell area (sign-off), um2            334,610          333,231
top wire length, um                      1.4145e+06       1.4475e+06
top drop at the workload, %              0.331            0.377
top drop at 1.25 x the BIST load, %      0.924            0.909
top synthesized cells                    13,498           13,497
=======================================  ===============  ===============

The worst setup path at the top's sign-off and flat is the exit lockup
latch of chain 12 to ``scan_out[12]`` (+0.149 ns at sign-off), a half-cycle
path to a port with 40% of the period outside, and the worst hold path is
``hit1_valid`` into lane 1's capture register (+0.072 ns).

What stays weak
===============

* The bench resolves both synchronizers at one ``tck`` edge, so only the
  proof covers the orders in which they resolve apart. The proof's clk side
  runs for any length from eight edges, not 5,141.
* ``request_sweep`` uses ``tck`` at 50 ns alone, with no traffic on the
  lanes, and takes the end of a run from one measuring run.
* A request taken at the clk edge at which done rises is expected to be
  ignored, as the Interface now states. A design that started a run there
  would fail the bench.
* The fill keep-out covers the nets named in the flow. The output queue's
  paths from the dividers, which the fill slowed in earlier builds, are
  still open to it.
