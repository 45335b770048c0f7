=====================================
Speedwell-CLU Revision B
=====================================

Revision B is made after tapeout of revision A (release 1.1) as a change in
metal alone, on revision A's routed databases. Both levels keep every cell,
place and front-end layer of revision A. The RTL of revision B differs from
revision A's in two places, which ``eco/revision_b.patch`` carries together
with the reference model's changes. The patch is applied to a copy, and the
RTL in the repository stays that of revision A, so the frozen databases can
still be rebuilt. The testbench cases of revision B are written by the
patched model.

What differs
============

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Revision A
     - Revision B
     - Effect
   * - ``CHARGE_MIN`` of every engine after ``rst_n`` and after MBIST_RUN,
       staged and active
     - 0x0
     - 0x1
     - A hit of charge 0 is discarded until ``CHARGE_MIN`` is written.
       Writing 0 restores revision A's behaviour from the next event.
   * - IDCODE
     - 0x1C1D0001 (version 1)
     - 0x2C1D0001 (version 2)
     - Tells the revisions apart through the TAP.

Every other register, port, timing budget and test mode is the same.

Hits of charge 0
================

Under revision A a hit of charge 0 is accepted after reset. It joins or opens
a cluster like any other hit, adds one pixel to the count and can widen the
span, but adds nothing to the charge or the weighted sums. Revision B
discards it at decode, as any hit below ``CHARGE_MIN``, and a discarded hit
does not exist for clustering (Speedwell-CLU Interface, section
Configuration registers). A hit of charge 0 therefore no longer:

* joins a cluster, nor bridges two clusters that touch only through it
* opens a label
* counts as a column change, so it closes no cluster and costs no lost
  cycles (it still takes its own cycle at decode)
* counts as a dropped hit in the trailer when every label is in use

The fitter then sees more and smaller clusters where charge-0 pixels lie
between charged ones. Two cases of the reference model, each one event on
one lane (hits given as stream, column, row, charge):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hits
     - Revision A
     - Revision B
   * - (0, 10, 5, 3), (0, 11, 6, 0), (0, 12, 7, 4)
     - one record of count 3, span 2 and charge 7
     - two records of charge 3 and 4, each with span 0
   * - (2, 7, 9, 0), (2, 7, 10, 0)
     - one record of count 2 and charge 0
     - no record

A record of charge 0, whose centroid is 0, can only hold hits of charge 0,
so in revision B it is sent only after ``CHARGE_MIN`` has been written 0.

Configuration after a restart
=============================

Both ``CHARGE_MIN`` registers return to 1 after every ``rst_n`` and every
MBIST_RUN, and a staged write that had not yet taken effect is lost. A write
takes effect at the first word after the lane's next marker, and the restart
alignment discards every word up to and including each lane's first marker,
configuration words included (Speedwell-CLU Interface, section Restart
alignment). A write placed before a lane's first marker after a restart
therefore has no effect at all.

So the first event after a restart (event T) always runs with
``CHARGE_MIN`` at 1 and discards every hit of charge 0. A host that wants
these hits kept must write 0 within event T, after every ``rst_n`` and every
MBIST_RUN, and gets them from event T+1. A host that writes ``CHARGE_MIN``
only once after power-up loses the setting at every MBIST_RUN started from
the TAP.

In the reference model, lane 0 with the words marker 127, write of
``CHARGE_MIN`` 0, hit (0, 7, 9, 0), marker 0, hit (0, 7, 9, 0), marker 1
gives no record in event 0 and one record in event 1. With the write placed
before marker 127, neither event gives a record.

Metal change of the engine
==========================

``CHARGE_MIN`` bit 0 is held in two scan flops (``sg13g2_sdfrbpq_1``) of the
engine's decode stage. The staged register is written by a configuration
word, and the active register loads the staged one at the end-of-event
marker through a clock gate. Both clear through ``RESET_B`` from the
engine's data path reset, which ``rst_n`` and the memory test hold drive. A
flop with a set input can't be placed without a base-layer change, so both
registers keep their cells and hold the complement of bit 0 in revision B.
Their clear then reads as 1. Bits 3 to 1 are unchanged.

