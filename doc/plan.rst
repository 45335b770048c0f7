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
them. It describes revision C, and section Revision history gives what each
revision changed.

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
     - 8 lane words in flops, ``hit_ready`` from a register, the hold before
       event e+2
   * - engine
     - decode
     - word decode, engine registers, change detection and the two lost
       cycles, label bank reads
   * - engine
     - labeler
     - group flags, shadows, last hit of each stream, neighbour labels,
       label bank writes, drop count, event page
   * - engine
     - equivalence table
     - ``OPEN_LABELS`` entries in flops, free-label search, pending merge,
       close marks, close batches and candidates
   * - engine
     - fold queue
     - 8 record folds
   * - engine
     - accumulator
     - root resolution and merges, record bank ports, choice of the newest
       copy of a record
   * - engine
     - closer
     - close pick, record read, span, 4-record output queue, end-of-event
       words
   * - engine
     - memory test
     - two March C- pairs, data path hold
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
of labels per engine. It may lie between 80 and 128, and the plan assumes 128. It
moves the engine's size more than anything else, and it is set after the first
synthesis (section Floorplan).

Engine pipeline
===============

Each engine takes one lane word per cycle. The decode stage turns the words
into slots, one per cycle: a hit, the two lost cycles of a change (CHANGE,
which carries the close action, and GAP), or the marker's own slot (END).

* A change is a kept hit whose stream or column differs from the previous kept
  hit of the same event. It issues CHANGE, GAP and then the hit.
* A marker issues CHANGE, GAP and END, so an event end costs the same as a
  change.
* The first kept hit of an event is no change, because the marker's lost
  cycles already separate it.
* A discarded hit (disabled stream or charge below ``CHARGE_MIN``), a
  configuration word and a reserved word take one cycle each and are no
  change. A dropped hit has already counted as a change at decode.
* ``CHARGE_MIN`` resets to 1, so a hit of charge 0 is discarded until
  ``CHARGE_MIN`` is written 0. It is then kept and follows the rules of a
  kept hit above.

The close action of a CHANGE slot depends on the stream's last column L:
column L+1 is NEXT, column L is NONE (a return to the stream's own column
after another stream), and any other column, or the stream's first hit of the
event, is JUMP. The marker's action is END.

Stages
------

Cycles count from the edge E0 at which the FIFO takes a word that reaches its
head at once.

.. list-table:: Engine pipeline
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - F
     - 0
     - word written into the FIFO
   * - D
     - 1
     - head decoded, filters applied, change detected, slot issued, label bank
       reads on port A at E1 (hits only)
   * - M
     - 2
     - macro access, group flags of the two groups read
   * - L1
     - 3
     - label bank data from the wrapper register, neighbour labels, wait or
       drop decision, new label from the free search, label bank write on port
       B at E3, flag, shadow and last-hit updates (CHANGE: flag shift or
       clear). The new label's table entry is written at E4 and kept out of
       the free search until then
   * - L2
     - 4
     - roots of the two neighbour labels, survivor and loser, touch and merge
       registered as pending, fold push (CHANGE: close marks and close batch)
   * - A0
     - 5
     - record bank reads at E5
   * - A1
     - 6
     - macro access, newest holder of each record chosen for the next cycle
   * - A2
     - 7
     - record data, delta = hit contribution plus the loser's record, and for
       a root taken from a read the full sum of base, hit and loser
   * - A3
     - 8
     - accumulator = accumulator + delta on a run of one root, the full sum
       otherwise, delta alone for a new label; write-back of the previous
       root's record on port B at E8 when the root changes

A hit's label reaches the next hit of its stream in the following cycle. The
previous column's rows come from the label banks and the shadow, written at
least three cycles before (the two lost cycles of the column change make it
so), and rows r-1 and r of the current column come from the stream's last-hit
register, updated in L1. Row r covers a repeated pixel, which joins the
cluster of the pixel it repeats.

Labeler
-------

A label bank word holds one four-row group of one stream. Even groups are in
label bank 0 and odd groups in label bank 1, so the rows r-1 to r+1 of a hit
need at most one read from each bank, and the hit's own group gets one
byte-masked write.

