=========================
Speedwell-CLU Interface
=========================

Speedwell-CLU takes lane words on four valid/ready hit lanes and gives one
64-bit word per cluster, and one trailer per event, on a valid/ready output.
Configuration rides the lanes as in-band words. An IEEE 1149.1 test access
port starts the memory BIST and reads its result. This document gives
everything that is seen at the ports of the top ``clu_top`` and of the engine
partition ``clu_engine``, fully enough to build a testbench from. Structure,
sizes and timing budgets are in the Speedwell-CLU Specification. This
document describes revision C, and the Speedwell-CLU Specification, section
Revision history, gives what earlier revisions did otherwise.

Transfers
=========

Every valid/ready port transfers one word at a rising ``clk`` edge at which
both valid and ready are high. The design offers a word by raising valid and
holds the word and valid until the transfer. The one exception is a reset of
the data path (``rst_n`` or MBIST_RUN), which drops ``cluster_valid`` and
``rec_valid`` at once, so that an offered word is withdrawn. The design never
requires its sender to hold a word, and takes nothing at an edge where valid
or ready is low. Ready may change in any cycle.

Top ports
=========

.. list-table:: ``clu_top`` ports
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``hitN_data`` (N = 0 to 3)
     - in
     - 32
     - north
     - lane word, lanes west to east in lane order
   * - ``hitN_valid``
     - in
     - 1
     - north
     -
   * - ``hitN_ready``
     - out
     - 1
     - north
     - from a register
   * - ``cluster_data``
     - out
     - 64
     - north, east end
     - output record or trailer, from a register
   * - ``cluster_valid``
     - out
     - 1
     - north, east end
     - from a register
   * - ``cluster_ready``
     - in
     - 1
     - north, east end
     - into a register
   * - ``clk``
     - in
     - 1
     - north, centre
     - 140 MHz
   * - ``rst_n``
     - in
     - 1
     - north, centre
     - asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - south
     -
   * - ``test_mode``
     - in
     - 1
     - south
     - selects the raw ``rst_n`` for every clk register
   * - ``scan_in``
     - in
     - 16
     - south
     - one per chain
   * - ``scan_out``
     - out
     - 16
     - south
     - one per chain, tied to 0 until the chains are stitched
   * - ``tck``
     - in
     - 1
     - south
     - 20 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - south
     - asynchronous, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - south
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - south
     - changes on the falling edge of ``tck``

Pin order
---------

The order of the top's pins along each edge is fixed at RTL freeze. Every
pin sits on the edge given in table ``clu_top`` ports, and the groups below
follow each other from west to east. Within a group the pins run west to
east in the order written, and a bus runs from bit 0 upward. Layer, pitch
and the positions of the groups are in the Speedwell-CLU Specification,
section Pins.

.. list-table:: Top pin order, west to east
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Group
     - Pins
   * - north
     - 1
     - ``hit0_data[0]`` to ``hit0_data[31]``, ``hit0_valid``, ``hit0_ready``
   * - north
     - 2
     - ``hit1_data[0]`` to ``hit1_data[31]``, ``hit1_valid``, ``hit1_ready``
   * - north
     - 3
     - ``clk``, ``rst_n``
   * - north
     - 4
     - ``hit2_data[0]`` to ``hit2_data[31]``, ``hit2_valid``, ``hit2_ready``
   * - north
     - 5
     - ``hit3_data[0]`` to ``hit3_data[31]``, ``hit3_valid``, ``hit3_ready``
   * - north
     - 6
     - ``cluster_data[0]`` to ``cluster_data[63]``, ``cluster_valid``,
       ``cluster_ready``
   * - south
     - 1
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``,
       ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``
   * - south
     - 2
     - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``,
       ``scan_in[6]``, ``scan_out[6]``, ``scan_in[7]``, ``scan_out[7]``
   * - south
     - 3
     - ``scan_en``, ``test_mode``, ``tck``, ``trst_n``, ``tap_tms``,
       ``tap_tdi``, ``tap_tdo``
   * - south
     - 4
     - ``scan_in[8]``, ``scan_out[8]``, ``scan_in[9]``, ``scan_out[9]``,
       ``scan_in[10]``, ``scan_out[10]``, ``scan_in[11]``, ``scan_out[11]``
   * - south
     - 5
     - ``scan_in[12]``, ``scan_out[12]``, ``scan_in[13]``, ``scan_out[13]``,
       ``scan_in[14]``, ``scan_out[14]``, ``scan_in[15]``, ``scan_out[15]``

