=====================================
Hand-off SDCs with resolved budgets
=====================================

The mode SDCs count every port budget from the mean clock arrival at the
level's registers, through the budget procedure of the sign-off
environment, which they source by its installed path. The hand-off copies of
release 1.0 kept that line, so they could not be read on another machine.

The hand-off SDCs are now written by ``scripts/handoff_sdc.tcl`` (``make
handoff-sdc``, called from ``make handoff``). For each level, mode and corner
it reads the layout, parasitics and Liberty as the sign-off run reads them,
sources the mode SDC with the procedure, and keeps the register that the
procedure returns for each clock. It then writes the mode SDC with the level's
budget file taken in, the procedure's own source line dropped and each call
replaced by that register as ``-reference_pin``. The register differs
between corners, so each mode has one SDC a corner
(``NAME_MODE_CORNER.sdc``), twelve for each level. No SDC sources a file.

.. list-table:: Registers the budgets count from (sign-off runs of 056cde3)
   :header-rows: 1

   * - Level, clock
     - slow
     - typical
     - fast
   * - ``clu_engine``, ``clk``
     - ``u_label_table.root[45][2]``
     - ``u_fold_queue.survivor[0][5]``
     - ``u_label_table.root[17][0]``
   * - ``clu_top``, ``clk``
     - ``u_lane1.entry2[29]``
     - ``u_centroid.u_divide_col.remainder4[4]``
     - ``u_centroid.u_divide_col.times4[39]``
   * - ``clu_top``, ``tck``
     - ``u_tap.dr_shift[0]``
     - ``u_tap.dr_shift[0]``
     - ``u_tap.dr_shift[5]``

The registers are the same in all four modes.

Check
=====

``make check-handoff-timing``, run at the end of ``make handoff-views``, times
each mode of each level at the slow and fast corners in a plain OpenSTA
session that reads only the hand-off views of the level: the netlist, the
kit's and the SRAM's Liberty of the corner (for the top also the engine's
view), the SPEF of the corner and the hand-off SDC. Worst setup and hold
must equal the figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of the level's sign-off report. Both sides are
computed by the same timer on the same netlist, parasitics and constraints,
so the tolerance is the report's last digit, 0.000001 ns. The check fails
when a session stops, and it refuses an SDC that has a ``source`` line even
where the sourced file is present, since the session runs on the machine
where the procedure is installed.

The hand-off netlist is now the one that sign-off timed (its
``layout/final.v``), which keeps the antenna diodes. The flow's own netlist
leaves them out, and the same session on it read the engine's ``func`` fast
corner at 2.735293 ns setup and 0.049169 ns hold, against 2.734303 and
0.049886 at sign-off, with 164 SPEF connections not found.

Result
======

The check on the sign-off runs of commit 056cde3 (``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``), with ``make handoff-sdc`` and ``make
check-handoff-timing`` on commit c844cd8, passed at both levels, every figure
equal to the microsecond:

.. list-table:: Worst slack in ns, hand-off session and sign-off report alike
   :header-rows: 1

   * - Level
     - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``clu_engine``
     - ``func``, ``capture``, ``bist``
     - 0.381415
     - 0.162295
     - 2.734303
     - 0.049886
   * - ``clu_engine``
     - ``shift``
     - 7.158397
     - 0.162276
     - 9.939672
     - 0.049886
   * - ``clu_top``
     - ``func``, ``capture``, ``bist``
     - 0.067023
     - 0.313342
     - 0.294371
     - 0.084802
   * - ``clu_top``
     - ``shift``
     - 1.352824
     - 0.313342
     - 1.580171
     - 0.084802


On the views run (the top rebuilt against the engine's new views and signed
off again, run record "Timing views that bound flat timing"), ``make
handoff`` on commit 9efa7df wrote and checked every view of both levels, and
the check passed again to the microsecond. The engine's figures are those
above; the top's registers for ``clk`` are now ``u_queue.cluster_data[35]``
(slow), ``u_centroid.u_divide_col.times1[16]`` (typical) and
``u_lane2.capture_ready`` (fast), and its figures are:

.. list-table:: ``clu_top`` on the views run, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``func``, ``capture``, ``bist``
     - 0.214669
     - 0.256674
     - 0.402861
     - 0.075980
   * - ``shift``
     - 1.500470
     - 0.256674
     - 1.688663
     - 0.075980

Bad inputs
==========

``make handoff-timing-selftest``, run by ``make handoff-selftest``, lays out
a small engine as the hand-off lays out a level and fails the check three
ways::

    FAIL  clu_engine func slow_1p08V_125C: the timing session stopped, see .../slow_1p08V_125C.log: Error: clu_engine_func_slow_1p08V_125C.sdc, 6 couldn't read file "/opt/no_signoff/sdc.tcl": no such file or directory
    FAIL  clu_engine func slow_1p08V_125C: clu_engine_func_slow_1p08V_125C.sdc sources a file: source /opt/signoff/sdc.tcl
    FAIL  clu_engine func slow_1p08V_125C setup: hand-off -1.536662 ns, sign-off -1.436662 ns, differs by -0.100000 ns

Not checked
===========

The typical corner's SDCs are written but not compared, since the check
covers the slow and fast corners. On the build of 056cde3 the check ran on a
folder laid out as the hand-off lays it out, from the same files, since that
build's engine views had already been replaced.