Each group of each stream has two flags beside the banks, ``cur`` (written in
the stream's current column) and ``prev`` (written in the column before),
1,024 flops in all. An entry counts only when its word's flag says it belongs
to the current or the previous column.

* NEXT moves the stream's ``cur`` flags to ``prev`` and clears them.
* JUMP clears both sets of the stream.
* END clears every stream's flags, the shadows and the last-hit registers, so
  the first hit of an event is treated as a jump.

The first write to a group in a column writes the whole word with the other
three rows invalid. The word read for that hit, the group's previous-column
word, goes into the stream's shadow register, and later hits of the column
take the previous-column rows of that group from there. The flags are read in
M and patched in L1 with the group written by the slot just ahead.

A hit without a neighbour in the open clusters of its stream needs a label.
It takes the lowest free label. When none is free and a root is closing
(marked and not yet sent), the hit waits in L1 and the stages behind it hold.
When none is free and none is closing, the hit is dropped and counted for the
event. The marks of a change are made when its CHANGE slot passes L2, before
the hit reaches L1, so the closes caused by the hit's own column change are
already pending when it decides.

Equivalence table
-----------------

The table holds ``OPEN_LABELS`` entries in flops, 15 per entry: root pointer
(7), stream (2), page, allocated, touched, closing and close batch (2). Every
label points straight at its root. A hit touches its root, and a merge of the
loser B into the survivor A rewrites every entry that points at B. Touch and
merge are applied at the edge after L2 and reach the lookups, the close marks
and the fold queue through a bypass before that.

When one of the two roots is the root of the operation issued last (the
running root), it survives. A root whose newest record is still in A1 to A3 is
therefore never folded away.

Close marks are made by CHANGE slots in L2, among the open roots of the
current page. NEXT marks the stream's roots that were not touched in the
column just ended and clears the stream's touched bits. JUMP marks all the
stream's roots, and END all roots. A marked root is closing. It can't be
joined, is never marked again and is picked exactly once. Every mark takes a
close batch, which keeps the column of every stream at the mark, and there
are four batches.

Accumulator
-----------

There is one operation per labeled hit, and one per queued fold in a cycle
whose L2 slot holds no labeled hit. An operation reads at most one record on
each port.

.. list-table:: Record bank ports per operation
   :header-rows: 1
   :widths: 46 27 27

   * - Operation
     - Port A
     - Port B
   * - hit with a new label (record written without a read)
     - none
     - none
   * - hit on the running root, no merge
     - none
     - none
   * - hit on another root, no merge
     - read root
     - none
   * - merge, survivor is the running root
     - read loser
     - none
   * - merge, neither root running, port B free
     - read survivor
     - read loser
   * - merge, neither root running, port B busy
     - read survivor
     - none, fold queued
   * - fold from the queue, survivor running
     - read loser
     - none
   * - fold from the queue, survivor not running
     - read loser
     - read survivor (only when port B is free)

Port B also writes the accumulator back at the A3 edge when an operation on
another root reaches A3, once per run of operations on one root. The write is
known a cycle ahead, which is how L2 and the fold queue choose their ports.
Close reads take port A, or else port B, in any cycle that leaves one free.

A read at edge E misses the writes at E and E+1. The newest copy of a record
is taken from the accumulator register, the write of the last edge, the write
of the edge before, or the bank, in that order, chosen a cycle ahead from the
keys. Hits that continue the running root add into the accumulator register
directly.

Closer
------

A root marked at the edge that ends cycle m is a close candidate from cycle
m+2, when the last hit on it has reached A3. Picks also wait while a fold is
queued or in A0 or A1, so a fold into the root has reached A3 before its
record is read. In cycle p the closer picks a
candidate and reads its record, in p+1 the data arrives, and in p+2 it adds
the span and pushes the record into its 4-entry output queue, where the root
and all its labels are freed. ``rec_valid`` is high from p+3. The span is the
column at the mark, less one for a root not touched in that column, minus the
record's first column.

While an end-of-event word is due, only roots of the oldest pending page are
picked, and the word is sent once no root of that page is closing, after every
record of the event.

Queues and back-pressure
------------------------

* Fold queue (8 entries). A fold is queued by a merge in which neither root is
  running while port B writes back. The traffic that fills it is a column
  whose hits each join two clusters of the previous column that no earlier hit
  of the run touched, for example clusters at rows 4k and 4k+2 of column c-1
  and hits at rows 4k+1 of column c. Decode issues no hit while the queued
  folds and the hits in M, L1 and L2 reach 8. Folds leave in cycles without a
  labeled hit in L2, and no close starts while a fold is queued or in A0 or
  A1.
* Close batches (4). Closes are held as marks in the table and need no queue
  entry, but every change that may close (NEXT, JUMP, END) needs a free
  batch, and a batch is free once every root it marked has been sent. Output
  back-pressure, or a run of changes that each close roots faster than one
  record a cycle, keeps all four busy, and the fifth such change waits in
  decode.
* Output queue (4 records). A close read starts only when the queue and the
  reads in flight leave room.

Events and pages
----------------

Each label carries the page of its event, and its record is addressed by page
and label. The page bit flips when the END slot passes L1. An event's
clusters drain from its page while the next event writes the other page. The
FIFO drops ``hit_ready`` while two markers it has taken still wait for their
end-of-event words, so the first word of event e+2 waits until the page of
event e has drained. The drop counts of the two pending events are kept.

Engine configuration registers are staged when their word leaves the FIFO and
applied when the marker leaves it, so the first word after the marker sees
the new values.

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
   :widths: 22 30 22 26

   * - Macro (instance)
     - Content
     - Address
     - Ports
   * - label bank 0 (``u_label_bank0``)
     - even four-row groups g of one stream
     - stream[1:0], g[6:1]
     - A reads, B writes with a byte mask
   * - label bank 1 (``u_label_bank1``)
     - odd four-row groups
     - stream[1:0], g[6:1]
     - A reads, B writes with a byte mask
   * - record bank low (``u_record_bank_low``)
     - bits 31:0 of a root's record
     - page, label[6:0]
     - A and B each a read or a write
   * - record bank high (``u_record_bank_high``)
     - bits 63:32 of a root's record
     - page, label[6:0]
     - A and B each a read or a write
   * - queue low (``u_queue_low``, top)
     - bits 31:0 of an output record
     - queue slot
     - A writes, B reads
   * - queue high (``u_queue_high``, top)
     - bits 63:32 of an output record
     - queue slot
     - A writes, B reads

In a label bank word, byte k holds row 4g+k as a valid bit (bit 7) and a
7-bit label. The two record banks are always accessed at the same address
with the same enables, so a record is read or written whole.

.. list-table:: Stored record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63:54
     - charge, saturating at 1023
   * - 53:48
     - pixel count, saturating at 63
   * - 47:29
     - sum of charge times row, saturating at 2^19 - 1
   * - 28:10
     - sum of charge times column, saturating at 2^19 - 1
   * - 9:1
     - first column
   * - 0
     - saturation flag (true count above 63 or true charge above 1023)

The engine's record word has the same layout with the span in place of the
first column (Speedwell-CLU Interface, section Engine record word). Folding
two partial records adds the sums with saturation, keeps the smaller first
column and ORs the flags, so the result doesn't depend on the order of hits
and folds.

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
one trailer for it with the drops of all lanes and one marker mismatch flag
per lane. The bit layouts are in the Speedwell-CLU Interface, sections Engine
record word and Output record and trailer.

Throughput and latency
======================

An engine takes one lane word per cycle and loses two cycles at each change
and at each marker. A lane whose event holds w words and k changes (the
marker counted as one) therefore takes w + 2k cycles. The first hit of an
event is no change (section Engine pipeline), and the words that the restart
alignment discards never reach the engine. The output takes one record per
cycle. With four lanes at full occupancy the mean cluster must be larger than
four pixels, or the output back-pressures the lanes.

The throughput figure of a lane is its bound cost over its decode window.
The bound cost counts every hit and marker from the first word after the
restart alignment, at one cycle each and two more for each change and each
marker. The window runs from the first decode slot of that word to the last
decode slot of the lane's final marker, so a lane whose engine never idles
reads exactly 100%. The decode stage can't be seen at the ports, so the
testbench rebuilds the window from them:

* a word reaches the decode stage two cycles after the port takes it
* a lane that its engine holds has eleven words between its port and the
  decode stage, and takes a word three cycles after the decode stage has
  finished the word eleven places ahead of it

The window is therefore t_N - t_0 - 4 + c, where t_0 and t_N are the cycles
in which the first and the last word are taken and c is the bound cost of the
last eleven words. It holds only for a lane that is held near its last word,
and the testbench fails the figure unless the lane was stalled during its last
eleven takes. Lost cycles among those last words don't reach the figure, so
the testbench times them in a case of their own: a held lane of lone pixels,
each word a jump that closes the pixel before it, in which the record closed
by each of the last eleven words must leave a fixed time after that word's
first decode slot, the latency of a lone cluster less the two cycles from the
take to the decode stage. The figure of the workload run is that of the worst
lane and must be at least 99.9%.

A lone cluster reaches ``cluster_valid`` within 20 clk cycles of the edge at
which the top takes the lane word that closes it (the first word of the next
column, a jump or the marker).

.. list-table:: Latency of a lone cluster
   :header-rows: 1
   :widths: 64 16 20

   * - Step
     - Cycles
     - Source
   * - lane slice: capture register and skid register
     - 2
     - RTL
   * - engine: FIFO to ``rec_valid`` (mark in L2 in cycle 4, pick in cycle
       6, push into the output queue at E8)
     - 8
     - RTL
   * - arbiter input buffer and output register
     - 2
     - RTL
   * - dividers
     - 5
     - RTL
   * - output queue, empty, into the output register
     - 1
     - RTL
   * - total
     - 18
     -

The bench run ``test=merge`` asserts the 20-cycle limit on lone clusters,
a comb-shaped one included.

Floorplan
=========

The engine's outline follows from its macros, the nets that must pass them,
its utilization and the top's outline. The top's outline follows from the
engines. Every size below is derived. The figures that depend on synthesis
were first planning estimates, and the first synthesis and floorplan runs
have replaced some of them (table Sizes).

Engine
------

The four macros are full-width strips with their pins facing logic bands. From
north to south:

#. label bank 0 along the north edge, pins down
#. band X: input FIFO, decode, labeler, equivalence table, closer, BIST of the
   label banks
#. label bank 1, flipped, pins up
#. record bank low, pins down
#. band Y: accumulator, fold queue, BIST of the record banks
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
   :widths: 12 44 14 30

   * - Cut
     - Nets
     - Planned
     - Measured
   * - north
     - west: ``hit_*`` (34), ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` (4). East: ``rec_*`` (69)
     - 42 and 69
     - 111 (ports)
   * - middle
     - hits and merges to the accumulator, folds, closes, records to the
       closer, BIST of the label pair, scan and reset
     - about 110
     - 132 after global placement, 147 after repair (engine floorplan run)
   * - south
     - west: ``bist_start``, ``bist_done``, ``bist_fail`` (4). East:
       ``scan_out`` (4)
     - 6 and 4
     - 10 (ports)

Each side channel must carry the larger share of any cut. The engine's tracks
have a 0.48 um pitch on Metal2 and Metal4, and 60% of them count as usable
(power straps, vias to Metal3 and Metal5, detours), so a net needs 0.4 um of
channel. The macro keep-out of 2 um comes on top. At the planning estimate
the records at the north cut set the width, 69 x 0.4 + 2 = 29.6 um. The
floorplan takes 160 nets for the middle cut, above what was measured after
placement, which is 80 a side and 34.08 um on the site grid. This is the least
side channel. The engine's width comes from the top's outline (section Engine
width), and the side regions take everything beyond the macros.

The core area follows from 52% utilization counted as standard cells plus
macros over the core. The estimate takes the synthesized cell area, counts every flop as
a scan flop, and adds 15% for the clock tree and the repair buffers, so that
the finished engine lands at 52%. The core area is A = (1.15 x cells + 4 x
96,266.6 um2) / 0.52. The engine's die is its core, with its pins on the
boundary and no power ring. Bands X and Y share the height left by the macros
in proportion to their cell area.

The planning estimate counted 14,000 instances and 290,000 um2 of cells. The
flops that the plan fixed were the equivalence table (1,664 at 13 a label),
the group flags (1,024), the FIFO (256), the shadow registers (128) and the
wrappers' read registers (256), which take 211,000 um2 as scan flops with
reset (63.5 um2 each), and the remaining 10,700 instances were taken at 7.4
um2. Synthesis found about twice that (table Sizes). The table holds 15 flops
a label and about 11,700 cells, the labeler about 5,800, and the lookups
between them (two 7-bit root lookups over 128 entries, the closer's lookups,
four 256-way flag reads) about 6,000.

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
nets over three channels. Each channel is C = 30.24 um (63 sites). That
gives 144 vertical tracks, far more than these nets need, and leaves room for
the top's power straps and for rows of repeaters, which need at least 14 um
to get tap cells. The margins are Ms = 20.16 um west and east and Me = 11.34
um (three rows) north and south. The south strip is S = 60.48 um (16 rows),
set by about 80 horizontal test and BIST nets on Metal3 and Metal5 at half
use.

* width: W = 4 We + 3 C + 2 Ms, rounded up to a multiple of three sites so
  that 2W/3 stays on the site grid (the east margin takes the rounding)
* height: H = 2W/3 (3:2, long edge north)
* north strip: N = H - 2 Me - S - He

The north strip must hold a queue macro, the escape band above it and the
logic that feeds it. The top's floorplan stops below two macro heights
(274 um), and the strip's cells need about 240 um at 52% (first synthesis).
The 368 um of the planning outline stays the target, which leaves the
strip's cells at about 34% and gives the lane drops and record rises room to
route.

Engine width
------------

The 3:2 rule ties the engine's aspect ratio to the top. A narrow engine is
tall, and a tall engine row leaves no room for the north strip, because W and
therefore H grow only with the engine's width. With He = A / We the target
N = 368 um becomes::

   (8/3) We^2 - (368 - 4.2) We - A = 0

where 4.2 um is what remains of (2/3)(3 C + 2 Ms) - 2 Me - S. The engine's
width is the root of this equation, rounded up to two sites, and the side
regions take everything beyond the macro width. They are kept free of cells,
so each is a side channel, and the width that the nets at the cuts need
(34.08 um) is only a lower bound, which the script checks. The height is A
over the width, rounded up to whole rows.

The first engine floorplan run took its width from the channels alone (771.36
x 2,593.08 um at 128 labels) and left no north strip in a 3:2 top, which is
why the width now comes from the top. ``OPEN_LABELS`` is the other lever. The
rule is to come nearest 14,000 engine instances within 80 to 128, and
synthesis gave 29,651 cells at 128 and 24,123 at 80, so the engine package
sets 80.

Die area
--------

The die area follows from the engine's outline by the rules above. The
engine's floorplan run (``engine_outline.txt`` of ``make floorplan-engine``)
gives, for revision C, 526,737 um2 of placed cells (the synthesized cells
with their scan twins, times the layout growth of 1.11) and 385,067 um2 of
macros, so the engine's area at 52% is A = 1,753,469 um2. The root of the
width equation, rounded up to two sites, is We = 882.24 um, and A / We
rounded up to whole rows
(3.78 um) gives He = 1,988.28 um. The engine's outline is therefore
We x He = 1,754,140 um2, which is the engine's die_area_um2. Revision A's
synthesis gave 527,321 um2 of placed cells and one row more (1,992.06 um,
1,757,475 um2). Then for the top:

* W = 4 x 882.24 + 3 x 30.24 + 2 x 20.16 = 3,660.00 um, rounded up to a
  multiple of three sites (1.44 um): 3,660.48 um
* H = 2W/3 = 2,440.32 um
* die_area_um2 = W x H = 8,932,742.55 um2 (8.93 mm2)

The top's routed run has exactly this outline, and its sign-off placement
check reports the same die_area_um2.

Sizes
-----

The engine's floorplan script reads the synthesized cell area and derives the
engine's outline by the rules above, and the top's script derives the top
from the engine's abstract. Figures marked derived follow from the synthesis
figures by the same rules and have not been run.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Planning estimate
     - ``OPEN_LABELS`` 128
     - ``OPEN_LABELS`` 80
     - Run
   * - engine cells (without buffers)
     - 14,000
     - 29,651 (28,544)
     - 24,123 (22,715)
     - engine synthesis
   * - engine registers
     - 3,328 fixed by the plan
     - 5,247
     - 4,527
     - engine synthesis
   * - engine cell area (um2)
     - 290,000
     - 488,903
     - 409,191
     - engine synthesis
   * - engine core area A (um2)
     - 1,381,900
     - 1,990,200 (derived)
     - 1,791,136
     - engine floorplan run (80)
   * - side channel needed by the cuts (um)
     - 29.76
     - 34.08
     - 34.08
     - engine floorplan run
   * - engine outline (um)
     - 792.00 x 1,746.36 (derived)
     - 935.04 x 2,131.92 (derived)
     - 882.24 x 1,988.28 (revision A 1,992.06)
     - engine routed run (80)
   * - side channel taken (um)
     - 42.6 (derived)
     - 114.1 (derived)
     - 87.7
     - engine routed run (80)
   * - top outline (um)
     - 3,299.04 x 2,199.36
     - 3,872.16 x 2,581.44
     - 3,660.48 x 2,440.32
     - top routed run
   * - north strip (um)
     - 369.8
     - 366.4
     - 366.7 (revision C; revision A 365.1)
     - top routed run

The engine figures come from the project's synthesis at the slow corner, the
80-label one from the same RTL with only the package value changed. Both meet
7.142 ns by the synthesis layout estimate. The top's synthesis, with the
engines as black boxes, gave 12,730 cells, 2,536 registers and about 217,000
um2 of cells, against 14,000 instances and 290,000 um2 planned. The engine
core area counts scan flops (14.5 um2 more per register) and the 15%
allowance.

Pins
----

All wide interfaces sit on the north edge. The hit lanes run west to east in
lane order, each centred above its engine's ``hit_data`` pins and moved into
the gap beside a queue macro where one is in the way. The cluster output sits
at the east end in the fitter's order. ``clk`` and ``rst_n`` are at the
centre, above the channel between engines 1 and 2, where the clock trunk
splits to both halves. The reset synchronizer and the select that drives the
engines' reset sit in a region of 80 x 45.36 um right under the ``rst_n``
pin. Its other inputs come from the south strip, and left to the placer it
went there, so the reset ran about 2 mm down and back up.

On the south edge the scan pins of chains 4k to 4k+3 sit below engine k, and
the TAP pins with ``scan_en`` and ``test_mode`` at the centre. Top pins are on
Metal4 at a 0.96 um pitch. The pin order is fixed at RTL freeze.

Engine pins are on the north edge in the side regions for the lane, records,
clock, reset and scan inputs, and on the south edge for the scan outputs and
BIST.

Routing and power
-----------------

Engines route Metal1 to Metal5. Their grid has Metal1 rails and vertical
TopMetal1 straps (2.2 um at a 75.6 um pitch), which are the engine's supply
pins. Over the macros, Metal5 straps (2.2 um at a 20 um pitch) cross the
macros' upright Metal4 supply pins and meet the TopMetal1 straps above.

The top routes signals up to Metal5 and adds TopMetal1 and TopMetal2 for
power. TopMetal1 straps (3 um, at 1/16 of the engine period, 57.03 um) run
through the strips and channels and over the queue macros, never over an
engine, whose TopMetal1 holds its own pins. The pitch puts one whole strap of
each rail in every channel, 7.5 um inside its edges, and these six straps are
the south strip's only way to the feed points. At a 60 um pitch the channel
straps were cut at the engines' lower edge and missed the strip's TopMetal2,
so the strip hung on one strap and dropped 7.3 mV against 3.7 mV at the
engines. Wider straps (6 um at 40 um) took a third of the strips' vertical
tracks through their vias and overflowed the top of a channel in global
routing. TopMetal2 straps (10 um, 40 um pitch)
cross the whole block and join every engine's TopMetal1 straps, and they are
the block's supply pins. Each rail is fed at five points of the chip's
TopMetal2 mesh: one at the middle of each engine and one in the middle of the
north strip.

The static drop limit of 2% per rail at 1.25 times the heavier load is shared
between the levels, because their drops add. The engine gets 0.75% and the top
1.25%, which is 0.6% and 1.0% at the load itself. The heavier load is the
larger of full-occupancy traffic (the workload run's activity) and all-macro
BIST.
The workload drop is measured by sign-off. The BIST drop is analysed on each
level's grid with the BIST run's own currents: every macro at its March C-
rate (one access a cycle, half reads and half writes, at the typical
Liberty's energies), the logic at its activity in the BIST simulation of the
final netlists, and each engine in the top at its own BIST power. The check
takes the heavier of the two figures for each level.

Fill and density
----------------

Each level's hand-off GDS carries its fill, and each level meets the kit's
density rules on its own: Activ 35 to 55% of the die and 25 to 65% in any
800 um window, GatPoly at least 15%, Metal1 to Metal5 35 to 60% and 25 to
75% in any window, TopMetal1 and TopMetal2 25 to 70%. Without fill both
levels fall short on every layer but GatPoly and the top's TopMetal2 (the
engine reaches 30.8% Activ, 26.4% Metal1 and 14.3% Metal2), and the kit's
fill alone leaves Activ, Metal1 and Metal2 short, because a row closed with
fill cells holds too little Activ and Metal1 and the kit's 1 um squares on a
fixed raster seldom fit between the routes.

Three parts make up the density:

* Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) take every run of
  four or more free sites in the rows of both levels after global routing.
  They are placed before detailed routing, so that the router sees their
  Metal1; dropped in after it, they break Metal1 spacing (M1.b). Half of a
  decap's area is Activ and over half is Metal1, against a quarter in a fill
  cell, so they carry Activ and Metal1 past their minima, and they decouple
  the supply. Gaps of one to three sites take fill cells.
* Metal1 to Metal5 fill is cut from each layer's free area: the layer's
  metal grown by 0.42 um (MnFil.c), the SRAMs on Metal1 to Metal4 and a
  margin inside the level's edge are taken out, the rest is cut by a grid of
  0.42 um lines into windows of at most 5 um (MnFil.a2), and each window
  keeps the part that is at least 1 um wide; a piece with a notch under
  0.42 um is dropped. Each layer takes the largest window that keeps it
  under 47%. No metal fill goes within 2 um of a clock net's wire, on the
  wire's layer or the routing layers above and below, since fill beside and
  over the clock tree slows its branches unevenly. In the top the same
  keep-out covers the reset's path from its synchronizer to each engine's
  ``rst_n`` (the nets before those pins through buffers and inverters),
  whose recovery check at the far engine's flops would otherwise lose about
  0.2 ns to the fill, and the nets of every scan port through its buffers
  and inverters, which cross from the south edge to the north strip on
  small drivers and lost up to 0.18 ns to the fill.
* Activ, GatPoly, TopMetal1 and TopMetal2 fill is the kit's own, outside
  every cell.

Utilization keeps its definition: standard cells (antenna diodes and spare
cells included) and macros over the core. Fill and decap cells are physical
cells and are not counted, neither by the floorplan check nor by sign-off's
placement figure.

The engine carries its own fill, which stays 2 um inside its outline
(TopMetal1 4 um, clear of the top's channel straps 7.5 um outside it). The
top fills only its own area and keeps its fill 3 um outside each engine's
outline, so fill on the two sides of the edge stands at least 5 um apart and
the kit's distances from fill to wells, poly and contacts hold across it.
TopMetal2 over the engines belongs to the top's supply mesh, so the top
merges a copy of the engine without its TopMetal2 fill, which the engine's
own density needs. That copy gets DRC and LVS of its own, and the top's
TopMetal2 fill covers the engines too.

Fill adds capacitance to the wires beside it. Sign-off extracts the
database, which holds no fill, so the fill's effect is bounded by an own
check (section Verification).

Spare cells
-----------

Both levels carry spare groups, so that a later fix can be made in metal
alone. A group holds two inverters (``inv_1``), ``nand2_1``,
``nor2_1``, ``a22oi_1``, ``mux2_1``, ``buf_1``, a flip-flop with reset
(``dfrbpq_1``), a ``buf_4`` and three tie cells, 38.88
um of row and 38.88 x 3.78 = 146.97 um2 in all. Every input is tied, the
data inputs low through two tie-low cells (at most eight pins each, the
kit's fanout limit) and the flop's reset high, and every output is open.

The groups stand on a grid over the whole core. The core is cut into as many
whole cells as come nearest a pitch of 144 um (300 sites) by 139.86 um (37
rows), and each cell's centre is a grid point. A group takes the free row
stretch nearest its point, counted in x plus y, within half a pitch. Where
no stretch holds the whole group, each cell takes the nearest free sites on
its own. Macros and their row cuts, placement blockages, fence regions and
keep-outs are never free, and a point that cannot hold every cell within its
reach gets no group. Within a full grid every point of the core lies within
half a pitch in x plus half a pitch in y of a group's centre. The stated
distance adds room for groups that the free sites or the obstacles moved off
their points.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``clu_engine``
     - ``clu_top``
   * - grid cells (um)
     - 6 x 14 of 147.04 x 142.29
     - 25 x 17 of 144.79 x 142.08
   * - bound within a full grid (um)
     - 73.52 + 71.15 = 144.7
     - 72.40 + 71.04 = 143.4
   * - groups (``SPARE_GROUPS``)
     - 70
     - 100
   * - groups with a flop (``SPARE_FLOPS``)
     - 70
     - 100
   * - stated distance (``SPARE_DISTANCE``, um)
     - 175
     - 175
   * - spare area (um2)
     - 10,287.7
     - 14,696.6
   * - utilization added
     - 0.59 points of the 1,754,140 um2 core
     - not a target of the top

In the engine the 14 grid points that fall inside the macro strips find no
row within their reach, which leaves 70 groups. In the top only the north
and south strips hold groups: the engines, the channels between them and the
pin band above them are blocked. The engine's utilization target of 52%
carries the groups inside it, and the floorplan check's band of 44.9% to 54%
is unchanged.

A group must stay out of the label table's read multiplexer, whose tightest
gcell is at 99% of the routing that global routing may use (run record
"Engine congestion at global route"). The engine keeps groups out of that
gcell, (129.6, 950.4) to (158.4, 979.2) um, widened by two gcells of 28.8 um
on every side, so the keep-out is (72.0, 892.8) to (216.0, 1036.8) um.

The distance of a net is that from its nearest cell to the centre of the
nearest group, in x plus y. Every net with a cell
in the standard-cell area must lie within the stated distance. Cells inside
placement blockages (repeaters in the top's channels and port buffers beside
the engine's end macros) stand where no group may, and are not judged. A
net moved onto a spare gate gains at most twice the distance of wire, 350 um
or about 60 fF on Metal2 to Metal4, which slows an ``inv_1`` from 0.10 ns to
about 0.4 ns at the slow corner. A fix must leave room for that.

The groups are placed after placement and its timing repair, ahead of the
clock tree, into free sites only, so no cell moves. Each spare flop's clock
pin joins ``clk`` there, as the other registers' do, so the tree builder
takes it as one more sink and balances it, and no timing check finds an
unclocked register. Flops hung on the finished tree instead loaded its nets:
the top's registers then arrived 0.35 ns later than the engines', and flat
timing failed on the exit lockup paths to ``scan_out``. Groups set down
after global placement displaced cells and cost the engine's finished
layout 0.47 ns of setup slack (run record "Spare cells and the
metal-programmable version").

Every spare gate and tie cell, and each tie net, is dont_touch, so no later
repair sizes, buffers or removes it. A spare flop is left free, since a
dont_touch flop stops the tree builder, and it has no data path to repair.
Every spare cell is named ``spare_NNN_ROLE`` (group number, then role such
as ``nand2``, ``flop`` or ``buf4``), the scan exclusions list
``spare_*``, and the cells are placed with a fixed status, so no later step
moves them.

Metal-programmable version
--------------------------

Each of the four version bits of the IDCODE (bits 31 to 28) comes from a
tie cell of its own, behind the wrapper ``tie_cell``. The wrapper holds both a
tie-high and a tie-low cell, ``u_high`` and ``u_low``, and its ``VALUE``
parameter chooses which one drives the bit, while the other stays
unconnected beside it. Both cells are kept by a dont_touch attribute in
synthesis and by dont_touch in layout, set before the floorplan's dead-logic
sweep and tie fanout repair, so both keep their names
(``u_tap.u_version_K.u_high`` and ``u_low``). The open cell, which no net
pulls anywhere, is set on its twin's place before detailed placement, so
the two stand side by side. The capture logic reads each bit as a signal,
so a later revision changes its version by rerouting one net per bit in
metal, from one tie cell to the other. Revision C sets version 3 (IDCODE
0x3C1D0001) through the ``VALUE`` parameters, so bits 28 and 29 come from
their tie-high cells and bits 30 and 31 from their tie-low cells. A metal
change of revision C would take version 4 next.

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
registers. ``hitN_valid`` also reaches its lane's ready register through one
gate, which lowers ready after a take while the lane discards (Speedwell-CLU
Interface, section Restart alignment), well within the 3.2 ns budget.

The engine's budgets follow from what the top does between each engine pin
and the top register at its other end. At the slow corner with the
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
   * - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 2.0 ns
     - 2.0 ns
     - Each engine's words go straight into a two-entry buffer of the
       arbiter, and ``rec_ready`` comes from a register of that buffer, so
       the boundary is register to register. The arbiter lies midway along
       the north strip, up to 1.2 mm from the outer engines (out: 0.6 + 0.2
       + 0.35 = 1.15 ns, in: 0.4 + 0.6 + 0.35 = 1.35 ns). Both are rounded up
       to 2.0 ns for a north strip crowded by the lane drops.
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
ports. The engine keeps at least 4.4 ns of the cycle after the uncertainty on
every input, and its outputs come from registers, which need less than 1 ns.
No path runs from an engine output through the top back into an engine. The
engine times ``rst_n`` as a synchronous input (recovery and removal), because
the top releases it on ``clk``, while the top treats its own ``rst_n`` pin as
asynchronous. The flat timing across both levels checks the real arrivals.

Clocking
========

``clk`` runs at 140 MHz (7.142 ns) in ``func``, ``capture`` and ``bist``,
and at 50 MHz (20 ns) in ``shift``. ``tck`` runs at 20 MHz (50 ns),
asynchronous to ``clk``, and clocks only the TAP. Uncertainty is 210 ps for
setup and 50 ps for hold on both clocks. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV.

The top's clock tree starts at the ``clk`` pin at the centre of the north edge
and drives the top's registers and the four engine ``clk`` pins. Each engine
has its own tree from its north ``clk`` pin. The engine's timing views carry
the insertion delay behind that pin, so the top's tree and its skew report
count it in and compare the engines' registers with the top's own. The top's
tree builder is bounded at 0.3 ns of skew, because it otherwise spends skew
on timing, and the limit of 0.7 ns applies across both levels.

Signals between ``tck`` and ``clk`` cross only in the test logic, each
single-bit one through a two-stage synchronizer behind the ``sync_2ff``
wrapper:

* the MBIST_RUN request, from ``tck`` to ``clk``
* its acknowledge, from ``clk`` to ``tck``
* the BIST done flag, from ``clk`` to ``tck``
* the 18 fail bits, from ``clk`` to ``tck``, which the clk side holds steady
  while done is high and the TAP copies only after the synchronized done
  flag has risen

The TAP shows running from its own request, so no running flag crosses. The
clk side clears done at the edge at which it acknowledges a request that
starts a run. The TAP reads done only from one ``tck`` edge after it has seen
the acknowledge of its latest request, when the done synchronizer has sampled
done after that clk edge in whichever order the two synchronizers resolved.
The done that it then reads is that run's, or that of the run in progress
for which the clk side ignored the request, even when ``tck`` stopped through
the whole run. A request made while the TAP still waits for an earlier run's
done sends it back to wait for the new acknowledge, because that done can
arrive just ahead of the acknowledge. These are the only paths between the
clocks. Each is
bounded to one clk period (7.142 ns) with no hold check, which leaves every
fail bit settled long before its done flag has passed two tck stages (at
least 100 ns).

``rst_n`` and ``trst_n`` are asynchronous at the top's pins. Only their delay
to the clear pins is bounded (one clk period and 40% of the tck period), and
they have no hold check, because the synchronizers order their release.

Clock gating and power
======================

Synthesis turns every set of two or more register bits that share an enable
into a clock gate (``sg13g2_slgcp_1``), and single bits keep their
multiplexer. The RTL instantiates no clock gate. Scan insertion ties each
gate's test enable to ``scan_en``, and the scan check traces the chains
through the gates. Release 1.4 writes some registers so that they share one
enable, and gives the SRAM read data registers one. The power goals of
release 1.4 at the workload are 30.0 mW for an engine and 145 mW for the top,
with the engines, and both are judged by sign-off.

A gate behaves as follows in each state:

* ``rst_n`` asserted: every gated register with a reset clears
  asynchronously, whatever its gate. Once the synchronizer releases, a gate
  takes its enable while ``clk`` is low, from registers that the reset
  cleared, so the first edge loads a gated register exactly where the RTL's
  enable is true.
* MBIST_RUN: the data path is held in reset, so its gated registers stay
  cleared for the whole run, and the enables of the SRAM read data registers
  come from read flags that have no reset, so every March C- read reaches
  its register. After BIST_EN falls the data path restarts empty, as after
  ``rst_n``.
* ``test_mode``: it changes the reset selection only, not the gates. With
  ``scan_en`` high every gate is open, so shift clocks every flop. In capture
  (``scan_en`` low) a gate follows its functional enable, which comes from
  scan flops only.

An enable may hold a register only in a cycle where the register would load
its own value, or where nothing reads it before its next load. The new
enable groups of release 1.4:

.. list-table:: Enable groups of release 1.4
   :header-rows: 1
   :widths: 24 36 40

   * - Register
     - Loads when
     - Why holding it is safe
   * - labeler ``cur_flags``, one 128-bit word a stream
     - a clear or a shift of the stream, or a write of a hit of the stream
     - no bit of the word changes in any other cycle, and the next word is
       the per-bit logic of release 1.3
   * - label table ``allocated`` (one word of 80)
     - ``new_entry`` (an allocation applied) or ``release_root``
     - a bit changes only when its entry is written or its root released
   * - label table ``closing``
     - ``new_entry``, ``mark`` or ``release_root``
     - a bit changes only at these
   * - label table ``touched``
     - ``new_entry``, a mark of the next column, or a pending touch of a
       root that is not yet touched
     - a touch of a root that is already touched, with no mark, leaves
       every bit as it is
   * - SRAM wrapper ``a_dout``, ``b_dout``
     - the cycle after an access of the port with MEN and REN, by the pins
       that BIST_EN selects, while the BIST_EN edge guard is open
     - the macro's read data changes only at an edge that reads (a write
       with REN returns the written word), so in any other cycle the
       register would load its own value

Each enable is written in the terms of the edge at which the bits change:
the labeler's ``alloc`` reaches the table one cycle later as ``new_entry``,
and a hit's touch as ``pending_touch``, so an enable named by the earlier
event would miss the change.

Synthesis folds the current-column flags' enable into each bit's logic, so
those 512 flops keep no enable and stay free-running. Keeping the next word
as a wire let synthesis gate them, but grew the engine past its die area,
and it was not kept (run record "Power at the workload").

The engine's and the top's mutant draws of sign-off, on release 1.4's RTL,
caught every mutant or hung the bench. Two of the engine's were replaced
after a proof that they change no output: bit 18 of ``last_label`` in its
clear, and the BIST arm of port B's read flag in a label bank's wrapper,
whose port B is never read outside BIST. One of the top's was set aside by
rule, since it changes only a RAM's idle pins. None survived. The placed
engine is proven equal to the RTL in two steps, the synthesized netlist
against the RTL and the placed one against the synthesized one, with each
clock gate standing for the enable of its registers. The rewritten labeler
and label table were also proven equal to release 1.3's, module by module
and in both directions.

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
       and BIST engines. Aborts a BIST run and clears the BIST status on
       the clk side, and through a tck-domain reset synchronizer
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
restarts with the alignment of the Speedwell-CLU Interface, section Restart
alignment. The configuration registers sit in the data path, so both ``rst_n``
and MBIST_RUN return them to their reset values, staged and in force
(Speedwell-CLU Interface, section Configuration registers).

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

The macros' BIST enables carry no timing arcs, so the constraints of ``bist``
differ from those of ``func`` only in name, and what differs is the activity
(all 18 macros at once). Placement and routing use a fifth set at the
functional period with ``scan_en`` free, and ``test_mode`` free in the engine
and held at 0 in the top, so that the shift
paths get hold repair and ``scan_en`` gets a buffer tree. The test inputs get
0.5 ns outside in that set. ``scan_out`` keeps its 40%, because the exit
lockup latches launch it at the falling edge, and every mode times that half
cycle at its own period. With 0.5 ns, timing repair left ``sg13g2_buf_1`` at four
of these ports, and sign-off found them 0.019 ns short in ``func``.

Scan
====

Every clk-domain flop is a scan flop, with the exceptions below. There are 16
chains, each from ``scan_in[k]`` to ``scan_out[k]``:

#. a top segment, the k-th of sixteen stripes of the top's flops from west to
   east, so that chains 4e to 4e+3 start above engine e
#. a lockup latch beside the engine's ``scan_in`` pin
#. segment k mod 4 of engine k / 4, from its north edge to its south edge
#. a lockup latch beside the engine's ``scan_out`` pin, in the south strip
#. ``scan_out[k]``

A lockup latch sits wherever a chain crosses between the top's and an
engine's clock tree. The engine's flops are clocked later than the top's, by
the engine's own tree, so a top flop feeding an engine flop would race it. The
latch (``sg13g2_dllrq_1``) is transparent while ``clk`` is low and sits on the
top's clock net, so it closes on the same edge as the top flop that launches
into it. The hand-over moves to the falling edge and hold gets half a period.

All top segments are equal within one flop, and so are all engine segments,
so every chain is within two flops of the mean, well within 5%. With 80 labels
an engine segment holds about 1,130 flops (4,527 over four) and a top segment
about 155 (the top's 2,536 registers less the TAP's, over 16), so a chain is
about 1,290 flops long and a full shift takes about 26 us at 50 MHz.

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. Each engine segment snakes through bands of rows from
north to south, and each top segment follows nearest neighbours back from the
engine's scan input. The chain
definitions are traced from the stitched databases for the hand-off and
checked for coverage, balance and lockup latches, and a shift simulation runs
every chain of the written netlists.

Left out of the chains:

* the TAP's flops, which run on ``tck``: the TAP shifts on its own clock,
  asynchronous to ``clk``, and a chain through it would need a crossing of
  its own
* the first stage of every synchronizer, the reset synchronizers' included:
  it must drive its second stage alone, because a scan path from it would add
  a load that the crossing check rejects, and its captured value comes from
  another clock domain that a scan test can't predict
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

The BIST sequencer in the top starts all six pairs at once. A pair takes 5,132
clk cycles from the edge at which it sees start until its done: four to enter,
5,120 operations, four to drain the compares and four after BIST_EN falls.
BIST_EN is high for 5,128 of them. The TAP makes the request at the falling
``tck`` edge in Update-IR of MBIST_RUN. The sequencer takes it two to three
clk cycles after that edge, holds the data path from then on, raises start
three cycles later, and sets done five cycles after the pairs' done. A run
therefore takes 5,141 clk cycles from the request being taken until done
(36.7 us at 140 MHz, about 735 tck cycles), and the lanes are ready again one
edge later. In each of the 12 runs of the bench run ``test=tap`` every
``hitN_ready`` was low from the third clk edge after the falling edge, and
the lanes were ready again from the 5,145th. The TAP status shows running
from the request until done, then done and the 18 fail bits in the order of
the Speedwell-CLU Interface, section TAP.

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
alignment and the rules of the Speedwell-CLU Interface, and refuses
input that breaks them (hits out of order within a stream, or lanes whose
markers give one event different numbers). The self-checking testbench drives
the top's ports from the same case files, compares the output with the model's
and checks the port rules on its own. Its author is not the author of the RTL.

The layouts are checked by sign-off and by own checks, among them the
fill timing check: each level's metal fill is extracted as a grounded net
with sign-off's extractor, and the top with its four engines is timed flat
with the fill on late paths and without it on early ones, at the slow and
fast corners in every mode, and must keep setup and hold slack at zero or
more.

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

Every run checks, besides the output words:

* the records of each event as a multiset, and every trailer after every
  record of its event, so a record that is missing or sent twice fails
* the restart alignment, followed from the ports after every reset and BIST
  run, with every event from T on required whole, and no lane taking words
  in two cycles in a row while it discards
* the reset rules: ``hitN_ready`` and ``cluster_valid`` low while ``rst_n`` is
  low and at the first three edges after it rises, no word taken in reset, an
  offered record held until taken except across a data path reset
* the run-ahead limit at the ports: no second word of event e while a lane has
  not ended event e-2
* the latency of lone clusters: a record that is the first output after a
  lane word which followed 40 quiet cycles on every port must reach
  ``cluster_valid`` within 20 cycles of that word
* the macro access rule: the SRAM model reports any access at the edge before
  or after a BIST_EN change
* the macros' port conflicts: the SRAM model has no conflict handling, as the
  macro's datasheet states, so a read of the word that the other port writes
  at the same edge returns a random word, and two writes to one word at one
  edge fail the run

A case also fails after 5,000 cycles without any transfer.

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
     - Random traffic and gaps with random output back-pressure, and words
       that the sender withdraws for one to three cycles before they are
       taken.
   * - ``+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7``
     - Random start state, then both resets at their minimum length and
       random traffic, with withdrawn words as above.
   * - ``+test=exhaust``
     - Label exhaustion and the trailer's drop count, saturation of charge
       and count, a 64-pixel cluster of low charge, and the ``reuse`` case,
       one event for each count of labels held open, so that every label is
       merged, closed and taken again in every stream, also in the cycle that
       frees the root it last pointed at. With every label in use, hits of
       charge 0 and hits of a disabled stream are discarded and not counted,
       and hits of charge 0 are dropped and counted once ``CHARGE_MIN`` is 0.
   * - ``+test=edges``
     - Column jumps, first and last rows and columns, single-hit columns with
       closes pending, back-to-back event ends, consecutive events whose
       first hits touch the last hits of the one before, a marker mismatch,
       and a full fold queue: runs of 4 to 12 hits of a column, each joining
       two lone pixels of the column before and each run ended by a change,
       so that decode holds a hit and a change behind the queue.
   * - ``+test=config``
     - Configuration words in mid-event and the effect of every register,
       two writes of ``CHARGE_MIN`` in one event from either value, and
       ``trst_n`` alone in mid-traffic, which leaves the registers as they
       are.
   * - ``+test=merge``
     - A comb-shaped cluster alone with the 20-cycle latency asserted, many
       merges at full rate, lone pixels at full rate with
       every hit writing back on port B (throughput at least 99.9%), and
       close batches with ``cluster_ready`` low, in which lane 0 must take at
       least the words up to the fifth closing change plus the 8-word FIFO.
       The batches are filled once with lone pixels and once with roots of
       two to four columns, whose spans must survive the waiting change, the
       marker and the next event's changes. The wide roots then fill the
       batches again out of turn, with the output let go for one cycle at a
       time, so that each freed batch is taken while the other three are
       busy. The decode timing of a held lane's last eleven words is checked
       through the records that they close.
   * - ``+test=lanes``
     - Unequal event lengths across lanes (latency of the early lane and the
       trailer's position) and the run-ahead limit with one lane paused.
       Then the restart alignment with lane 0 offering each word only in
       alternate cycles, in both phases against the release of ``rst_n``
       and against the end of MBIST_RUN, and in one cycle of six after
       ``rst_n``. While a lane discards, its ready may fall only in the
       cycle after a take, and an offered word must be taken within 16
       edges.
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic at its minimum length, a transfer in the
       first cycle after release, lanes one event apart at the reset. Then
       ``rst_n`` with every configuration register away from its reset value,
       staged and in force, and records waiting in the stalled output. Every
       lane must take a word at its first ready edge, configuration words
       ahead of the first marker must have no effect, and the four events
       after it must run with every reset value, ``CHARGE_MIN`` 1 discarding
       hits of charge 0. Last, a restart whose first markers lie 64 or more
       events apart, with one lane's markers skipping the target.
   * - ``+test=reset_tap``
     - ``trst_n`` alone in mid-traffic, both resets together, resets in each
       cycle of a transfer between the clocks, ``rst_n`` at each tck phase
       around Capture-DR of MBIST_STATUS after a failing run, and ``rst_n``
       3 to 120 ns before Capture-DR of MBIST_STATUS during a run,
       ``rst_n`` with ``tck`` stopped after a failing run, and ``trst_n``
       around the falling tck edge in Update-IR of MBIST_RUN (no run before
       it, a run after it). Then, with traffic on the lanes, ``trst_n`` for
       one tck period at 2, 7, 12, 17 and 22 ns after that falling edge, and
       ``tck`` stopped there for 6,000 clk cycles. Each must give the run,
       the lanes held for it and a status of done with that run's own fail
       bits, after a run with a stuck cell and before one.
   * - ``+test=tap``
     - IDCODE, BYPASS, a full MBIST_RUN that passes, MBIST_RUN in mid-traffic
       followed by traffic with correct clusters, with every ``hitN_ready``
       and ``cluster_valid`` low from the fourth clk edge after the falling
       tck edge in Update-IR and a second MBIST_RUN during the run ignored,
       MBIST_RUN with the registers away from their reset values as in
       ``test=reset_clk``, runs that fail on stuck
       cells, runs after earlier runs with a bit stuck on one port's read
       data only, and MBIST_RUN in mid-traffic with ``test_mode`` at 1, in which
       every lane must keep taking words. In that last run the design's own
       assertions are off from the falling edge in Update-IR until the next
       ``rst_n``, because the data path then runs on what March C- leaves in
       the record banks.
   * - ``+test=status_sweep``
     - 36 captures of MBIST_STATUS from two tck cycles before to four after
       the end of a run, at tck periods of 50, 101 and 151 ns, and the
       earliest capture after each MBIST_RUN. Each must read running or
       done, and the earliest never the previous run's done.

The throughput figure of the workload and of the lone pixels in
``test=merge`` is defined in section Throughput and latency.

A failing BIST run comes from the testbench's own behavioural model of the
SRAM macro, which behaves like the kit's model and takes plusargs naming an
instance, an address and a stuck bit, either in the cell or on one port's
read data. The same model serves the netlist BIST simulation.
``make kit-sram-runs`` repeats the ``workload`` and ``tap`` runs and the
netlist BIST simulation with the kit's own model of the macro, to which the
project binds the same stuck bits and access rule, and compares the read
data of both models cycle by cycle on a random access stream. Every one of
these runs, the BIST simulation on the final netlists included, gave the same
result with both models (run record "SRAM model against the kit's").

RTL freeze
==========

The RTL of both levels is frozen at commit 2c742b5. The last change before
the freeze came from the top's first whole sign-off run, whose equivalence
and RTL checks reported "16 of 788 macro inputs differ from the synthesised
netlist: u_engine3/scan_in[0] ...". The engines' scan inputs now pass a gate
that holds them at 0 outside shift, and scan stitching enters each engine
through that gate, so both checks compare equal pins.

From the freeze on:

* every RTL change cites the report line, review finding or failing test
  that calls for it
* CI runs the coverage check (90% of lines and of branches) on every
  landing, beside the bench and the mutants
* the pin order of both levels is fixed, and ``make handoff`` writes it from
  the final layouts

The RTL has changed five times since the freeze:

* Release 1.1 put the four IDCODE version bits on tie cells of their own
  (section Metal-programmable version), so that a revision can be made in
  metal alone.
* Revision C folds revision B's metal change back into the RTL and takes its
  own version. Every engine's ``CHARGE_MIN`` resets to 1, staged and in
  force, as revision B made it with spare inverters, and the IDCODE version
  is 3. Synthesis chooses the cells for the new reset value, so revision C
  holds no complemented register and uses no spare cell.
* Release 1.4 gave one enable to whole words that change seldom (the label
  table's flags and the labeler's current-column flags) and to the SRAM
  wrappers' read data, for power (Design Review, P1 to P6).
* Release 1.5 repairs three defects at the top's ports, each shown by a
  failing bench run on release 1.4: the ready of a discarding lane
  (``test=lanes``, "hit0_ready fell while the lane was discarding, in a
  cycle after no word was taken"), the edge of the MBIST_RUN request
  (``test=reset_tap``, "no run with trst_n 4.4 ns after the falling tck edge
  in Update-IR of MBIST_RUN") and the status crossing (``test=status_sweep``,
  "MBIST_STATUS captured 00000 ... from the end of the run"). Revision C
  keeps its IDCODE.
* Release 1.6 repairs the TAP's status copy, shown by a failing bench run
  on release 1.5 (``test=status_sweep``, "MBIST_STATUS 00001 while the
  second run holds the lanes, expected running 00002") and by the proof of
  the status copy. Revision C keeps its IDCODE.

Revision history
================

Revision C is a full-layer revision. Its layouts are built from the RTL in
``rtl/`` and the flow in ``flow/``. Revisions A and B keep building from the
commits of their own releases.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 10 26 64

   * - Revision
     - Release
     - Change
   * - A
     - release 1.1, commit 73996d9
     - RTL frozen at 2c742b5, with the IDCODE version bits on tie cells.
       ``CHARGE_MIN`` resets to 0, so hits of charge 0 are kept after every
       reset. IDCODE 0x1C1D0001.
   * - B
     - release 1.2, commit a872f5f
     - Metal-only change on revision A's routed databases. ``CHARGE_MIN``
       resets to 1, with bit 0 of both registers of every engine held as its
       complement through three spare inverters. IDCODE 0x2C1D0001, with
       bits 28 and 29 moved to their other tie cells.
   * - C
     - release 1.3, commit 086bb07; built again in releases 1.4, 1.5 and 1.6
     - Revision B's function as ordinary RTL: ``CHARGE_MIN`` resets to 1 in
       the RTL, and every spare cell is free again. IDCODE 0x3C1D0001. The
       testbench covers the reset value of every configuration register
       after ``rst_n`` and after MBIST_RUN.
