=============
Design Review
=============

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan, recomputed its budgets and
kept only faults that a case shows. Every finding below is fixed in the
Speedwell-CLU Specification and the Speedwell-CLU Interface. R12 and
R13 come from a second review of the fixed plan, and R14 and R15 from
review of the specification while the bench was brought up.

Bench runs are named by their plusargs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A root waiting for the closer is still allocated and untouched. With
       one hit per column on stream 0 (10/5, 11/100, 12/200), root X is queued
       at the change from column 11 to 12 and again three cycles later at 12
       to 13, so its record is sent twice and its label is freed twice. Two
       event ends in a row requeue every pending root in the same way.
     - A closing bit per label. A marked root is left out of every later
       close scan and can't be joined, and the bit clears when the label is
       freed.
     - bench run ``test=edges`` (single-hit columns and back-to-back event
       ends with closes pending, each cluster reported exactly once)
   * - R2
     - high
     - Group flags and shadow registers survived an event end. A hit at
       (100, 50) in one event takes label 5, and the next event's first hit
       at (100, 51) or (101, 51) joins the freed or reissued label 5.
     - An event end clears both flag sets, the shadows and the last column of
       every stream, so the first hit of an event counts as a jump.
     - bench run ``test=edges`` (first hits of an event in the same and the
       adjacent column and row as the last hits of the one before)
   * - R3
     - high
     - The closer read every label of a root. A comb-shaped cluster with three
       to five labels needs as many record reads at its close. With busy lanes
       only the two lost cycles of a change are free, and even alone the close
       takes more than 20 cycles (17 + 4).
     - Partial records are folded at merge time in free record bank slots,
       and a root closes only with no fold pending, so a close reads one
       record. A full fold or close queue stops the lane, and the
       specification states the traffic that causes it.
     - bench run ``test=merge`` (comb alone with the 20-cycle latency
       asserted, many merges at full rate, 68 labels open) and bench run
       ``test=workload`` (throughput unchanged)
   * - R4
     - high
     - Records of an engine's next event were held until every engine had
       finished the current one. With 40 hits on lane 0 and 1,200 on lane 1,
       engine 0's next cluster waits over 1,000 cycles and lane 0 stalls at
       lane 1's pace.
     - Records pass as they come, tagged with their event number. An event's
       trailer leaves once every engine has delivered that event's records,
       and the next event's records may come before it.
     - bench run ``test=lanes`` (unequal event lengths, records of the early
       lane leaving while another lane is an event behind, position of the
       trailer)
   * - R5
     - high
     - Vertical buses were to cross the engine's macros on Metal5, which is
       horizontal, while Metal1 to Metal4 are blocked over the macros. About
       280 nets then need side channels that the plan did not size, and a
       central BIST engine would sit over 1 mm from read data that arrives
       5.6 ns into the cycle.
     - Engine floorplan with label bank 0 on the north edge, band X, the
       middle macro pair, band Y and record bank high on the south edge. Side
       channels sized from the net count at each macro cut. A BIST generator
       and comparator beside each macro pair. SRAM outputs registered at the
       macro pins.
     - engine floorplan run (net count per cut, global route without
       overflow in the side channels, placed timing of the SRAM read paths at
       the slow corner)
   * - R6
     - medium
     - At 52% the engine is about 1,750 um tall, so the engines fill about 80%
       of a 3:2 outline and the north strip is 250 to 600 um. Side by side,
       the two queue macros would cover the lane drops of engines 2 and 3,
       and the top's Metal5 over them runs the wrong way.
     - Outline derived from the engines (H = 2W/3), and the engine's width
       chosen so that the four engines leave a 368 um north strip. Each queue
       macro sits in one engine's column, clear of that engine's pins, leaving
       gaps for its lane and record nets.
     - top floorplan run (outline, channel widths and pin sides measured by
       the floorplan check, global route of the north strip without overflow)
   * - R7
     - medium
     - A top configuration word was applied at once in the lane slice, while a
       cluster built from words ahead of it closes later and would be
       processed under the new value.
     - Engine settings take effect at the start of the lane's next event, top
       settings from the second event after the one in which they arrived,
       which no lane can start before that event's trailer is queued, so no
       record waits for a slower lane's setting.
     - bench run ``test=config`` (writes in mid-event with clusters
       straddling them, each reported under exactly one setting)
   * - R8
     - medium
     - MBIST_RUN during traffic. The macros forbid any access in the cycle
       before and after a BIST_EN change, and March C- overwrites the records
       of open clusters and up to 256 queued records.
     - MBIST_RUN drops every lane's ready and holds the data path in reset.
       The SRAM wrapper holds MEN and BIST_MEN low around each BIST_EN edge.
       The data path restarts empty, and a run discards the events in flight.
     - bench run ``test=tap`` (MBIST_RUN in mid-traffic, then correct
       clusters, with the SRAM model flagging any access next to a BIST_EN
       edge) and the netlist BIST simulation
   * - R9
     - medium
     - A failed BIST run, then ``rst_n`` alone. The clk-side done and fail
       bits clear at once, while the tck-side copy of done stays set for two
       tck edges, so a Capture-DR in that window reads a pass.
     - ``rst_n`` also clears the TAP's copy of the status through a
       tck-domain reset synchronizer, and leaves the TAP controller and
       instruction register alone.
     - bench run ``test=reset_tap`` (``rst_n`` at each tck phase around
       Capture-DR of MBIST_STATUS after a failing run, never a pass)
   * - R10
     - medium
     - ``scan_en`` and ``test_mode`` were held constant in every mode, and
       sign-off fails an inserted enable that keeps one value in every mode.
       Timing them in ``bist`` instead would give ``scan_en`` 4.1 ns at 140
       MHz to about 18,000 pins.
     - Both are left free in ``shift``, with 11.8 ns inside the top at 20 ns
       with 40% outside.
     - signoff shift mode sdc and constrained checks, engine and top
   * - R11
     - low
     - The 6-bit pixel count overflows at 64 pixels while the charge is still
       within 1023 (64 pixels of charge 1, or 64 of charge 15 at 960).
     - The exact range is stated as at most 63 pixels and charge 1023, and the
       saturation flag covers both.
     - bench run ``test=exhaust`` (64-pixel low-charge cluster, flag set and
       centroid exact)
   * - R12
     - high
     - After MBIST_RUN or ``rst_n`` in mid-traffic, the lanes can restart one
       event apart. Markers carried no number, so nothing could bring them
       together again and every later trailer would join different events.
     - Markers carry the 7-bit event number, and the lanes restart with the
       restart alignment (Speedwell-CLU Interface, section Restart
       alignment).
     - bench run ``test=reset_clk`` and bench run ``test=tap``
   * - R13
     - high
     - Nothing limited how far one engine could run ahead of another. Event
       numbers (7 bits) could alias, and the top would need unbounded storage
       for each event's finished flags and drop counts.
     - Run-ahead limit: a lane does not start event e until the trailer of
       e-2 has entered the output queue, and the top keeps two events.
     - bench run ``test=lanes`` (one lane paused while another runs ahead)
   * - R14
     - medium
     - A top setting written in event e applied from event e+1. When the
       write comes on a slow lane, a faster lane may already have sent
       records of e+1, whose MIN_PIXELS value was then not yet known. Holding
       those records until every lane had passed its marker of e broke R4's
       fix: in the bench's lanes run the early lane's records waited over
       2,000 cycles.
     - A top setting written in event e applies from event e+2, the first
       event that no lane can start before the trailer of e (R13), so every
       value the arbiter uses is final and no record waits.
     - bench run ``test=config`` (MIN_PIXELS writes straddling clusters, two
       lanes in one event, values using the upper bits) and bench run
       ``test=lanes``

   * - R15
     - medium
     - A root closed by a jump or an event end keeps the column at its mark
       as its last column, and a root closed by a column change the column
       before. While ``cluster_ready`` is low the root can wait many cycles,
       and its stream meanwhile changes column again or starts the next
       event. If that later change cleared the root's touched bit, or a new
       close batch reused the column copy of a batch still in use, the span
       would come out one or more columns short or long. With all four
       batches busy, a fifth change must wait rather than take a batch.
     - Every close batch keeps the column of every stream at its mark and
       stays busy until its last root has been sent. A later change never
       clears the touched bit of a closing root. A change that finds no
       free batch waits in decode.
     - bench run ``test=merge`` (close batches with ``cluster_ready`` low,
       the fifth change waiting in decode, first with lone pixels and then
       with roots of two to four columns, a later change and the marker
       behind the waiting change, and the next event's changes while the
       marker's roots are still closing) and every case run that compares
       spans, ``test=edges`` among them. The case with wide roots fails on
       a design whose spans all come from close batch 0 and on one that
       writes the copies of batches 2 and 3 into batches 0 and 1. A second
       case with wide roots takes the batches again out of turn, each freed
       batch while the other three are busy, and fails on a design whose
       column change takes busy batch 3 when batch 0 alone is free.

The budget review also recomputed, and found sound: the pin counts and pitch,
the 13-bit divider quotient, the label and record bank addressing, the scan
chain balance, the hold buffers for the SRAM hold time (about 3% of cell
area), and the split of the IR drop limit.

Revision B
==========

The metal change of revision B, release 1.2 (commit a872f5f), was reviewed
before its layout was taken further, against the specification's sections
on configuration and resets, the plan of the change and the change scripts.
The document Speedwell-CLU Revision B, the targets ``revb-*`` and the
configurations ``clu_*_revb`` that the rows name are those of that commit,
which still builds them; revision C folds the change back into the RTL. The
review worked cases through both resets, the staged and active registers,
the write path from the lane word, scan capture and shift, equivalence,
timing of the new wires, antennas and the top's IDCODE swap. Its findings are
B1 to B8.

.. list-table:: Review findings, revision B
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The patch set the IDCODE to version 2 in the RTL, but the testbench
       still expected 0x1C1D0001, so ``test=tap`` and ``test=reset_tap``
       failed with "IDCODE 2c1d0001 after trst_n, expected 1c1d0001", and
       the netlist BIST bench would fail its first IDCODE read.
     - The patch carries the testbench's and the netlist BIST bench's
       IDCODE of 0x2C1D0001.
     - sign-off's bench and gate simulation of ``clu_top_revb`` and
       ``clu_engine_revb``; the BIST runs on revision B's netlists
       (``make revb-checks``); every IDCODE read fails on revision A's TAP.
   * - B2
     - medium
     - The plan described two spare inverters, an inverted write pin and five
       rerouted nets, while the database had three inverters and eight nets.
     - The plan describes the change as it stands, with the pins and nets
       that the change script reports.
     - ``make revb-engine`` prints the script's report; sign-off's
       ``frozen`` check of ``clu_engine_revb`` keeps the netlist with those
       six cells alone excepted, and its goal bounds the rerouted nets at 8.
   * - B3
     - medium
     - The plan said the changed nets keep to Metal2 and Metal3, but the
       detailed router took Metal4 on four nets, and an earlier form had
       removed Metal5 and Via4 on the lane word's bit 0. Nothing bounded the
       layers that change.
     - The change leaves the lane word's net alone. The plan lists the layers
       that change, and each level's ``[frozen]`` table holds every layer
       above them (Via4 up in the engine, Via3 up in the top).
     - sign-off's ``frozen`` layer items at both levels; the metal-alone
       check on both GDS files.
   * - B4
     - high
     - Shifting is unchanged, but a capture with a CHARGE_MIN write and lane
       bit 0 at 0 leaves 1 in the staged flop of revision B where revision
       A's netlist predicts 0, and flops behind the charge comparison differ
       too. Revision A's patterns and hand-off would be used on revision B.
     - Revision B has a hand-off of its own, with its netlists, chains and a
       spare table that marks the cells in use. The documents state that
       patterns must be generated from revision B's netlists.
     - ``make handoff`` (revision B's views and change records). No test
       pattern was generated or simulated on either revision.
   * - B5
     - medium
     - No bench run wrote CHARGE_MIN 0 before a reset and then sent a hit of
       charge 0, so a design whose CHARGE_MIN the memory test hold did not
       clear passed every run.
     - Bench checks that write 0, show it in force, reset and then send
       hits of charge 0.
     - bench runs ``test=reset_clk`` (``rst_n`` alone) and ``test=tap``
       (MBIST_RUN in mid-traffic) of revision B; they fail on revision A's
       engine and on a copy whose staged register resets to 0.
   * - B6
     - medium
     - The interface and the specification still gave CHARGE_MIN's reset as
       0x0 and the IDCODE as 0x1C1D0001.
     - Both documents and the integration notes give revision B's values
       beside revision A's.
     - reading of the documents.
   * - B7
     - low
     - The plan understated what dropping a hit of charge 0 changes: hits
       (0, 10, 5, 3), (0, 11, 6, 0), (0, 12, 7, 4) give one record in
       revision A and two in revision B.
     - Speedwell-CLU Revision B, section Hits of charge 0, states the
       effects with this case.
     - model unit tests of the discard after reset and of a zero-charge
       cluster after a write of 0; bench probe events in ``test=config``.
   * - B8
     - low
     - After every restart the first event runs with CHARGE_MIN at 1, since
       a write takes effect only after the lane's next marker and a write
       ahead of the first marker is discarded by the restart alignment.
     - Speedwell-CLU Revision B, section Configuration after a restart,
       states it and what a host must do.
     - bench runs ``test=reset_clk`` and ``test=tap`` (two probe events after
       each reset).

The review also worked through, and found sound: the write path reads lane
bit 0 on a net that the change leaves alone; the staged register feeds only
its own hold gate, the active register and a scan input, and the active
register only the charge comparison and a scan input; both registers clear
through the data path reset, so ``rst_n``, the memory test hold and
``test_mode`` all give 1; shifting is unchanged; every changed path only
gains delay, so hold can only improve; and the top's swap gives 0x2C1D0001.

Revision C
==========

Before its layout work, the plan of revision C (the fold-back of revision B
and density by design) was reviewed against the specification's sections on
resets, configuration, test and the floorplan. The review worked cases
through the reset-to-1 registers under ``rst_n``, MBIST_RUN and
``test_mode``, the density sums of both levels, decaps and rule M1.b, fill
at the engines' edges in the top, the fill's capacitance on the worst paths,
and LVS and antennas with fill, partly on a trial layout of revision C. Its
findings are C1 to C6.

.. list-table:: Review findings, revision C
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Nothing held the metal fill to its target: the plan's fill, applied
       to the trial engine, gave Metal5 65.45% of the die, over the 60%
       maximum (M5.k), 79.4% over the macros and 68.5% in the worst 800 um
       window.
     - Each layer takes the largest fill window that keeps it under 47%,
       and the fill fails when a layer stays over 58% with its smallest
       window. The kit's deck judges the global and window limits in
       sign-off.
     - sign-off ``drc`` with ``[decks] density`` at both levels; the fill
       self-test's limit case.
   * - C2
     - high
     - The engine's plan filled Activ to TopMetal1 only, so its own GDS held
       no TopMetal2 and failed the 25% minimum (TM2.c).
     - The engine fills TopMetal2 for its own density, and the top merges a
       copy without it, since TopMetal2 over the engines is the top's supply
       mesh. The copy gets DRC and LVS of its own. The engine's hand-off GDS
       is the whole filled one.
     - sign-off of ``clu_engine`` (TM2.c), ``clu_engine_in_top`` (drc, lvs)
       and ``clu_top``.
   * - C3
     - high
     - A fill margin of 1 um around each engine was not derived: the
       engine's TopMetal1 reaches 0.63 um past its outline, and the kit's
       TopMetal fill on the trial top gave 40 markers of TM1Fil.c (3 um) and
       19 of TM1.b, the nearest at 1.58 um.
     - The top's fill keeps 3 um outside each engine's GDS extent, which
       takes in that overhang; the engine's own fill keeps 2 um inside its
       outline, and its TopMetal1 fill 4 um, clear of the top's channel
       straps.
     - sign-off ``drc`` of ``clu_top`` on the filled GDS.
   * - C4
     - medium
     - Fill taken as grounded bounds each net's capacitance, but not the
       slack: it also slows the capture clock. On the trial top it raised
       the clock nets' capacitance from 9.88 to 12.94 pF and moved the
       engines' clock arrival by 0.03 to 0.10 ns, the size of the flat slack
       of +0.050 ns.
     - The fill timing check takes the late paths with the filled
       parasitics and the early paths with the unfilled ones, so that every
       net may lie anywhere between the two for setup and for hold.
     - the fill timing check in ``make signoff``; it failed on the trial's
       first fill and passed once the fill kept 2 um from the clock nets.
   * - C5
     - low
     - The plan said the router's antenna repair after detailed routing
       found nothing, but with decaps it found 85 violations. Decaps take
       every gap of four sites or more, so a diode finds few places.
     - The repair mended all 85 with 91 metal jumpers and no diode. The
       plan no longer claims it, and gaps of one to three sites stay free of
       decaps.
     - sign-off ``antenna`` at both levels; the antenna decks on the top's
       GDS.
   * - C6
     - low
     - Revision C's engine is one row shorter, 882.24 x 1,988.28 um, while
       the specification and the integration notes gave revision A's
       1,992.06 um and 1,757,475 um2.
     - The documents give revision C's outline beside revision A's.
     - sign-off ``placement`` (die_area_um2) and the floorplan check.

The review also worked through, and found sound: after ``rst_n`` and after
MBIST_RUN both ``CHARGE_MIN`` registers hold 1, from a reset flop with
inverted data, and in ``test_mode`` their reset comes from ``rst_n`` alone,
so shift and capture leave no unknown; the first event after each reset runs
with the reset values; each IDCODE version bit keeps its own pair of tie
cells; no decap breaks Metal1 spacing beside any cell in either
orientation; utilization keeps the specification's definition; the engines
carry most of the top's density; the top's wiring inside each engine's
outline lies on the engine's own metal; and the antenna and LVS decks take
floating fill as it is.

Release 1.4: power at the workload
==================================

Before any RTL change of release 1.4, the power analysis and plan (run
record "Power at the workload") and the specification's sections on
clocking, resets, modes, scan and memory BIST were reviewed with the RTL
that the new enables change. The review worked cases through a gated
register in the first cycle after ``rst_n`` and after MBIST_RUN, a label
forwarded to the next hit of its stream, a stalled lane with records
waiting, shift and capture through every new gate, the BIST run with the
data path held, the engine's insertion delay against the timing views, and
the power sums against the goals. It simulated nothing, and took enable
duties from the workload's lane files. Its findings are P1 to P6.

.. list-table:: Review findings, release 1.4
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - A read flag for the SRAM read data registers that took the engine's
       data-path reset would stay low for the whole of a BIST run, since
       MBIST_RUN holds that reset until four cycles after BIST_EN falls.
       March C- would then compare every read against a stale word and
       report good macros as failing.
     - The read flags have no reset. Each is set in the cycle after an
       access with MEN and REN (and the edge guard open), by the pins that
       BIST_EN selects.
     - BIST runs on both final netlists (clean, and each of the 18 stuck
       cells named); bench ``tap``.
   * - P2
     - medium
     - The plan named the enables by events one cycle ahead of the edge
       that changes the table: the labeler's ``alloc`` is applied a cycle
       later as ``new_entry``, and a touch as ``pending_touch``. An
       ``allocated`` word enabled by ``alloc`` would miss the allocation
       when the next hit joins an existing root, and the label would be
       issued twice.
     - Each enable is written in the terms of the edge at which its bits
       change: ``new_entry`` or ``release_root`` for ``allocated``; also
       ``mark`` for ``closing``; ``new_entry``, a mark of the next column,
       or a pending touch of a root not yet touched for ``touched``; a
       clear, a shift or a write of the stream for ``cur_flags``. Each next
       word is the per-bit logic of release 1.3.
     - equivalence of each level's netlist with the RTL; bench runs
       ``exhaust``, ``merge``, ``random`` and ``workload``.
   * - P3
     - medium
     - Attempts were to be judged at the engine alone, while about 3,800
       engine flops move behind gates, each gate adding 0.11 to 0.40 ns of
       insertion at the slow corner. Release 1.3's flat setup margin was
       0.074 ns and its flat hold margin 0.072 ns, so a change in the
       engine's mean arrival could break both without the engine showing it.
     - The top is built against each attempt's engine views, and the
       engine insertion per corner, flat timing, skew and the views are
       recorded with each attempt that reaches the top.
     - own checks of flat timing, skew and views; the top's sign-off.
   * - P4
     - low
     - The estimates of L2 and L4 took the new gates as nearly always
       closed. On the workload a stream's flag word loads in about 14% of
       the cycles, ``touched`` in up to 48%, ``closing`` in 38% and
       ``allocated`` in 15%, so L2 saves about 3.4 mW and L4 1.2 mW, not
       3.9 and 1.5.
     - The estimates carry the duty. Both goals still hold by the
       estimate (about 23.2 mW an engine, 119.7 mW at the top).
     - attempt 2's sign-off power run.
   * - P5
     - low
     - The plan's account of L1 (1,086 more bits on 488 more gates) did not
       follow from the groups it listed, and T1 counted the top's 128 SRAM
       read data flops that L3 already gates.
     - The record quotes the trial synthesis's own counts (SEQ-011), and
       T1 leaves the read data registers to L3.
     - attempt 1's synthesis and power run.
   * - P6
     - low
     - L5 (the spare flops behind a closed gate) contradicts the
       specification's Spare cells section, under which every spare flop's
       clock joins ``clk`` as the other registers' do, and it would need a
       metal ECO step to open the gate before a spare flop is used.
     - L5 is dropped. The spare flops stay on ``clk``.
     - none needed