The engine's pins have a fixed edge and side region but no fixed order. The
pin placer sets their order, and the top is laid out against it.

Engine ports
============

The engine sees its lane after the top has removed top configuration words and
reserved words. Every other word reaches it unchanged and in order.

.. list-table:: ``clu_engine`` ports
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous assertion, release already synchronized to ``clk``
   * - ``hit_data``
     - in
     - 32
     - north
     - lane word
   * - ``hit_valid``
     - in
     - 1
     - north
     -
   * - ``hit_ready``
     - out
     - 1
     - north
     - from a register
   * - ``rec_data``
     - out
     - 67
     - north
     - record or end-of-event word
   * - ``rec_valid``
     - out
     - 1
     - north
     - from a register
   * - ``rec_ready``
     - in
     - 1
     - north
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     -
   * - ``scan_in``
     - in
     - 4
     - north
     - one per engine segment
   * - ``scan_out``
     - out
     - 4
     - south
     - tied to 0 until the chains are stitched
   * - ``bist_start``
     - in
     - 1
     - south
     - level, a rising edge starts one run
   * - ``bist_done``
     - out
     - 1
     - south
     - high from the end of the run until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 4
     - south
     - one per macro, valid with ``bist_done``, held until the next run or
       ``rst_n``: bit 0 label bank 0, 1 label bank 1, 2 record bank low, 3
       record bank high

Lane word
=========

Bits 31:30 give the kind of a lane word. Bits not listed are ignored.

.. list-table:: Lane word
   :header-rows: 1
   :widths: 18 14 68

   * - Kind (31:30)
     - Field
     - Bits
   * - ``00`` hit
     - stream
     - 23:22
   * -
     - column
     - 21:13
   * -
     - row
     - 12:4
   * -
     - charge
     - 3:0
   * - ``01`` configuration
     - target
     - 29 (0 engine, 1 top)
   * -
     - address
     - 23:16
   * -
     - data
     - 15:0
   * - ``10`` end-of-event marker
     - event number
     - 6:0
   * - ``11`` reserved
     -
     - taken by the lane slice and discarded

Each front-end stream covers 512 rows by 512 columns and sends its hits sorted
by column, then row. The four streams of a lane interleave in runs. A hit that
repeats a pixel already hit in the same event is legal, and its charge and
count are added again. A marker ends the current event for all four streams of
its lane.

Configuration registers
=======================

A configuration word writes one register. Unknown addresses are ignored, and
so are data bits above a register's bits. Reset values apply after ``rst_n``
and after MBIST_RUN.

