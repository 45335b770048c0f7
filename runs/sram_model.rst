=============================
SRAM model against the kit's
=============================

The bench, the gate-level runs and the netlist BIST check all simulate
``RM_IHPSG13_2P_256x32_c2_bm_bist`` with the project's own model, which can
hold a stuck bit. This run repeated the bench's ``workload`` and ``tap`` runs and the
netlist BIST check again with the kit's own Verilog model of the macro (the
macro's file and the ideal two-port core that it instantiates, functional
view, read in place), and compared the two models directly on one random
access stream. All runs are ``make kit-sram-runs`` on commit ea654ee, with
``CHECK_ENGINE_NETLIST`` and ``CHECK_TOP_NETLIST`` set to the final netlists
of the last full build (engine layout of commit a72facd, top layout of
commit 0cd0569).

The kit's model has no stuck bits and no checks. ``tb/models/kit_sram_bind.sv``
binds them into its core: a stuck bit is set in the core's read register
after every read or write-through of its word, which is all that a stuck cell
shows at the pins, and the access rule around a BIST_EN change and the
datasheet's tie of ``A_DLY`` and ``B_DLY`` to 1 are checked at every edge.
The kit's files are left as they are.

What the design relies on
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Behavior
     - Both models
     - Result
   * - Bit mask
     - A mask bit of 1 writes the data bit, 0 keeps the stored bit
     - Same read data in every cycle of the comparison; with the own model's
       mask inverted it differs in 19,985 of 20,000 cycles
   * - BIST_EN
     - Selects every input of the port, its clock included, from the
       functional or the BIST pins
     - Same, over 453 BIST_EN changes and 10,157 cycles in BIST
   * - Read data
     - Changes at the rising edge of a read or write-through, holds through
       writes, idle cycles and MEN low until the port's next read; a
       write-through returns the merged word
     - Same; the wrapper registers it at the next edge
   * - MEN, REN, WEN
     - MEN low, or MEN high with REN and WEN low, is no operation
     - Same
   * - A_DLY, B_DLY
     - Neither model uses them; the datasheet says they must be tied to 1
     - Every DLY pin of both netlists is driven by ``sg13g2_tiehi``, and the
       bind file's check passed in every netlist run
   * - Around a BIST_EN change
     - The kit's model switches at once and checks nothing; the own model
       reports an access at the edge before or after
     - The bind file gives the kit's model the same check; no run reported
       one

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``kit-sram-compare``
     - ``PASS sram compare: read data agrees in all 20000 cycles``, seed 1,
       port A with 3,347 reads, 3,344 writes, 3,371 write-throughs and 3,845
       partial masks, a read data fault on port B from cycle 10,000 and a
       stuck cell from cycle 15,000
   * - ``kit-sram-compare-selftest``
     - fails as it must on the own model with the mask inverted, on
       ``B_DLY`` low, and on the wrapper whose BIST_EN guard is a cycle late
       (``tests/cases/checks/sram_2p256x32_late_bist_en.sv``)
   * - ``kit-sram-bench``, ``test=workload``
     - ``FIGURE throughput_pct 100.18``, ``FIGURE cycles 11219``, 3,290
       records, 0 errors
   * - ``kit-sram-bench``, ``test=tap``
     - 762 records, 10 trailers, 80,626 cycles, 0 errors, with 42 stuck-bit
       settings taken by the kit's model
   * - ``kit-sram-bist``
     - clean run ``MBIST_STATUS 00001``, and each of the 18 stuck-bit runs sets
       its own macro's bit alone (``00005`` to ``80001``), 38.0 us each

The same bench build with the own model gave the same figures for both runs,
as did sign-off's bench runs. The ``tap`` run with the kit's files alone,
without the bind file, failed with 11 errors, every one a stuck-bit step
that read a passing status (``run with a stuck cell in queue macro 1 read
00001, expected 80001``).

Differences that the design does not rely on
============================================

* A read of the word that the other port writes at the same edge returns the
  old word in the kit's model and a random word in the own one, and two
  writes to one word leave the last write in the kit's model where the own
  one fails the run. The datasheet leaves both undefined. The bench passes
  with the random word, and the comparison avoids both cases.
* An unknown BIST_EN selects the functional pins in the kit's model and gives
  unknown inputs in the own one. BIST_EN comes from a register that is reset,
  so this is seen only before reset.
* The kit's timed view adds a 1 ns path from the clock to the read data and
  its own setup and hold checks. The runs use the functional view, and read
  data timing at the corners is left to the macro's Liberty views in static
  timing. Verilator also built the timed view and ran the clean parts of
  ``test=tap`` with it.

Not compared
============

* The other nine bench runs, sign-off's gate-level runs (which use the own
  model as ``[[macro]] model``) and the four-state reset check.
* Different values on ``A_BIST_EN`` and ``B_BIST_EN``, and different
  functional and BIST clocks, which the wrapper never drives.
* The timed view in a simulation with timing checks.
