================
Release 1.4 runs
================

Release 1.4 builds revision C again with clock gating for power (run record
"Power at the workload"). Two clean clones of commit 8232539, each with an
empty build folder and an empty HOME, ran side by side from 09:12 on 15
cores::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:51:45 (6,705 s)
    make signoff NUM_CORES=6                            2:03:16 (7,396 s) (plain form, the kit's extra DRC rules)

Both built the same layouts (the same figures in every report). In both, every sign-off run passed but the
top's ``record`` check, which failed on the top's wire length alone
(1.4085e+06 um against a recorded 1.4475e+06 um, within 2.9e+04): the
recorded rows of the top came from the build of b0ec029, and the top had
been laid out again against the new engine. Commit cd1e89b changed only the
top's rows of ``runs/signoff.csv`` to this run's figures. In each clone the
top's sign-off then ran again whole, at cd1e89b, on the same build, into a
folder of its own (``build/signoff/clu_top_r2``), since no step of the build
reads that file::

    signoff run signoff/clu_top.toml -j 8 --release --out build/signoff/clu_top_r2    38:53 (2,333 s)
    signoff run signoff/clu_top.toml -j 6 --out build/signoff/clu_top_r2              42:23 (2,543 s)

Verdicts
========

=====================  =========================================  ==========================
level                  release form                               plain form
=====================  =========================================  ==========================
clu_engine             SIGNOFF PASS, 30 checks                    SIGNOFF PASS, 30 checks
clu_engine_in_top      SIGNOFF PASS, 30 checks                    SIGNOFF PASS, 30 checks
clu_top (8232539)      SIGNOFF FAIL, record (wire length)         SIGNOFF FAIL, record (wire length)
clu_top (cd1e89b)      SIGNOFF PASS, 31 checks                    SIGNOFF PASS, 31 checks
=====================  =========================================  ==========================

Both re-runs judged ``goals`` (power 141.36 mW against 145 mW), ``levels``
and ``record``. On the release form's build, with the re-run's folder in
place of the first, ``make handoff`` passed in 110 s (hand-off timing equal
to sign-off's in every mode and corner, strobe check passed) and ``make
checks-selftest`` passed in 542 s, with each of its 50 bad inputs failing
as it must.

Own checks of the release form, all on its build: flat timing and skew,
views, hold buffers, floorplan, IR scaled and with the BIST currents, the
four-state reset, BIST on the final netlists, the scan shift and the
antenna decks passed. Flat timing with fill failed::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.121    -0.235   -0.355
    func     fast_1p32V_m40C  hold       0.065     0.041   -0.024
    capture  slow_1p08V_125C  setup      0.121    -0.235   -0.355

    func slow_1p08V_125C setup: slack -0.235 ns, u_queue.read_q2$_DFF_PP0_ to u_queue.cluster_data[9]$_DFFE_PP_
        launch   net4167     111.73    141.13   +29.40

The worst path with fill lies in the top's output queue, from ``read_q2``
to the 64-bit output register ``cluster_data``, over nets of up to 192 fF.
The fill around its nets adds 0.355 ns. In the build of
b0ec029 the worst paths with fill were the reset's recovery to engine 3
(-0.130 ns, now kept clear of fill) and an engine path in capture
(-0.028 ns, now +0.646 ns at the engine). This miss stands in
``signoff/pending``. After the release runs, a trial on a copy of the release
build ran the top's flow again from the clock tree with 0.5 ns of setup
margin in its repair (0.15 ns before), filled the top, ran the top's
sign-off parasitics and slack (``--only parasitics,slack``) and the fill
timing check::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.125     0.114   -0.011
    func     fast_1p32V_m40C  hold       0.065     0.037   -0.027
    == check-fill-timing PASS

Its top setup at sign-off read +0.171 ns, and its design area grew by
1,300 um2. ``flow/clu_top/config.mk`` carries that margin after release
1.4. No whole sign-off run, power, DRC or own check other than fill timing
was run on it, so the miss stays in ``signoff/pending`` until one is.

Figures
=======

=====================================  ===============  ===============
figure                                 clu_engine       clu_top
=====================================  ===============  ===============
power at the workload, mW              28.23            141.36 (own 28.43)
setup slack (sign-off), ns             +0.646           +0.165
hold slack (sign-off), ns              +0.064           +0.056
flat setup / hold, ns                  +0.121 / +0.065 (fast corner)
flat setup with fill, ns               -0.235
skew, ns                               0.227 slow, 0.161 fast
hold buffers, % of cell area           0.46             1.76
static drop at the workload, %         VDD 0.071        0.340
                                       VSS 0.065
drop at 1.25 x the BIST load, %        0.088            0.928
scan chains                            16 of 1,305 to 1,307 flops
mutants, drawn and control             100%, 100%       100%, 100%
=====================================  ===============  ===============

Densities on the filled GDS (sign-off DRC, release form):

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
level      Activ  Gat    M1     M2     M3     M4     M5     TM1    TM2
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
engine     40.80  25.97  43.53  45.76  44.31  41.56  39.55  38.65  46.43
top        40.11  26.46  43.82  46.38  46.82  44.73  43.68  36.21  49.24
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The engine's TopMetal1 density rose from 32.38% to 38.65% with the straps
in pairs.