.. list-table:: Engine registers (target 0, written from the engine's own lane)
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - STREAM_ENABLE
     - 3:0
     - 0xF
     - A hit of a stream whose bit is 0 is discarded.
   * - 0x01
     - CHARGE_MIN
     - 3:0
     - 0x1
     - A hit with a charge below CHARGE_MIN is discarded.

An engine register write is staged and takes effect at the first word after
the lane's next marker. Every hit of an event is therefore filtered with the
values in force when the event started. Of two writes to one register within
one event, the later one is applied. A discarded hit does not exist for
clustering and is not counted as a drop.

Under the reset value of CHARGE_MIN every hit of charge 0 is discarded. A
write of 0 keeps such hits from the event after the write. ``rst_n`` and
MBIST_RUN return both the staged and the applied value of every register to
its reset value, so a staged write that has not yet taken effect is lost.
``trst_n`` leaves them as they are.

The first event after a restart (event T of section Restart alignment)
always runs with the reset values, because a write takes effect only after
the lane's next marker, and a write placed before the lane's first marker
after the restart is discarded by the restart alignment and has no effect.
A host that wants another value in every event must write it within event
T, after every ``rst_n`` and every MBIST_RUN, and has it from event T+1.

.. list-table:: Top register (target 1, written from any lane)
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - MIN_PIXELS
     - 5:0
     - 1
     - A cluster record with a pixel count below MIN_PIXELS is not sent and
       not counted anywhere. Trailers are always sent.

A top register write that arrives on lane k while lane k is in event e takes
effect for every record of event e+2 and later. Records of events up to e+1
use the old value. No lane can start event e+2 before the trailer of event e
has entered the output queue (section Run-ahead limit), so the value for every
record that reaches the arbiter is already final, and no record waits for a
slower lane. The value is compared with the saturated pixel count. Writes
that meet are resolved as section Requests that meet gives.

Clusters
========

A cluster is a maximal 8-connected set of accepted hits of one lane, one
stream and one event (rows r-1 to r+1 in columns c-1 to c+1). A hit that
repeats a pixel joins the cluster of that pixel and needs no label.

A hit of charge 0 is accepted only while CHARGE_MIN is 0. It then counts as
a pixel in every rule below (it can open a label, join and bridge clusters,
make a column change and be dropped) and adds one to the count but nothing
to the charge or the sums. Under the reset value of CHARGE_MIN it is
discarded and does none of these. Two clusters that touch only through such
a hit then stay apart, and a cluster of such hits alone sends no record.

A hit that has no neighbour in the open clusters of its stream needs a new
label. A cluster holds one label for each of its hits that had no neighbour
when it arrived, and the labels in use are those of every open cluster of the
lane. A merge frees no label. When all ``OPEN_LABELS`` labels are in use as
such a hit arrives, after every pending close has finished (those caused by
the hit's own column change included), the hit is dropped. It is counted in
the event's drop count and does not exist for clustering, so later hits do not
join through it. Its column change still counts. ``OPEN_LABELS`` is a
parameter of the engine between 80 and 128, and its value is in the engine
package.

A cluster closes, and frees its labels, when it can no longer grow:

* at the first column change of its stream to a column beyond its last column
  plus one
* at a column change of its stream where it was not touched in the column just
  ended
* at the end of its event

A column change is a hit of the stream in another column than the stream's
last hit, dropped hits included. A discarded hit is no column change. The
first hit of a stream in an event closes nothing.

Engine record word
==================

An engine sends every record of event e, then exactly one end-of-event word
for e, before any record of event e+1. It knows no event numbers.

.. list-table:: ``rec_data``, cluster record
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Value
   * - 66
     - kind
     - 0
   * - 65:64
     - stream
     -
   * - 63:54
     - charge
     - sum of charges, saturating at 1023
   * - 53:48
     - count
     - number of hits, saturating at 63
   * - 47:29
     - row sum
     - sum of charge times row, saturating at 2^19 - 1
   * - 28:10
     - column sum
     - sum of charge times column, saturating at 2^19 - 1
   * - 9:1
     - span
     - last column minus first column (0 for one column)
   * - 0
     - sat
     - 1 when the true count exceeds 63 or the true charge exceeds 1023

.. list-table:: ``rec_data``, end of event
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Value
   * - 66
     - kind
     - 1
   * - 65:16
     - zero
     -
   * - 15:0
     - drops
     - hits dropped in the event on this lane, saturating at 65535

The widths are exact for every cluster of at most 63 pixels and charge 1023.
With 4-bit charges, 63 pixels carry at most 945 and the sums at most 482,895,
so the charge and the sums saturate only when the count does, and sat is set
exactly when the true count exceeds 63.

Output record and trailer
=========================

.. list-table:: ``cluster_data``, cluster record
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 63
     - kind
     - 0
   * - 62:56
     - event
     - event number
   * - 55
     - sat
     - from the engine record
   * - 54:53
     - lane
     -
   * - 52:51
     - stream
     -
   * - 50:38
     - centroid row
     - 9 integer and 4 fraction bits
   * - 37:25
     - centroid column
     - 9 integer and 4 fraction bits
   * - 24:15
     - charge
     - from the engine record
   * - 14:9
     - count
     - from the engine record
   * - 8:0
     - span
     - from the engine record

.. list-table:: ``cluster_data``, event trailer
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 63
     - kind
     - 1
   * - 62:56
     - event
     - event number
   * - 55:52
     - mismatch
     - bit 52 + k set when lane k's marker for this event carried another
       number than the lane expected
   * - 51:16
     - zero
     -
   * - 15:0
     - drops
     - hits dropped in the event on all lanes, saturating at 65535

A centroid is computed from the saturated fields with rounding half up:
centroid = floor((32 S + Q) / (2 Q)), limited to 8191, where S is the row or
column sum and Q the charge. When Q is 0 the centroid is 0. Such a record
holds only hits of charge 0, so it comes only after CHARGE_MIN has been
written 0.

Event numbering
===============

Inside the top, events are counted in the order of their markers, starting
from the restart target T. Each engine's count advances with its end-of-event
words and each lane's count with the markers it passes to its engine. Every
marker carries the number of the event it ends, and each lane expects the
number after its previous marker (T after the restart).

The number sent in an event's records and trailer is the number on the first
of its markers to pass a lane slice, the lowest lane's when several pass in
one cycle. A record that leaves before any marker of its event has passed
carries the number after the previous event's. In normal running these are
all the same.

A marker with another number than its lane expected sets that lane's bit in
the mismatch flags of the trailer of the event it ends, and the lane then
expects the marker's number plus one. When all four lanes skip alike (markers
carrying 9 where 7 is due), the event is sent as event 9, its trailer flags
every lane, no trailer is sent for event 7 or 8, and the next event is
expected as 10. When the markers of one event disagree, the first to pass
names the event and each lane's flag follows its own expectation.

The trailer of an event is issued once all four engines have sent their
end-of-event word for it.

Restart alignment
=================

After ``rst_n`` is released, and after every MBIST_RUN, the lanes can be at
different events. They are brought to a common event as follows.

#. Each lane takes and discards every word up to and including its first
   marker. From that marker (number m) its next event is m+1.
#. After its first marker a lane holds ``hitN_ready`` low until every lane
   has seen its first marker.
#. The target T is the next event of the lane that no other lane is ahead of
   by 1 to 64, comparing numbers modulo 128. When no lane qualifies
   (a spread of 64 or more), lane 3's next event is taken.
#. Each lane then takes and discards whole events until its next event is T.
   At each discarded marker its next event becomes that marker's number plus
   one. A lane that is at T holds ``hitN_ready`` low until all four are at T.
#. All four lanes start running in the same cycle, with event T, and the
   output's event numbering starts at T.

Discarded words have no effect, configuration words included, so event T
runs with the engine registers' reset values (section Configuration
registers). While discarding, a lane holds ``hitN_ready`` low in the cycle
after each word that it takes, and while a marker waits in its skid
register, so it never takes a word past the marker that ends its
discarding. Its ready is high in all other cycles while it discards, so a
word is taken at the first offer that does not fall in the cycle right after
a take. A lane whose marker numbers skip T goes on discarding until its
numbers wrap round to T.

