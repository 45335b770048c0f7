=====================================
Speedwell-CLU Revision B
=====================================

Revision B is made after tapeout of revision A (release 1.1) as a change in
metal alone. Both levels keep every cell, place and front-end layer of
revision A. The RTL of revision B differs from revision A's in two places,
which ``eco/revision_b.patch`` carries together with the reference model's
and the testbench's changes.

What differs
============

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Revision A
     - Revision B
     - Effect
   * - ``CHARGE_MIN`` after ``rst_n`` and after MBIST_RUN, staged and active
     - 0x0
     - 0x1
     - A hit of charge 0 is discarded until ``CHARGE_MIN`` is written.
       Writing 0 restores revision A's behaviour from the next event.
   * - IDCODE
     - 0x1C1D0001 (version 1)
     - 0x2C1D0001 (version 2)
     - Tells the revisions apart through the TAP.

Under revision A a hit of charge 0 adds a pixel to the count and the span of
its cluster but no weight to the centroid sums. Revision B discards it in
decode, as any hit below ``CHARGE_MIN``, so it neither joins nor opens a
cluster. Every other register, port, timing budget and test mode is the same.

Metal change of the engine
==========================

``CHARGE_MIN`` bit 0 is held in two scan flops of the engine's decode stage,
the staged register (written by a configuration word) and the active register
(loaded from the staged one at the end-of-event marker through a clock gate).
Both are cleared through ``RESET_B`` by the engine's data path reset, which
``rst_n`` and the memory test hold drive. The kit's flops with a clear alone
can't reset to 1, and a cell swap would change the base layers, so both
registers keep their cells and hold the complement of bit 0 in revision B.
Their clear then reads as 1.

* The staged register's input gate is an AND-OR of a hold pair (its own
  output) and a write pair (the write select and the lane word's bit 0). The
  lane word's bit 0 now reaches the write pair through a spare inverter, so a
  write stores the complement. The hold pair keeps the register's own output,
  which holds the complement as it held the value.
* The active register loads the staged register's output as before. Both hold
  the complement, so the copy needs no change.
* The comparison of the hit's charge with ``CHARGE_MIN`` reads the active
  register through a second spare inverter.
* The scan data input of the next flop in each chain stays on the register's
  output. Shifting is unchanged, and a captured pattern holds the complement
  of bit 0 in these two flops.

Both inverters are taken from the spare group nearest to the gates that they
drive, found by query, and their inputs leave the group's tie-low net. The
change script is ``flow/clu_engine/eco_charge_min.tcl``. It refuses a netlist
whose registers or gates differ from this structure, and it adds, removes,
resizes or moves no cell.

Five nets are routed again: the lane word's bit 0, the two inverter outputs,
the active register's output and the spare group's tie net. Global routing of
these nets keeps to Metal2 and Metal3. Antenna faults on them can only be
mended by routing, since a diode is a front-end change.

Metal change of the top
=======================

Each version bit of the IDCODE comes from one of a pair of tie cells. Version
2 moves bits 28 and 29 to the other cell of their pairs, and only those nets
are routed again (``flow/clu_top/eco_version.tcl``). The top's GDS then takes
revision B's engines. The engine's abstract of revision B must equal revision
A's, so the top's own layout needs no change for it.

Checks of revision B
====================

Each level has its own sign-off configuration (``clu_engine_revb``,
``clu_top_revb``) with the same locked limits, a ``[frozen]`` table whose
start is revision A's final layout, and goals of no added, removed, resized
or moved cell and at most the planned number of rerouted nets. The function
checks run on the patched copy, and the ``rtl`` check proves each level's
changed netlist equal to revision B's RTL.
