==============================
Speedwell-CLU Specification
==============================

Speedwell-CLU finds pixel clusters in four hit lanes and sends one 64-bit
record per cluster, with its charge-weighted centroid, to the track fitter. It
sits between the link receiver and the fitter and runs on one clock ``clk`` at
140 MHz in IHP SG13G2. The test access port runs on its own clock ``tck``.

The design has two levels. The engine partition ``clu_engine`` finds the
clusters of one lane. It is hardened once and placed four times
(``u_engine0`` to ``u_engine3``, in lane order). The top ``clu_top`` holds
the lane slices, the record arbiter, two dividers, the output queue, the TAP,
the BIST sequencer and the reset synchronizer. Everything seen at the ports,
every register and every word format is given in the Speedwell-CLU Interface
document. This document gives the structure, the sizes and the reasons for
them.

Units
=====

A lane word enters the top at ``hitN_data``, passes a register and skid stage
in lane slice N, and goes to engine N. The engine labels each hit, folds it
into the record of its cluster, and sends the record out on ``rec_*`` when the
cluster can no longer grow. The arbiter takes records from the four engines,
the dividers turn the weighted sums into centroids, and the output queue holds
the finished records until the fitter takes them at ``cluster_data``.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit
     - Content
   * - engine
     - input FIFO
     - 8 lane words in flops, ``hit_ready`` from a register
   * - engine
     - decode
     - word kind, configuration staging, stream and charge filters, column
       and stream change detection
   * - engine
     - labeler
     - label bank reads and writes, group flags, shadow registers,
       forwarding of the last two hits of each stream
   * - engine
     - equivalence table
     - ``OPEN_LABELS`` entries in flops (root, stream, allocated, touched,
       closing, page), free list
   * - engine
     - accumulator
     - record read, update and write-back, fold queue
   * - engine
     - closer
     - close marking and queue, record read, span, ``rec_*`` output register
   * - engine
     - memory BIST
     - one March C- generator and comparator beside each macro pair
   * - top
     - lane slice (four)
     - register and skid stage, removal of top configuration words, event
       numbering, restart alignment, run-ahead limit
   * - top
     - record arbiter
     - round robin over the engines, event tags, trailers, ``MIN_PIXELS``
       filter
   * - top
     - dividers (two)
     - row and column sum by charge, 13 quotient bits, pipelined
   * - top
     - output queue
     - 256 x 64 bits on two SRAMs with a register head
   * - top
     - test
     - TAP, BIST sequencer, BIST of the two queue macros, reset and clock
       domain synchronizers

The sizing parameter ``OPEN_LABELS`` (in the engine package) sets the number
of labels per engine. It may lie between 80 and 128, and we plan for 128. It
moves the engine's size more than anything else, and it is set after the first
synthesis (section Floorplan).

Engine pipeline
===============

Each engine takes one hit per cycle. A hit's label must reach the next hit of
its stream in the following cycle, so the labeler forwards the last two hits
of each stream that are still in the pipeline. The stages are listed below in
the order a hit passes them.

Input FIFO and decode
---------------------

The FIFO holds eight words in flops. Its ``hit_ready`` comes from a register,
so it must fall while the FIFO still has room for the word that the top may
send in the same cycle. Decode splits the words by kind. An engine
configuration word is staged and applied when the next event starts on the
lane. A hit of a disabled stream, or with a charge below ``CHARGE_MIN``, is
removed here and never reaches the labeler.

Decode also compares each hit's stream and column with the last ones. A
change of stream or column costs the engine exactly two cycles, and an event
end counts as one change. The record banks are free in these cycles, and the
accumulator uses them for queued folds.

Labeler
-------

A label bank word holds one four-row group of one stream, with one 8-bit entry
per row (a valid bit and a 7-bit label). Rows r-1, r and r+1 fall in at most
two neighbouring groups. Even groups are in label bank 0 and odd groups in
label bank 1, so every hit reads each bank once (port A) and writes the group
of its own row once with a byte mask (port B).

A hit joins with 8-connectivity: rows r-1, r and r+1 of the previous column,
and row r-1 of its own column. A hit that repeats the pixel of its stream's
previous hit joins that hit's cluster, which the forwarding of the last hit
provides. Entries are only valid when their group was
written in the current or the previous column of the stream. Four entries fill
the word, so this column tag is kept beside the banks as two flags per group
and stream (written in the current column, written in the previous column).