Run-ahead limit
===============

Two rules keep the lanes within one event of each other, so at most two events
are in flight, the 7-bit event numbers can't alias, and the top keeps finished
flags and drop counts for two events only.

* At the port, while another lane has not yet taken its marker of event e-2,
  a lane takes at most one word of event e. Its ``hitN_ready`` is a
  register, so the one word already on its way when it took the marker of
  event e-1 is still taken, and a second is not.
* At the engine, a lane does not pass a word of event e to its engine, nor
  act on a top configuration word of event e, while the trailer of event e-2
  has not entered the output queue.

The engine adds its own rule, which the top's always covers: it does not take
the first word of event e+2 before its record page of event e has drained.

Ordering
========

* An engine's records leave at ``cluster_data`` in the order in which the
  engine sent them, less those that MIN_PIXELS removes.
* The order of one engine's records within one event is free.
* The trailer of event e follows every record of event e.
* Records of event e+1 may come before the trailer of event e. They pass the
  arbiter as they come, whatever the other lanes are doing.
* The order between records of different lanes is free.

Latency and back-pressure
=========================

A lone cluster (no other word in flight, the cluster's own earlier words
included, and ``cluster_ready`` high) reaches
``cluster_valid`` within 20 clk cycles of the edge at which the top takes the
lane word that closes it. That word is the first word of the next column, a
jump, or the marker.

