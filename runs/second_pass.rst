==========================================
Both levels: second pass and RTL freeze
==========================================

This pass took both levels from the frozen RTL (commit 2c742b5) to GDS again
and ran the sign-off command whole on each, the engine first. Layout and
sign-off figures below come from the layouts built at commit a72facd; later
commits change only the bench's SRAM model, the hand-off and picture targets,
the pending list and documents.

Engine scan inputs
==================

The top's first whole run failed ``equiv`` and ``rtl`` on 16 engine inputs::

    16 of 788 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0],
        u_engine3/scan_in[1], u_engine3/scan_in[2], u_engine3/scan_in[3], u_engine2/scan_in[0] and 11 more

The RTL drove each engine's ``scan_in`` pin from the ``scan_in`` port, while
stitching drove it from a lockup latch at the end of a top segment. Listing
the pins under ``[[inserted]]`` is refused, since only ports go there::

    error run: [[inserted]] ports: u_engine*/scan_in* matches no port of the final netlist

The RTL now gates each engine scan input with ``scan_en``, and stitching
moves the gate's port input to the lockup latch. Placement repair had put
inverter pairs between gate and pin and buffers between port and gate, which
stopped the first two stitching attempts (``SCN-0035`` and ``SCN-0036``), so
the stitching now follows both back through such cells. A run of ``equiv``,
``rtl`` and ``structure`` on the new top passed all three. The chains are
unchanged in length (16 chains of 1,303 to 1,304 flops, longest +0.02% over
the mean), and the shift simulation compares 256 or 257 bits in every chain
with none wrong.

Engine
======

The engine was rebuilt from its placement on (the scan scripts are among its
placement inputs) and came out as before: setup +0.404 ns and hold +0.069 ns
fast in the flow's own report, 29,637 cells, 526,247 um2. Its first whole
run with ``--record`` passed 28 checks and failed only ``record``, on a stale
pending row for the missing baseline, which the run had just written::

    fail pending/run: nothing fails under the pending row clu_engine:record:run: remove the row

A second whole run followed with the row removed.

Top
===

The top was rebuilt on the engine's views with channel rows cut 4.32 um off
every macro side. Global routing ended without overflow (tightest gcell at
96%) and detailed routing without violation. The flow's final report reads
+0.56 ns setup.

SRAM port conflicts
===================

The macro's datasheet states that its two ports have no conflict handling.
The bench's SRAM model now returns a random word for a read of the word that
the other port writes at the same edge, and fails on two writes to one word.
Every bench run passes with it, so no output rests on such a read. With the
queue wrapper's BIST port B enable stuck at 1 (a surviving mutant of the
first pass) the ``tap`` and ``reset_tap`` runs now fail::

    port A and port B write word 0 at one edge

The ``tap`` run again checks MBIST_RUN with ``test_mode`` at 1, in which the
lanes took 2219, 306, 305 and 306 words. The design's assertions are off in
that window, from Update-IR until the next ``rst_n``.

Sign-off runs
=============

The engine's second whole run ended with::

    PASS  drc          3 of 3 items passed, 4205 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clu_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's whole run with ``--record`` started before the engine's had ended.
It passed lock, design, size, structure, placement, equiv, rtl, antenna,
grid, crossings, parasitics, electrical, bench, corners, macros, coverage,
gatesim, power, exceptions, sdc, ir, routing and mutants, and failed::

    fail output_setup/func/slow_1p08V_125C: -0.019027 ns (at least 0), scan_lockup_out_3/Q to scan_out[3]
    error inside/clu_engine: nothing shows that this macro is clean

The second is an artifact of the order of the runs. The run was stopped
during DRC, so drc, levels and record were not judged.

Not checked
===========

The top's DRC on this layout, its ``lvs`` against the engine's passing run,
and the top's scaled IR check were not run. The surviving mutants (top: 24,
a TAP synchronizer stage without reset; engine: 17, 19, 29, 30 and control
104) have no better test yet.
