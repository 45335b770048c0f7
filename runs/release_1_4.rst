================
Release 1.4 runs
================

Release 1.4 builds revision C again with clock gating for power (run record
"Power at the workload"). It was built twice. The first build, of commit
8232539, passed sign-off at every level but missed flat timing with the
metal fill by 0.235 ns in the top's output queue. The top's repair then kept
0.5 ns of setup margin in place of 0.15 ns (``flow/clu_top/config.mk``,
commit 9b7f648), and the second build, of commit 955034a, passed every
sign-off run and every own check in both forms. The release commit differs
from 955034a only in documents, ``signoff/pending``, the top's recorded
figures in ``runs/signoff.csv`` and one comment in
``flow/clu_top/config.mk``. Both forms then ran again at the release commit
77b9039, with the same verdicts and figures.

Release commit 77b9039
======================

Two more clean clones, of 77b9039, ran side by side from 13:59, each with
an empty build folder and an empty HOME::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:31:25 (5,485 s)
    make signoff NUM_CORES=6                            1:37:52 (5,872 s) (plain form, the kit's extra DRC rules)

Both gave SIGNOFF PASS at ``clu_engine`` (30 checks), ``clu_engine_in_top``
(30) and ``clu_top`` (31, with ``goals``, ``levels`` and ``record``), and
every own check and the antenna decks passed. Every sign-off figure and
every summary line of the own checks equals that of the build of 955034a
in the same form (compared line by line), and the top's DRC ran 590 rules
in the release form and 862 in the plain form without a marker. On the
release form's build ``make handoff`` passed in 74 s. ``.ci/run`` passed on
a clean clone of 77b9039 with an empty HOME in 309 s. ``make
checks-selftest`` passed on the release form's build of 955034a in 441 s,
each of its 50 bad inputs failing as it must; no script that it runs
changed in 77b9039.

Second build, commit 955034a
============================

Two clean clones of commit 955034a, each with an empty build folder and an
empty HOME, ran side by side from 12:12 on 15 cores::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    1:38:05 (5,885 s)
    make signoff NUM_CORES=6                            1:43:14 (6,194 s) (plain form, the kit's extra DRC rules)

=====================  =========================  =========================
level                  release form               plain form
=====================  =========================  =========================
clu_engine             SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
clu_engine_in_top      SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
clu_top                SIGNOFF PASS, 31 checks    SIGNOFF PASS, 31 checks
=====================  =========================  =========================

The top's runs judged ``goals`` (power 141.20 mW against 145 mW),
``levels`` and ``record``. The top's DRC ran 590 rules in the release form
and 862 with the kit's extra rules in the plain form, with no marker in
either. Both builds gave the same figures in every report. Every own check
passed in both: flat timing and skew, views, hold buffers, floorplan, IR
scaled and with the BIST currents, the four-state reset, BIST on the final
netlists, the scan shift, flat timing with fill and the antenna decks. On
the release form's build ``make handoff`` passed in 65 s, with hand-off
timing equal to sign-off's in every mode and corner and the strobe check
passing (204 outputs and corners, margin 0.2 ns).

Flat timing with the fill counted::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.155     0.093   -0.062
    func     slow_1p08V_125C  hold       0.127     0.056   -0.071
    func     fast_1p32V_m40C  hold       0.065     0.046   -0.018
    shift    slow_1p08V_125C  setup      1.441     1.379   -0.062
    capture  slow_1p08V_125C  setup      0.155     0.093   -0.062
    bist     slow_1p08V_125C  setup      0.155     0.093   -0.062
    == check-fill-timing PASS

The engine's build is that of the first build, since no engine input
changed, and its figures are the same. The top was laid out again with the
wider margin. Its worst sign-off setup slack is now +0.281 ns, and the
output queue's paths no longer appear among the 20 worst flat paths with
fill. The worst flat path, with fill or without, runs from the lockup latch
``scan_lockup_out_14`` to ``scan_out[14]`` (+0.155 ns, +0.093 ns with
fill). The reset's recovery path to engine 3 loses 0.318 ns to the fill
(+0.797 to +0.479 ns), so the fill's keep-out along that net leaves it
room but does not remove the effect. The top's cell area fell by 1,376 um2 and its hold
buffers from 1.76% to 1.70% of the cell area. Clock skew across the
hierarchy rose from 0.227 to 0.371 ns at the slow corner, within the
0.7 ns limit. The top's drop at the workload rose from 0.340% to 0.361%.

==========================================  ===============  ===============
figure                                      first build      second build
==========================================  ===============  ===============
top power at the workload, mW               141.36           141.20
top setup / hold slack (sign-off), ns       +0.165 / +0.056  +0.281 / +0.099
flat setup / hold, ns                       +0.121 / +0.065  +0.155 / +0.065
flat setup / hold with fill, ns             -0.235 / +0.041  +0.093 / +0.046
skew slow / fast, ns                        0.227 / 0.161    0.371 / 0.182
top hold buffers, % of cell area            1.76             1.70
top cell area (sign-off), um2               332,170          330,794
top drop at the workload, %                 0.340            0.361
top drop at 1.25 x the BIST load, %         0.928            0.922
top wire length, um                         1.4085e+06       1.3996e+06
==========================================  ===============  ===============

Top densities on the filled GDS (sign-off DRC, release form):

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
build      Activ  Gat    M1     M2     M3     M4     M5     TM1    TM2
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
first      40.11  26.46  43.82  46.38  46.82  44.73  43.68  36.21  49.24
second     40.11  26.46  43.83  46.45  46.79  44.75  43.67  36.21  49.24
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The top's record check passed against the rows of the first build, within
its tolerances. The release commit takes the second build's figures into
those rows.

First build, commit 8232539
===========================

Two clean clones of commit 8232539, each with an empty build folder and an
empty HOME, ran side by side from 09:12 on 15 cores::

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

Verdicts of the first build
---------------------------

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
The top's sign-off timed it at +0.214 ns without fill. It is not among the
20 worst flat paths without fill, so the -0.355 ns in the table above is
the change of the worst slack, from the lockup latch path to ``scan_out[5]``
(+0.121 ns) to this one, not the fill's cost on one path. In the build of
b0ec029 the worst paths with fill were the reset's recovery to engine 3
(-0.130 ns, now kept clear of fill) and an engine path in capture
(-0.028 ns, now +0.646 ns at the engine). This miss stood in
``signoff/pending`` until the second build. After these runs, a trial on a copy of the release
build ran the top's flow again from the clock tree with 0.5 ns of setup
margin in its repair (0.15 ns before), filled the top, ran the top's
sign-off parasitics and slack (``--only parasitics,slack``) and the fill
timing check::

    mode     corner           check   unfilled    filled   change
    func     slow_1p08V_125C  setup      0.125     0.114   -0.011
    func     fast_1p32V_m40C  hold       0.065     0.037   -0.027
    == check-fill-timing PASS

Its top setup at sign-off read +0.171 ns, and its design area grew by
1,300 um2. No whole sign-off run, power, DRC or own check other than fill
timing was run on that trial. The second build is the whole run with the
margin, from a clean checkout.

Figures of the first build
--------------------------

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