The output queue holds 256 records. When it is full, records back up into the
engines (``rec_ready`` low) and then into the lanes (``hitN_ready`` low). An
engine also stops taking hits while its fold or close queue is full, which
happens only with many merges or many closes within a few columns at full
rate.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - hits, folds and closes on one record
     - The order is free. Every record field is a saturating sum of
       non-negative terms or a minimum, so the result is the same in every
       order. A close reads a root's record only after every fold into that
       root has been written.
   * - several roots closing at one change
     - Each sends exactly one record. Their order is free, and all come before
       the end-of-event word when the change is the event's end.
   * - several engines offering a record in one cycle
     - The arbiter serves them in round-robin order, starting with the engine
       after the one it served last (engine 0 after a reset), so every engine
       with a record waiting is served within four grants. The order at
       ``cluster_data`` is free for verification.
   * - a trailer and the next event's records
     - The trailer of e follows every record of e. A trailer that is due goes
       ahead of every record offered in the same cycle, but its order against
       records of e+1 is free for verification.
   * - a configuration word among traffic
     - An engine write takes effect at the first word after the lane's next
       marker, and a top write from the second event after its own on that
       lane. Words ahead of and behind it in the same event see the old
       value.
   * - two lanes writing one top register
     - Of the writes made in one event, the one from the highest lane wins,
       whatever their order in time, and within one lane the later word
       wins. Writes made in different events apply in event order, so for
       event e+3 a write made in event e+1 beats one made in event e.
   * - markers of one event with different numbers
     - The first marker to pass names the event (the lowest lane when several
       pass in one cycle), and each lane's mismatch flag follows its own
       expectation.
   * - MBIST_RUN against traffic
     - Within four clk cycles of the falling ``tck`` edge in Update-IR,
       every ``hitN_ready`` and ``cluster_valid`` fall and the data path is
       reset. Every event in flight is discarded, the records in the output
       queue included, and an offered record is withdrawn. After the run the
       lanes restart with the restart alignment.
   * - MBIST_RUN against a run in progress
     - The second request is ignored, and so is an Update-IR of MBIST_RUN
       while the first request is still being acknowledged. MBIST_STATUS
       then shows running until the run in progress ends, and its done. The
       clk side takes a request at the third clk edge after the falling
       ``tck`` edge in Update-IR. One taken at the edge at which done rises,
       or earlier, is ignored, and one taken later starts a new run, which
       the status follows until that run's done.
   * - ``rst_n`` against a TAP read
     - The TAP controller, the instruction register and a shift in progress
       keep their state. ``rst_n`` clears the TAP's copy of the status
       asynchronously, so a Capture-DR of MBIST_STATUS at a rising ``tck``
       edge half a ``tck`` period (25 ns) or more after ``rst_n`` falls
       captures all zeros, running included, and so does every later capture
       until the next MBIST_RUN. A capture at an edge less than 25 ns after
       the fall captures either the previous status or all zeros. Zero has done at 0, so a status that is being cleared never
       reads as a pass.
   * - ``trst_n`` against a BIST run
     - The run goes on, and so does a request that the clk side has not yet
       taken. Done and the fail bits are set as usual. The TAP comes up in
       Test-Logic-Reset with IDCODE, and a later MBIST_STATUS read returns the
       run's state.
   * - ``trst_n`` or a stopped ``tck`` in Update-IR of MBIST_RUN
     - ``trst_n`` asserted before the falling ``tck`` edge in Update-IR makes
       no request. After that edge the request stands: ``trst_n`` does not
       cancel it, and with ``tck`` stopped at 0 the clk side still takes it
       and runs.
   * - ``rst_n`` against a BIST run
     - The run stops and a request not yet taken is cancelled. Done, running
       and every fail bit read 0. The macros are left in an undefined state,
       which the data path never relies on.