* At a column change of a stream the current flags move to the previous ones
  and are cleared.
* A jump of more than one column clears both sets.
* An event end clears both sets, the shadow registers and the last column of
  all four streams, so the first hit of every event is treated as a jump.

The first write to a group in a new column rewrites the whole word with the
other three rows invalid. The old word stays in a per-stream shadow register,
because later hits of the same column still need the previous column's entries
of that group.

Equivalence table
-----------------

The table holds ``OPEN_LABELS`` entries in flops. Each entry holds a root
pointer, the stream, and the flags allocated, touched in the current column,
closing, and event page. Every label points straight at its root. A merge of
roots A and B rewrites every entry that points at B in one cycle.

A new label is taken from a free list. When no label is free the hit waits
while closes are pending, because they will free labels. When none is
pending the hit is dropped, counted for the event trailer, and absent for
clustering.

A root marked closing is left out of every later close scan and can't be
joined. The mark is cleared when its label is freed.

Accumulator
-----------

Each hit adds its charge, one pixel, charge times row and charge times column
to the record of its root. The record is read, updated and written back, with
forwarding between hits that update the same root, and a run of hits on one
root is written back once. A new label's record is written without a read.

At a merge of B into A, a fold of B's record into A's is queued and carried
out in record bank slots that the hits leave free (both ports can read when
they do not write, and every change gives two free cycles). A root is closed
only when no fold into it is pending, so a close reads exactly one record.

Closer
------

At a column change of a stream, every root of that stream that was not touched
in the column just ended is marked closing. At a jump of more than one column
every root of the stream is marked, and at the end of an event every root of
the lane. For each marked root the closer reads its one record, adds the
column span (from the record's first column and the root's last column), and
sends it on ``rec_*``. It then frees the root and every label that points at
it. After the last record of an event the closer sends one end-of-event word
with the event's drop count.

When the fold queue or the close queue is full the engine stops taking hits.
This needs many merges, or many closes, within a few columns while the lane
runs at full rate. The bench run that provokes it is listed in the Design
Review document.

Record pages
------------

Each label carries the page of its event, and its record is addressed by page
and label. An event's clusters drain from its page while the next event writes
the other page. The engine does not take the first word of the event after
next until its page has been drained. The top adds the run-ahead limit of the
Speedwell-CLU Interface document, so at most two events are in flight on any
lane.

Memories
========

Every memory is an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um,
pins on one long edge in Metal2) behind the wrapper ``sram_2p256x32``. The
wrapper registers the read data of both ports right at the macro pins, so a
read sampled at edge t is available after edge t+1. The macro's clock to output
time is 5.32 ns at the slow corner, which is 5.6 ns with 5% OCV, and leaves too
little of the 7.142 ns cycle for any logic before a register. A write and a
read of one address at one edge return the old word, and the design never
relies on that (it forwards instead).

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 30 22 28

   * - Macro
     - Content
     - Address
     - Port use per cycle
   * - label bank 0
     - even four-row groups, four 8-bit entries per word
     - stream (2 bits), group / 2 (6 bits)
     - A: one read per hit. B: one byte-masked write per hit
   * - label bank 1
     - odd four-row groups, same word
     - stream, group / 2
     - A: one read per hit. B: one byte-masked write per hit
   * - record bank low
     - bits 31:0 of the stored record
     - page (1 bit), label (7 bits)
     - A and B each one read or one write
   * - record bank high
     - bits 63:32 of the stored record
     - page, label
     - A and B each one read or one write
   * - queue macro 0 (top)
     - bits 31:0 of an output record
     - queue slot (8 bits)
     - one port writes, the other reads
   * - queue macro 1 (top)
     - bits 63:32 of an output record
     - queue slot
     - one port writes, the other reads

The stored record of a root has the layout of the engine's record word
(Speedwell-CLU Interface, section Engine record word), except that the span
field holds the first column until the closer replaces it with the span. Both
record banks are always accessed together at one address, so a record is read
or written whole in one cycle.

A hit uses one read and one write of its root's record. With forwarding, a
run of hits on one root needs one read at its start and one write at its end.
Folds and closes take the slots that remain, and the two lost cycles of every
change are always free.

Words and records
=================