Three spare inverters are taken into use:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Spare
     - Input
     - Output to
   * - ``spare_045_inv0``
     - the staged register's input logic (``u_decode._043_``)
     - the staged register's D
   * - ``spare_045_inv1``
     - the staged register's Q (``u_decode.charge_min_staged[0]``)
     - the hold input of the register's own input gate, an a22oi
       (``u_decode._086_``, A2)
   * - ``spare_051_inv0``
     - the active register's Q (``_01513_``)
     - the gate of the charge comparison (``_09575_``, A2)

The staged register's input logic is left as it was. It reads the true value
through ``spare_045_inv1`` on its hold path and the lane word's bit 0 on its
write path, and gives the true next value, whose complement
``spare_045_inv0`` stores. The copy from staged to active is unchanged,
since both registers hold the complement, and the comparison reads the true
value through ``spare_051_inv0``.

The net of the lane word's bit 0 runs far and uses Metal5, and it is not
touched. An earlier form of the change inverted the bit at the write gate's
data pin instead, which rerouted that net and changed Metal5.

Each inverter is the free spare nearest to the pins of its input and output
nets, found by query. A spare counts as free while its input sits on a
tie-low net and its output drives nothing, and its input leaves the group's
tie net when it is used. The change script is
``flow/clu_engine/eco_charge_min.tcl``. It refuses a netlist in which the
registers have another reset than a clear alone, the active register does
not load the staged one, or the staged value reaches anything outside the
staged register's own input logic. It adds, removes, resizes or moves no
cell, and the engine keeps its 228,578 cells.

The two flops keep their instance names, which end in ``$_DFFE_PP0P_`` as
those of flops that reset to 0 do, although their value now reads 1 after
reset. A tool that takes reset values from instance names must not be
trusted on them.

Eight nets are routed again:

* the tie nets of the two spare groups (``spare_045_low0``,
  ``spare_051_low0``)
* the staged register's input logic output and the new D net
  (``u_decode._043_``, ``eco_charge_min_staged_d``)
* the staged register's output and the new hold net
  (``u_decode.charge_min_staged[0]``, ``eco_charge_min_staged_q``)
* the active register's output and the new comparison net (``_01513_``,
  ``eco_charge_min_active_q``)

Global routing of these nets keeps to Metal2 and Metal3. The detailed router
runs with the flow's full layer range and took Metal4 on four of them.
Antenna faults on the changed nets can only be mended by routing, since a
diode is a front-end change.

Metal change of the top
=======================

Each version bit of the IDCODE comes from one of a pair of tie cells
(Speedwell-CLU Specification, section Metal-programmable version). Version 2
moves bits 28 and 29 to the other cell of their pairs, and only those nets
are routed again (``flow/clu_top/eco_version.tcl``). The top's GDS then takes
revision B's engines. The engine's abstract of revision B equals revision
A's, so the top's own layout needs no change for it.

Layers
======

.. list-table:: Layers that differ from revision A
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Metal
     - Vias
   * - ``clu_engine``
     - Metal1 to Metal4
     - Via1 to Via3
   * - ``clu_top``
     - Metal1 to Metal3
     - Via1 and Via2

Every layer above these, from Via4 in the engine and from Via3 in the top, is
held unchanged by the frozen check of each level's sign-off.

Scan test
=========

The scan data input of the next flop in each chain stays on each register's
output, so the chains, their order and shifting are unchanged. A captured
pattern, however, holds the complement of bit 0 in the two changed flops of
every engine, and a pattern in which bit 0 of the active register decides the
comparison also captures other values in the flops behind it. Revision A's
test patterns are therefore not valid on revision B. Patterns must be
generated and simulated on revision B's hand-off netlists.

Checks of revision B
====================

Each level has its own sign-off configuration (``clu_engine_revb``,
``clu_top_revb``) with the same locked limits, a ``[frozen]`` table whose
start is revision A's final layout, and goals of no added, removed, resized
or moved cell and at most the planned number of rerouted nets (8 in the
engine, 4 in the top). The function checks run on the patched copy, and the
``rtl`` check proves each level's changed netlist equal to revision B's RTL,
the two complemented registers included. Both configurations gave SIGNOFF
PASS in the release 1.2 run (run record "Release 1.2 runs").

The figures of the engine's change (spares, nets, cells and layers) come
from ``make revb-engine`` on revision A's final engine with the change
script of commit 46fd785, which later commits left unchanged but for the
antenna repair by jumpers, which found nothing to mend.