Resets
======

The minimum lengths of ``rst_n`` and ``trst_n`` and the reasons for them are
in the Speedwell-CLU Specification, section Resets.

``rst_n`` resets every clk register of both levels, the BIST sequencer and
the BIST engines included. Every ``hitN_ready`` and ``cluster_valid`` are low
from the assertion of ``rst_n`` until at least the third rising clk edge after
it rises. The synchronizer's output rises at the second edge, and the
registers behind it can change from the third, so the earliest transfer is at
the fourth. It clears
the BIST status on both sides and any MBIST_RUN request that the clk side has
not taken. It does not reset the TAP controller or the instruction register.
The configuration registers return to their reset values. The lanes then
restart with the restart alignment, so every word up to and including each
lane's first marker is taken and discarded. An MBIST_RUN that enters
Update-IR while ``rst_n`` is low, or before the second rising ``tck`` edge
after it rises, is ignored, because the tck side's reset synchronizer holds
the request until that edge. One that enters Update-IR at the third such
edge or later is taken. At the second, either can happen.

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the instruction
register and clears the data shift register and ``tap_tdo``. It touches
neither the clk side, nor the MBIST_RUN request, nor the TAP's copy of the
status. Test-Logic-Reset reached through ``tap_tms`` also selects IDCODE, and
likewise touches neither the clk side, the MBIST_RUN request nor the status.

TAP
===

The TAP follows the controller, instruction register and data register
protocol of IEEE 1149.1. It has no boundary-scan register, and no EXTEST or
SAMPLE/PRELOAD, since the block's ports are not pins of the chip. The 4-bit
instruction register captures ``0101``, and the shifted instruction becomes
current at the falling ``tck`` edge in Update-IR. Data registers shift least
significant bit first.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE
     - 32 bits, 0x3C1D0001 (version 3, part 0xC1D0, manufacturer 0, bit 0
       at 1). Selected after reset.
   * - ``1000``
     - MBIST_RUN
     - 1 bit, captures 0. The run is requested at the falling ``tck`` edge
       in Update-IR of this instruction.
   * - ``1001``
     - MBIST_STATUS
     - 20 bits, captured at Capture-DR
   * - ``1111``
     - BYPASS
     - 1 bit, captures 0
   * - any other
     - BYPASS
     - 1 bit, captures 0

MBIST_RUN drops every ``hitN_ready``, holds the data path (lane slices,
engine data paths, arbiter, dividers, queue) in reset, runs March C- on all 18
macros and then restarts the data path empty. The run length is in the
Speedwell-CLU Specification, section Memory BIST. MBIST_STATUS shows
running (0x00002) from the falling ``tck`` edge in Update-IR of MBIST_RUN
until it shows done, and then done with the run's fail bits (0x00001 on a
clean part). Every capture in between reads one of the two, and done never
shows without its fail bits. A capture four ``tck`` cycles or more after the
clk side's end of the run reads done. Done and the fail bits hold until the next
MBIST_RUN or ``rst_n``.

The hold of the data path applies only with ``test_mode`` at 0. With
``test_mode`` at 1 every clk register takes the raw ``rst_n`` as its reset, so
MBIST_RUN neither drops ``hitN_ready`` nor holds the data path, and the lanes
go on taking words during the run. Every output word from the falling
``tck`` edge in Update-IR of MBIST_RUN until the next ``rst_n`` is then
undefined.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Content
   * - 0
     - done
   * - 1
     - running
   * - 2 + 4k + j
     - fail bit of engine k (0 to 3), macro j: 0 label bank 0, 1 label bank
       1, 2 record bank low, 3 record bank high
   * - 18
     - fail bit of queue macro 0 (bits 31:0 of the queue)
   * - 19
     - fail bit of queue macro 1 (bits 63:32 of the queue)

A run has passed when done is 1 and every fail bit is 0.