A lane word is a hit, a configuration word or an end-of-event marker, chosen
by its top two bits. A hit carries stream (2 bits), column (9 bits), row (9
bits) and charge (4 bits). A configuration word carries a target (engine or
top), an 8-bit address and 16 data bits. A marker carries the 7-bit number of
the event it ends. Numbered markers let every lane find the same event after a
restart (section Resets).

The record of a root is 64 bits: charge (10 bits), pixel count (6 bits), sum
of charge times row (19 bits), sum of charge times column (19 bits), span (9
bits) and a saturation flag. The widths are exact for every cluster of at most
63 pixels and charge 1023, because 1023 x 511 < 2^19. The count and the charge
saturate, and the flag is set when either would have overflowed. The engine
sends the record with its stream as a 67-bit word, or an end-of-event word with
the lane's drop count.

The output record carries the event number, lane, stream, the centroid row and
column (9 integer and 4 fraction bits each), charge, pixel count, span and the
saturation flag. After all four engines have finished an event, the top sends
one trailer for it with the drops of all lanes and one marker mismatch flag per
lane. The bit layouts are in the Speedwell-CLU Interface document.

Throughput and latency
======================

An engine takes one hit per cycle and loses two cycles at each stream or
column change, so a lane of h hits with k changes in an event (the event end
counting as one) takes h + 2k cycles. The output takes one record per cycle.
With four lanes at full occupancy the mean cluster must be larger than four
pixels, or the output back-pressures the lanes. The workload run (bench run
``test=workload``) keeps above that and reports the throughput as a share of
the h + 2k bound.

A lone cluster reaches ``cluster_valid`` within 20 clk cycles of the edge at
which the top accepts the lane word that closes it (the first word of the next
column, a jump or the marker). The budget below is the plan's, and the stage
counts are confirmed in the RTL by the bench run ``test=merge``, which asserts
the 20-cycle limit.

.. list-table:: Latency budget of a lone cluster
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - lane slice register, FIFO and decode up to the change detection
     - 4
   * - closer: mark, one record read, span
     - 4
   * - engine output register
     - 1
   * - arbiter
     - 1
   * - dividers
     - 6
   * - output queue with its register head
     - 4
   * - total
     - 20

Floorplan
=========

The engine's outline follows from its macros and the nets that must pass them.
The top's outline follows from the engines. Every size below is derived, and
the figures that depend on synthesis are planning estimates until the first
synthesis replaces them (table Measured sizes).

Engine
------

The four macros are full-width strips with their pins facing logic bands. From
north to south:

#. label bank 0 along the north edge, pins down
#. band X: input FIFO, decode, labeler, equivalence table, closer, BIST of the
   label banks
#. label bank 1, flipped, pins up
#. record bank low, pins down
#. band Y: accumulator, BIST of the record banks
#. record bank high along the south edge, flipped, pins up

Over a macro Metal1 to Metal4 are blocked and Metal5 runs horizontally, so
every vertical net passes a macro in a side channel, on Metal2 and Metal4.
There are three cuts: the north cut (label bank 0, between the north pins and
band X), the middle cut (label bank 1 and record bank low, between the bands)
and the south cut (record bank high, between band Y and the south pins).

The north pins stand in the side regions beside label bank 0, the lane and
the controls on the west and the records on the east. The south pins stand
beside record bank high, BIST on the west and the scan outputs on the east.

