=====================================
clu_top: first route to GDS
=====================================

The top was taken from synthesis to a merged GDS with the routed engine's
abstract of 06:27 (882.24 x 1,992.06 um, timing views written from the
engine's routed database). The outline is 3,660.48 x 2,440.32 um (3:2), the
three channels are 30.24 um and the north strip is 365.1 um. Every stage ran
with 4 threads and left a DEF beside its database. The whole sign-off run of
this layout started at 07:33 and is summarized at the end.

Placed setup misses
===================

In the earlier placed runs every violating endpoint started at ``test_mode``.
The layout constraints left the port free at the functional period, with
40% of it outside, into the test-mode reset selects. The port changes only
between test sessions, so the layout constraints now hold it at 0 by case
analysis, and the shift mode still times it at 20 ns. ``scan_en`` stays free,
so it still gets a buffer tree and shift hold repair. The mode constraints
passed the early sign-off check on the synthesized netlist (lock, exceptions,
constrained, sdc).

With the real abstract the worst recovery path went from the BIST hold
register in the south strip to the data path's reset select at the north
centre and back to the queue's reset pins (-0.44 ns before repair). The
floorplan now holds every select that ``test_mode`` steers, with the gates
and registers behind its data inputs, in the region beside the ``rst_n``
pin::

    reset cells held at the north centre: _1484_ {u_reset_sync.rst_n_out$_DFF_PN0_}
        {u_reset_sync.stage1$_DFF_PN0_} _1563_ _1562_ _1561_ {u_bist.hold_n$_DFFE_PP1P_}

Before any repair, placed slack is set by nets that have no buffers yet. In
the final placement the worst is the reset from ``u_reset_sync.rst_n_out``
to ``u_queue_bist.state`` (-2.01 ns), then the dividers into the low queue
macro (-0.69 ns) and ``scan_en`` into the engines (-0.67 ns). Repair after
placement closes every endpoint (+0.44 ns).

Routing
=======

The engine's abstract blocks every layer over its outline and 0.63 um beyond
it, its own pins included, so global routing stopped at pin access
(``DRT-0073`` on all 121 pins of each engine). The flow now routes against a
copy with a window from each signal pin out through the edge
(``scripts/engine_pin_windows.py``). The overhang beyond the outline stays
blocked, since the engine's GDS has metal up to 0.63 um outside it.

The first global routes left 2 to 5 gcell edges one track over capacity,
just above the engines' north edge, in the row divider and at the corners of
the queue macros. Three rows above the engines and below the queue macros,
and a gcell beside the queue macros' sides, are now kept free of cells. The
placement density is 0.45, and Metal3 keeps 30% of its tracks in reserve
rather than half. Global routing then ends without overflow::

    Metal2          135310         24055           17.78%             0 /  0 /  0
    Metal3          355416         53207           14.97%             0 /  0 /  0
    Total          1272703        195814           15.39%             0 /  0 /  0

Detailed routing up to Metal5 ended with no violation after antenna repair.
The 660 diodes beside the engines' input pins and beside the cells that
engine outputs drive were placed before global routing.

Hold into the queue macros read 0.14 ns less at sign-off than repair on
global routes had left (-0.039 ns into ``u_queue_low.u_macro/A_DIN[17]`` at
the fast corner). The layout constraints now give the macros' clock pins
0.2 ns of hold uncertainty, and sign-off reads +0.055 ns.

Clock tree
==========

The tree is built with clusters of 8 and a skew limit of 0.3 ns, and counts
in the insertion delay of the engines' views (1.49 to 1.72 ns at the slow
corner for a sharp clock edge). On the routed layout at the slow corner the engines' clk pins are
reached at 0.59 to 0.70 ns, and the latency over every sink, the engines'
internal delay included, spans 2.023 to 2.578 ns (0.555 ns).

Results
=======

Slow corner for setup, fast for hold. Placed and global-route figures are the
flow's, on estimated wires; routed ones are from its extraction. The sign-off
figures of the committed layout come from a partial run (placement, grid,
routing, antenna, macros, slack, electrical, clocks, constrained, sdc,
exceptions) that read the engine through the windowed abstract; all eleven
checks passed.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS before repair
     - placed WNS after repair
     - global route
     - routed
   * - run C of the floorplan notes: 936 x 2,130.73 um stand-in, ``test_mode`` free
     - -2.05 / -33.1 ns
     - not run
     - no overflow
     - not run
   * - same stand-in, ``test_mode`` held
     - -0.12 / -0.63 ns
     - not run
     - not run
     - not run
   * - engine views of 05:18, density 0.55, no free bands
     - -0.39 / -2.44 ns
     - +0.39 ns
     - +0.81 ns, 2 edges one track over
     - +0.82 ns (flow), no violation
   * - engine views of 06:27, bands, density 0.45, Metal3 at 0.4
     - -0.72 / -9.51 ns
     - +0.62 ns
     - +0.34 ns, 3 edges one track over
     - +0.27 ns (flow), no violation
   * - as committed
     - -2.01 / -10.02 ns
     - +0.44 ns
     - +0.34 ns, no overflow
     - +0.46 ns (flow), no violation; sign-off +0.145 / +0.055 ns

For the committed layout, the flow read +0.126 ns setup and +0.100 ns hold
after the tree and its repair. Sign-off read +0.145 ns setup (worst
``scan_lockup_out_10`` to ``scan_out[10]`` in the functional mode) and
+0.055 ns hold, with 316,940 um2 of standard cells in 17,845 placed cells.
It read 0.443 ns of clock skew over the top's own registers, 2.587 ns of
latency and 54 ps of clock slew.

Whole sign-off run
==================

The run (``signoff run signoff/clu_top.toml``, 6 jobs, from 07:33) read
the engine's own abstract and ended at 08:26 with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, placement, antenna, grid, parasitics,
       electrical, slack, corners, constrained, clocks, exceptions, macros,
       power, sdc, ir (VDD 0.63%, VSS 0.34%), lvs, mutants
   * - fail
     - routing (485 shorts, one at each engine pin), equiv and rtl (16 engine
       scan inputs), crossings (unlisted in all four modes), bench, coverage
       and gatesim (the TAP run trips the engine's ``merge_open_root``
       assertion)
   * - fail, outside the layout
     - levels (the engine's own run failed), record (no row yet)
   * - fail
     - drc: NW.b1, NBL.c and NBL.d, 3,414 markers on the six inner engine
       sides, and no other rule

The well markers come from channel rows cut only 1.44 um off the engines'
sides. The rows are now cut 4.32 um off every macro side. That layout was
run to GDS separately and not signed off: detailed routing had no violation
and the flow read +0.23 ns, but global routing again left one gcell edge one
track over capacity. The well rules on that GDS had not finished when this
record was written.

The kit's antenna deck in its stricter form (diodes of a higher metal not
counted) found no marker in the signed-off GDS.

Open points
===========

- Sign-off reads the engine's own abstract, in which the engine's pins lie
  inside its obstructions; with it the routing check finds shorts at every
  engine pin. The layout was made with the windowed copy in
  ``build/clu_top/engine/clu_engine.lef``.
- Placed figures before repair are those of unbuffered nets and move with
  each placement; the figures after repair are the ones to compare.