.. list-table:: Nets at each macro cut
   :header-rows: 1
   :widths: 14 16 44 10 16

   * - Cut
     - Side
     - Nets
     - Count
     - Source
   * - north
     - west
     - ``hit_*`` (34), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` (4)
     - 42
     - engine ports
   * - north
     - east
     - ``rec_*`` (69)
     - 69
     - engine ports
   * - middle
     - both
     - hits to the accumulator, folds, closes, records to the closer, BIST
       of the label pair, scan and reset
     - about 110
     - estimate
   * - south
     - west
     - ``bist_start``, ``bist_done``, ``bist_fail`` (4)
     - 6
     - engine ports
   * - south
     - east
     - ``scan_out`` (4)
     - 4
     - engine ports

Each side channel must carry the larger of its side's counts. The engine's
tracks have a 0.48 um pitch on Metal2 and Metal4, and we count half of them as
usable (power straps, vias to Metal3 and Metal5, detours), which is one net per
0.48 um of channel. The macro keep-out of 2 um comes on top. The records at the
north cut set the width, 69 x 0.48 + 2 = 35.1 um, or 35.52 um on the site grid.
The middle cut needs about 55 per side, 28.4 um, if its nets split evenly. The
channels are equal because the macros are centred. The 69 record pins fit in
the 33.5 um beside the keep-out with room to spare, since each of the two
layers offers 70 pin positions there.

The core width is the macro width plus two side channels, 702.83 + 2 x 35.52
= 773.87 um, rounded up to 774.24 um on the 0.48 um site grid. The core height
follows from 52% utilization counted as standard cells plus macros over the
core. We take the synthesized cell area, count every flop as a scan flop, and
add 10% for the clock tree and the repair buffers, so that the finished
engine lands at 52%:

* macros: 4 x 96,266.6 um2 = 385,067 um2
* standard cells: 290,000 um2 (estimate, below), 319,000 um2 with the 10%
* core: (319,000 + 385,067) / 0.52 = 1,354,000 um2
* height: 1,354,000 / 774.24 = 1,748.8 um, rounded up to 463 rows of 3.78 um,
  1,750.14 um

The engine's die is its core, 774.24 x 1,750.14 um, with its pins on the
boundary and no power ring. The four macros take 548 um of the height and
bands X and Y share the remaining 1,202 um in proportion to their cell area.

The cell area estimate counts 14,000 instances. The flops that the structure
fixes are the equivalence table (128 x 13 = 1,664), the group flags (2 x 128
groups x 4 streams = 1,024), the FIFO (256), the shadow registers (128) and
the wrappers' read registers (256). These 3,328 flops take 211,000 um2 as scan
flops with reset (63.5 um2 each). The remaining 10,700 instances at 7.4 um2
(about a two-input NAND) make up the rest of the 290,000 um2. Each label costs
about 13 flops and its compare and rewrite logic, about 1,000 um2, so
``OPEN_LABELS`` at 80 saves about 48,000 um2 against 128.

Top
---

The engines sit side by side along the south edge in lane order, with plain
channels between them. A north strip holds the lane slices (each above its
engine), the arbiter, the dividers and the two queue macros. A narrow south
strip holds the TAP, the BIST sequencer, the lockup latches and the test pin
buffers.

Lane N drops straight from its pins to engine N, and records rise from each
engine's north edge into the strip, so no wide bus runs in the channels. The
two queue macros sit in the columns of engines 2 and 3, near the cluster
output pins at the east end, with their top edge 30.24 um below the core's
north edge so that the north pins can escape above them. The top routes
signals up to Metal5, whose only direction over a macro is horizontal, so no
vertical net may pass over a queue macro. Each queue macro is therefore slid
along its engine's column until it covers none of that engine's north pins.
With the engine's pins in its two side regions, the macro ends up between
them and the gaps beside it carry the engine's lane and record nets.

The channels between engines carry only the nets between the two strips: the
scan inputs on their way to the top segments, the start, done and fail lines
of the queue BIST, the data path hold and the clock and reset trunks, about 30
nets over three channels. We make each channel 30.24 um (63 sites). That gives
144 vertical tracks, far more than these nets need, and leaves room for the
top's power straps and for rows of repeaters, which need at least 14 um to
get tap cells. The margins are 20.16 um west and east and three rows (11.34
um) north and south. The south strip is 16 rows (60.48 um), set by about 80
horizontal test and BIST nets on Metal3 and Metal5 at half use. The width is
rounded up to a multiple of three sites, so that 2W/3 stays on the site grid,
and the east margin takes the rounding.

* width: W = 4 x 774.24 + 3 x 30.24 + 2 x 20.16 = 3,227.99 um, rounded up to
  3,228.48 um
* height: H = 2W/3 = 2,152.32 um (3:2, long edge north)
* north strip: 2,152.32 - 2 x 11.34 - 60.48 - 1,750.14 = 319.0 um

The top's cells are estimated like the engine's, 14,000 instances at
290,000 um2 with the same 10% for the clock tree and repair, and about 5% of
them sit in the south strip. The north strip then holds 303,000 um2 of cells
and 192,500 um2 of queue macros on 3,187.7 x 319.0 um, which is 49%
utilization. At 52% the north strip would need 299 um, so the engine may grow
by only about 20 um in height, which is an engine cell area of about 298,000
um2, 3% above the estimate. This margin is thin. If the first synthesis
exceeds it, we lower ``OPEN_LABELS`` (about 1,000 um2 a label) or let the
north strip run denser than the engines, whose 52% is the requirement.

Pins
----

All wide interfaces sit on the north edge. The hit lanes run west to east in
lane order, each centred above its engine's ``hit_data`` pins and moved into
the gap beside a queue macro where one is in the way. The cluster output sits
at the east end in the fitter's order, and ``clk`` and ``rst_n`` are at the
centre. On the south edge the scan pins of chains 4k to 4k+3 sit below engine
k, and the TAP pins with ``scan_en`` and ``test_mode`` at the centre. Top
pins are on Metal4 at a 0.96 um pitch. The pin order is fixed at RTL freeze.

Engine pins are on the north edge in the side regions for the lane, records,
clock, reset and scan inputs, and on the south edge for the scan outputs and
BIST.

Measured sizes
--------------

The estimates above are replaced by the figures of the named runs as they are
made. The floorplan scripts read the measured cell area and recompute the
outlines.

.. list-table:: Measured sizes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Measured
     - Run
   * - engine instances
     - 14,000
     - not run yet
     - engine synthesis
   * - engine cell area (um2)
     - 290,000
     - not run yet
     - engine synthesis
   * - engine flops
     - 3,328 fixed, total not estimated
     - not run yet
     - engine synthesis
   * - nets at the north cut (west, east)
     - 42, 69
     - not run yet
     - engine floorplan run
   * - nets at the middle cut
     - about 110
     - not run yet
     - engine floorplan run
   * - side channel width (um)
     - 35.52
     - not run yet
     - engine floorplan run
   * - engine outline (um)
     - 774.24 x 1,750.14
     - not run yet
     - engine floorplan run
   * - top cell area (um2)
     - 290,000
     - not run yet
     - top synthesis
   * - top outline (um)
     - 3,228.48 x 2,152.32
     - not run yet
     - top floorplan run
   * - north strip utilization
     - 49%
     - not run yet
     - top floorplan run

Routing and power
-----------------

Engines route Metal1 to Metal5 with a power grid on Metal5 and TopMetal1.
Metal5 straps cross the macros over their Metal4 supply pins, and the engine's
supply pins are on TopMetal1. The top routes signals up to Metal5 and adds
TopMetal1 and TopMetal2 for power. Each rail is fed at five points from the
chip's TopMetal2 mesh.

The static drop limit of 2% per rail at 1.25 times the heavier load is shared
between the levels, because their drops add. The engine gets 0.75% and the top
1.25%, which is 0.6% and 1.0% at the load itself. The heavier load is the
larger of full-occupancy traffic (the workload run's activity) and all-macro
BIST.

Port budgets
============

Budgets are counted from the mean clock arrival at the registers. Every input
is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The top's
budgets are the specification's.

.. list-table:: Top port budgets (delay outside the top)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input
     - Output
     - Modes
   * - ``hitN_data``, ``hitN_valid``, ``hitN_ready``
     - 3.2 ns
     - 3.2 ns
     - all
   * - ``cluster_data``, ``cluster_valid``, ``cluster_ready``
     - 3.6 ns
     - 3.6 ns
     - all
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40%
     - 40%
     - all (8 ns in ``shift``)
   * - ``tap_tdi``, ``tap_tms``, ``tap_tdo``
     - 20 ns (40%)
     - 20 ns (40%)
     - all

``hitN_ready``, ``cluster_valid`` and ``cluster_data`` come straight from
registers, and ``cluster_ready`` and the lane inputs go straight into
registers.

The engine's budgets follow from what the top does between each engine pin
and the top register at its other end. We count, at the slow corner with the
late derate:

* 0.4 ns from clock to output of a top register
* 0.2 ns of setup at a top register
* 0.5 ns per mm of buffered wire on Metal3 and Metal4
* 0.35 ns, half of the 0.7 ns skew allowed across the hierarchy, as the top's
  share of every path that crosses the boundary

.. list-table:: Engine port budgets (delay outside the engine, clk at 7.142 ns)
   :header-rows: 1
   :widths: 26 10 10 54

   * - Ports
     - Input
     - Output
     - Top logic outside the pin
   * - ``hit_data``, ``hit_valid``
     - 1.4 ns
     -
     - The lane slice sits right above the engine, about 0.3 mm away.
       ``hit_data`` comes straight from its skid register and ``hit_valid``
       after one gate (0.4 + 0.3 + 0.15 + 0.35 = 1.2 ns), rounded up for
       the detour around the side region.
   * - ``hit_ready``
     -
     - 2.5 ns
     - Into the slice's dequeue logic, which shifts the skid registers,
       updates the count and the ``hitN_ready`` register, and flags a passed
       marker to the arbiter (0.15 + 1.3 + 0.2 + 0.35 = 2.0 ns). The engine
       drives it from a register, so it needs less than 1 ns inside.
   * - ``rec_data``
     -
     - 2.0 ns
     - The arbiter lies midway along the north strip, up to 1.2 mm from the
       outer engines. Records pass a select level into its output register
       (0.6 + 0.3 + 0.2 + 0.35 = 1.45 ns).
   * - ``rec_valid``
     -
     - 3.5 ns
     - Into the round robin, whose grant selects the record, applies
       MIN_PIXELS and updates the pointer, the credits and the event
       bookkeeping (0.6 + 1.0 + 0.5 + 0.4 + 0.5 + 0.2 + 0.35 = 3.55 ns).
       The engine drives it from a register.
   * - ``rec_ready``
     - 3.5 ns
     -
     - The grant itself, returned as ready. It depends on all four
       ``rec_valid`` in the same cycle: the engine's own register (0.7 at
       the pin), the wire to the arbiter and back (1.2) and the round robin
       (1.0), with the skew share, 3.25 ns.
   * - ``rst_n``
     - 2.5 ns
     -
     - One synchronizer at the centre feeds all four engines across about
       1.6 mm (0.4 + 0.8 + 0.35 = 1.55 ns), with room for a balanced tree.
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - 2.9 ns
     - 2.9 ns
     - The sequencer in the south strip is up to 1.6 mm away (about 1.55 ns
       in, 1.35 ns out). These levels change once per run, so they get 40%
       of the period like the test pins.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40%
     - 40%
     - The top only buffers them, and ``scan_in`` and ``scan_out`` pass its
       lockup latches. 40% of the mode's period, 8 ns in ``shift``.

Every budget has a minimum of 0 and the same driver and load as the top's
ports. The engine keeps at least 3.4 ns of the cycle after the uncertainty on
every input (``rec_ready`` is the tightest), and its outputs come from
registers, which need less than 1 ns. The grant is combinational from
``rec_valid`` back to ``rec_ready``, so the ``rec_ready`` budget includes the
engine's own output time of ``rec_valid``, and the engine must keep that
output within 0.7 ns of the clock. The engine times ``rst_n``
as a synchronous input (recovery and removal), because the top releases it on
``clk``, while the top treats its own ``rst_n`` pin as asynchronous. The flat
timing across both levels checks the real arrivals.

Clocking
========

``clk`` runs at 140 MHz (7.142 ns) in ``func``, ``capture`` and ``bist``,
and at 50 MHz (20 ns) in ``shift``. ``tck`` runs at 20 MHz (50 ns),
asynchronous to ``clk``, and clocks only the TAP. Uncertainty is 210 ps for
setup and 50 ps for hold on both clocks. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV.

The top's clock tree starts at the ``clk`` pin at the centre of the north edge
and drives the top's registers and the four engine ``clk`` pins. Each engine
has its own tree from its north ``clk`` pin. The top's tree is built with each
engine pin's measured insertion delay as that pin's latency, so the registers
of both levels arrive within 0.7 ns of each other.

Signals between ``tck`` and ``clk`` cross only in the test logic: the
MBIST_RUN request from ``tck`` to ``clk`` and the BIST done flag from ``clk``
to ``tck``, each through a two-stage synchronizer behind the ``sync_2ff``
wrapper. The status word is held steady on the clk side while done is high, so
the TAP samples it only after the synchronized done flag has risen. These are
the only paths between the clocks. Each is bounded to one clk period (7.142
ns) with no hold check, which leaves every bit of the status word settled long
before its done flag has passed two tck stages (at least 100 ns).

``rst_n`` and ``trst_n`` are asynchronous at the top's pins. Only their delay
to the clear pins is bounded (one clk period and 40% of the tck period), and
they have no hold check, because the synchronizers order their release.

Resets
======

``rst_n`` is the clk-domain reset. It asserts asynchronously and is released
through a two-stage synchronizer (``reset_sync``) in the top, whose output
resets the top's clk logic and all four engines. ``trst_n`` resets the TAP
alone.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 clk cycles, and 3 tck cycles while ``tck`` runs (the longer
       applies)
     - Resets lane slices, engines, arbiter, dividers, queue, BIST sequencer
       and BIST engines. Aborts a BIST run and clears done, running and the
       fail bits on the clk side, and through a tck-domain reset synchronizer
       the TAP's copy of the status and an MBIST_RUN request that the clk
       side has not yet taken. Leaves the TAP controller and the instruction
       register alone.
   * - ``trst_n``
     - 1 tck cycle
     - Puts the TAP in Test-Logic-Reset with IDCODE in the instruction
       register. Leaves the clk side alone, so a BIST run in progress goes on
       and its result can be read later.

Every flop with a reset clears asynchronously, and each side releases through
a two-stage synchronizer of its own clock. The minimum lengths give each
running clock at least three edges inside the reset, so every stage of both
synchronizers has settled before the release starts, and the registers
without a reset (the SRAM wrappers' BIST_EN guard) settle with BIST_EN low
after an aborted run. A stopped ``tck`` leaves the tck side cleared until it
runs again.

While ``rst_n`` is asserted and until the synchronizer releases, every
``hitN_ready`` and ``cluster_valid`` are low, so no port takes or offers a
transfer while the logic behind it is in reset. After release every lane
restarts with the alignment of the Speedwell-CLU Interface document. The
configuration registers sit in the data path, so both ``rst_n`` and
MBIST_RUN return them to their reset values.

Modes
=====

Both levels are signed off in the same four modes. Each mode has its own
constraint file, arranged by clock and interface, with a written reason for
every exception.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 74

   * - Mode
     - ``clk``
     - Settings
   * - ``func``
     - 7.142 ns
     - ``scan_en`` and ``test_mode`` at 0, BIST idle
   * - ``shift``
     - 20 ns
     - ``scan_en`` and ``test_mode`` left free, so that their own paths are
       timed (an inserted enable held constant in every mode would fail
       sign-off, and timing it at 140 MHz would give ``scan_en`` 4.1 ns to
       about 18,000 pins)
   * - ``capture``
     - 7.142 ns
     - ``scan_en`` at 0, ``test_mode`` at 1
   * - ``bist``
     - 7.142 ns
     - BIST enables set on the macros, ``scan_en`` and ``test_mode`` at 0

``test_mode`` selects the raw ``rst_n`` in place of the synchronized one and
of the data path hold, so scan controls every reset directly.

Scan
====

Every clk-domain flop is a scan flop, with the exceptions below. There are 16
chains, each from ``scan_in[k]`` to ``scan_out[k]``:

#. a top segment in the north strip
#. a lockup latch in the top
#. segment k mod 4 of engine k / 4, from its north edge to its south edge
#. a second lockup latch in the top, in the south strip
#. ``scan_out[k]``

A lockup latch sits wherever a chain crosses between the top's and an
engine's clock tree. It is transparent while ``clk`` is low, so the next
segment sees the data change half a cycle after the edge, which covers any
skew between the trees. The second latch gives ``scan_out`` the same half
cycle of hold at the pin.

All top segments are equal within one flop, and so are all engine segments,
so every chain is within two flops of the mean, well within 5%. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement, each engine segment ordered from north to south.

Left out of the chains:

* the TAP's flops, which run on ``tck``, because the TAP must keep its state
  while scan runs on ``clk``
* the first stage of every synchronizer, because it samples a signal of the
  other clock domain whose value a scan test can't predict
* the lockup latches themselves and the macros' contents (the macros are
  tested by BIST)

Memory BIST
===========

Each engine tests its four macros and the top tests its two queue macros,
all with March C- through the BIST pins at 140 MHz. A generator and comparator
(``mbist_pair``) sits beside each macro pair and drives both macros of the
pair with the same BIST pins, comparing their read data separately. Only
start, done and the fail bits cross the floorplan.

The algorithm is ``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0`` with
all-zero and all-one words and a full bit mask, first entirely through port A
and then entirely through port B. That is 10 operations per address, 2,560
cycles per port and 5,120 for both. The generator raises BIST_EN four cycles
before the first access and lowers it four cycles after the last compare,
because the wrapper blocks every access for two cycles after a BIST_EN change
and a read is compared two cycles after it is issued.

The BIST sequencer in the top starts all six pairs at once. A pair takes
5,132 clk cycles from the edge at which it sees start until its done: four to
enter, 5,120 operations, four to drain the compares and four after BIST_EN
falls. BIST_EN is high for 5,128 of them. The sequencer takes the request two
to three clk cycles after Update-IR, holds the data path from then on, raises
start three cycles later, and sets done five cycles after the pairs' done. A
run therefore takes 5,141 clk cycles from the request being taken until done
(36.7 us at 140 MHz, about 735 tck cycles). The bench run ``test=tap``
reports the time it measures. The TAP status shows running from
the request until done, then done and the 18 fail bits in the order of the
Speedwell-CLU Interface document, section TAP.

An MBIST_RUN first drops every ``hitN_ready`` and holds the data path (lane
slices, engine data paths, arbiter, dividers, queue) in reset. Each level holds
its data path with a register-driven reset while its BIST is requested or
running and for a few cycles after BIST_EN falls. The data path restarts empty,
so a run discards every event in flight.

A separate simulation on the final netlists runs BIST clean, and again with
one stuck bit in one macro model, and must name that macro in the status.

Verification
============

A reference model, written from this specification, gives the expected output
of every case. It reads the four lanes word by word, applies the restart
alignment and the rules of the Speedwell-CLU Interface document, and refuses
input that breaks them (hits out of order within a stream, or lanes whose
markers give one event different numbers). The self-checking testbench drives
the top's ports from the same case files, compares the output with the model's
and checks the port rules on its own. Its author is not the author of the RTL.

Testbench cases
---------------

A case is a folder holding one file per lane and one file of expected output.
Every file starts with a line that gives its entry count in hex.

.. list-table:: Case files
   :header-rows: 1
   :widths: 20 80

   * - File
     - Entry
   * - ``laneK.hex`` (K = 0 to 3)
     - 10 hex digits. Bits 39:32 give the idle cycles before the word is
       offered (0 for back to back), bits 31:0 the lane word.
   * - ``expected.hex``
     - 16 hex digits, one ``cluster_data`` word. Words are grouped by event
       in event order, with the records of an event sorted ascending as 64-bit
       numbers and its trailer last.

The testbench compares the records of each event as a multiset, checks that
every trailer comes after every record of its event, and checks the order of
one lane's records only where the model states it.

Bench runs
----------

Each run is selected by plusargs and ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 34 66

   * - Plusargs
     - Content
   * - ``+test=workload``
     - Sustained full occupancy on all four lanes with ``cluster_ready``
       high and a mean cluster above four pixels. Reports
       ``FIGURE throughput_pct`` and ``FIGURE cycles``, and gives the
       activity for power.
   * - ``+test=random +seed=1``
     - Random traffic and gaps with random output back-pressure.
   * - ``+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7``
     - Random start state, then both resets at their minimum length and
       random traffic.
   * - ``+test=exhaust``
     - Label exhaustion and the trailer's drop count, saturation of charge
       and count, a 64-pixel cluster of low charge.
   * - ``+test=edges``
     - Column jumps, first and last rows and columns, single-hit columns with
       closes pending, back-to-back event ends, consecutive events whose
       first hits touch the last hits of the one before, a marker mismatch.
   * - ``+test=config``
     - Configuration words in mid-event and the effect of every register.
   * - ``+test=merge``
     - A comb-shaped cluster alone with the 20-cycle latency asserted, many
       merges at full rate, a full fold queue.
   * - ``+test=lanes``
     - Unequal event lengths across lanes (latency of the early lane and the
       trailer's position) and the run-ahead limit with one lane paused.
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic at its minimum length, a transfer in the
       first cycle after release, lanes one event apart at the reset.
   * - ``+test=reset_tap``
     - ``trst_n`` alone in mid-traffic, both resets together, resets in each
       cycle of a transfer between the clocks, and ``rst_n`` at each tck phase
       around Capture-DR of MBIST_STATUS after a failing run.
   * - ``+test=tap``
     - IDCODE, BYPASS, a full MBIST_RUN that passes, MBIST_RUN in mid-traffic
       followed by traffic with correct clusters.

The workload figure is taken per lane as (words + 2 x changes) / cycles, where
the words are every lane word taken, the changes are the stream or column
changes between hits plus one per marker, and the cycles run from the lane's
first to its last word taken. The worst lane gives the figure, which must be
at least 99.9%.

A failing BIST run comes from the testbench's own behavioural model of the
SRAM macro, which behaves like the kit's model and takes plusargs naming an
instance, an address and a stuck bit. The same model serves the netlist BIST simulation.
