diff --git a/model/clu_model.py b/model/clu_model.py
index f1d6af7..ae30ce3 100644
--- a/model/clu_model.py
+++ b/model/clu_model.py
@@ -30,7 +30,7 @@ ADDR_CHARGE_MIN = 0x01
 ADDR_MIN_PIXELS = 0x00
 
 STREAM_ENABLE_RESET = 0xF
-CHARGE_MIN_RESET = 0
+CHARGE_MIN_RESET = 1
 MIN_PIXELS_RESET = 1
 
 PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "engine" / "clu_engine_pkg.sv"
diff --git a/model/make_cases.py b/model/make_cases.py
index 4990484..3a07ab9 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -365,7 +365,7 @@ def case_edges(rng, open_labels):
         lane.hits(hits)
         lane.marker()
 
-    # event 6: repeated pixels
+    # event 6: repeated pixels; the last, of charge 0, is discarded under the reset value of CHARGE_MIN
     for number, lane in enumerate(lanes):
         lane.hits([(0, 50, 50, 3), (0, 50, 50, 4), (0, 50, 50, 5), (0, 50, 51, 6),
                    (1, 60, 10, 7), (1, 60, 10, 8), (1, 62, 10, 9), (1, 62, 10, 0)])
@@ -542,6 +542,7 @@ def case_random(rng, open_labels):
                 if rng.random() < 0.015:
                     stream, column, row, _ = hit
                     lane.put(hit_word(stream, column, row, rng.randint(0, 15)), gap(rng))
+            # every stream again, and hits of charge 0 kept, from the next event
             if rng.random() < 0.5:
                 lane.engine_config(model.ADDR_STREAM_ENABLE, 0xF)
                 lane.engine_config(model.ADDR_CHARGE_MIN, 0)
diff --git a/model/test_model.py b/model/test_model.py
index fac83c3..e299f41 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,9 +68,19 @@ class SmallClusters(WordCheck):
         self.assertEqual(model.centroid(19, 32), 10)
         self.assertEqual(model.centroid(18, 32), 9)
 
-    def test_zero_charge(self):
-        got = one_lane([(2, 7, 9, 0), (2, 7, 10, 0)])
-        self.assert_words(got, [cluster_word(0, 0, 2, 0, 0, 0, 2, 0), trailer(0)])
+    def test_zero_charge_discarded_after_reset(self):
+        self.assertEqual(model.Engine().charge_min, 1)
+        got = one_lane([(2, 7, 9, 0), (2, 7, 10, 0), (2, 7, 11, 1)])
+        self.assert_words(got, [cluster_word(0, 0, 2, 11 * 16, 7 * 16, 1, 1, 0), trailer(0)])
+
+    def test_zero_charge_with_charge_min_zero(self):
+        lanes = [[marker_word(127)] for _ in range(4)]
+        lanes[0] += [config_word(0, 0x01, 0), hit_word(2, 7, 9, 0), marker_word(0),
+                     hit_word(2, 7, 9, 0), hit_word(2, 7, 10, 0), marker_word(1)]
+        for words in lanes[1:]:
+            words += [marker_word(0), marker_word(1)]
+        got = model.run(lanes).expected_words()
+        self.assert_words(got, [trailer(0), cluster_word(1, 0, 2, 0, 0, 0, 2, 0), trailer(1)])
 
     def test_saturation(self):
         # 70 pixels of charge 15 in columns 400 to 406, rows 500 to 509
@@ -259,6 +269,8 @@ def flood_fill_records(words):
     for word in words:
         if model.word_kind(word) == model.KIND_HIT:
             stream, column, row, charge = model.hit_fields(word)
+            if charge < model.CHARGE_MIN_RESET:
+                continue
             pixels.setdefault((stream, column, row), []).append(charge)
     records = []
     seen = set()
diff --git a/rtl/engine/engine_decode.sv b/rtl/engine/engine_decode.sv
index de9898e..fa0a151 100644
--- a/rtl/engine/engine_decode.sv
+++ b/rtl/engine/engine_decode.sv
@@ -158,8 +158,8 @@ module engine_decode
         if (!rst_n) begin
             enable_staged     <= 4'hF;
             enable_active     <= 4'hF;
-            charge_min_staged <= 4'h0;
-            charge_min_active <= 4'h0;
+            charge_min_staged <= 4'h1;
+            charge_min_active <= 4'h1;
             phase             <= 2'd0;
             last_valid        <= 1'b0;
             last_stream       <= 2'd0;
diff --git a/rtl/top/clu_tap.sv b/rtl/top/clu_tap.sv
index 536a66b..547135b 100644
--- a/rtl/top/clu_tap.sv
+++ b/rtl/top/clu_tap.sv
@@ -37,7 +37,7 @@ module clu_tap (
     localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
     localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
     localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-    localparam logic [31:0] IDCODE          = 32'h1C1D_0001;
+    localparam logic [31:0] IDCODE          = 32'h2C1D_0001;
 
     // VERSION
     // Each version bit of the IDCODE comes from a tie cell of its own, so
diff --git a/tb/clu_tb.sv b/tb/clu_tb.sv
index 1a0ec6b..0f1d064 100644
--- a/tb/clu_tb.sv
+++ b/tb/clu_tb.sv
@@ -23,7 +23,7 @@ module clu_tb;
     localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
     localparam logic [3:0]  IR_BYPASS       = 4'b1111;
     localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-    localparam logic [31:0] IDCODE_VALUE    = 32'h1C1D_0001;
+    localparam logic [31:0] IDCODE_VALUE    = 32'h2C1D_0001;
     localparam int          STATUS_BITS     = 20;
     localparam real         TCK_PERIOD_NS   = 50.0;
     localparam int          BIST_CYCLES     = 5132;   // from the pairs' start to done
@@ -1324,11 +1324,338 @@ module clu_tb;
         $display("case min_pixels: %0d words a lane", count);
     endtask
 
-    // The model's configuration case, then the bench's own case with
-    // MIN_PIXELS values that use its upper bits.
+    // The model's configuration case, then the bench's own cases with
+    // MIN_PIXELS values that use its upper bits and with two writes of
+    // CHARGE_MIN in one event.
     task automatic run_config();
         run_plain("config");
         run_plain("min_pixels");
+        run_charge_min_writes();
+    endtask
+
+    // BENCH CASES FOR CHARGE_MIN
+    // A probe event of lane k sends in stream k a lone pixel of charge 0 as
+    // its first hit, then a pixel of charge 0 between pixels of charge 3 and
+    // 5 in the rows above and below it, and a lone pixel of charge 1, each
+    // part two or more columns from the last. Under CHARGE_MIN 1 both pixels
+    // of charge 0 are discarded, so the pair stays apart as two records and
+    // the pixel of charge 1 is kept. Under 0 the lone pixel gives a record of
+    // charge 0 and the column joins into one record of three pixels.
+    localparam int CHARGE_MIN_RESET   = 1;
+    localparam int CHARGE_MIN_ADDRESS = 8'h01;
+    localparam int PROBE_RECORDS      = 3;
+
+    int probe_words [LANES];
+
+    function automatic void probe_put(int lane, logic [39:0] word);
+        lane_words[lane][probe_words[lane]] = word;
+        probe_words[lane]++;
+    endfunction
+
+    function automatic void probe_write(int lane, int value);
+        if (value >= 0)
+            probe_put(lane, config_word(0, CHARGE_MIN_ADDRESS, value));
+    endfunction
+
+    // Part 0 is the lone pixel of charge 0, 1 the column and 2 the pixel of charge 1.
+    function automatic void probe_part(int lane, int part);
+        if (part == 0) begin
+            probe_put(lane, hit_word(lane, 5, 5, 0));
+        end else if (part == 1) begin
+            probe_put(lane, hit_word(lane, 20, 10, 3));
+            probe_put(lane, hit_word(lane, 20, 11, 0));
+            probe_put(lane, hit_word(lane, 20, 12, 5));
+        end else begin
+            probe_put(lane, hit_word(lane, 40, 30, 1));
+        end
+    endfunction
+
+    function automatic int probe_centroid(int weighted_sum, int charge);
+        if (charge == 0)
+            return 0;
+        return (32 * weighted_sum + charge) / (2 * charge);
+    endfunction
+
+    function automatic logic [63:0] probe_record(int event_number, int lane, int charge, int count,
+                                                  int row_sum, int column_sum);
+        logic [63:0] word;
+        word        = '0;
+        word[62:56] = 7'(event_number);
+        word[54:53] = 2'(lane);
+        word[52:51] = 2'(lane);
+        word[50:38] = 13'(probe_centroid(row_sum, charge));
+        word[37:25] = 13'(probe_centroid(column_sum, charge));
+        word[24:15] = 10'(charge);
+        word[14:9]  = 6'(count);
+        return word;
+    endfunction
+
+    function automatic void probe_expect(int event_number, int lane, int charge_min);
+        if (charge_min == 0) begin
+            expect_word(event_number, probe_record(event_number, lane, 0, 1, 0, 0));
+            expect_word(event_number, probe_record(event_number, lane, 8, 3, 3 * 10 + 5 * 12, 8 * 20));
+        end else begin
+            expect_word(event_number, probe_record(event_number, lane, 3, 1, 3 * 10, 3 * 20));
+            expect_word(event_number, probe_record(event_number, lane, 5, 1, 5 * 12, 5 * 20));
+        end
+        expect_word(event_number, probe_record(event_number, lane, 1, 1, 30, 40));
+    endfunction
+
+    function automatic void probe_group(int event_number, int records);
+        group_event.push_back(7'(event_number));
+        group_trailer.push_back({1'b1, 7'(event_number), 56'b0});
+        group_left.push_back(records);
+        group_done.push_back(1'b0);
+    endfunction
+
+    function automatic void probe_lengths();
+        for (int lane = 0; lane < loop_lanes; lane++) begin
+            lane_length[lane] = probe_words[lane];
+            lane_next[lane]   = 0;
+            lane_wait[lane]   = -1;
+        end
+    endfunction
+
+    // As start_case does after loading
+    task automatic begin_probe_case();
+        begin_restart();
+        groups_abandoned  = 0;
+        min_pixels_raised = 1'b0;
+    endtask
+
+    // Two writes in one event, each pair once from either value: 0 then 1
+    // in event 0 and 1 then 0 in event 3, with a probe part ahead of, between
+    // and behind the writes. Event 2 writes 0 alone. The values in force
+    // follow the rule that a write is staged and the last one of an event
+    // applies from the next event on.
+    localparam int WRITE_EVENTS = 6;
+    int write_first [WRITE_EVENTS]  = '{0, -1, -1, 1, -1, -1};
+    int write_second [WRITE_EVENTS] = '{1, -1, -1, 0, -1, -1};
+    int write_last [WRITE_EVENTS]   = '{-1, -1, 0, -1, -1, -1};
+    int write_in_force [WRITE_EVENTS];
+    int loop_write_events = WRITE_EVENTS;
+
+    task automatic load_charge_min_writes();
+        int active;
+        int staged;
+
+        clear_expected();
+        active = CHARGE_MIN_RESET;
+        staged = CHARGE_MIN_RESET;
+        for (int number = 0; number < loop_write_events; number++) begin
+            write_in_force[number] = active;
+            if (write_first[number] >= 0)
+                staged = write_first[number];
+            if (write_second[number] >= 0)
+                staged = write_second[number];
+            if (write_last[number] >= 0)
+                staged = write_last[number];
+            active = staged;
+        end
+
+        for (int lane = 0; lane < loop_lanes; lane++) begin
+            probe_words[lane] = 0;
+            probe_put(lane, marker_word(127));
+            for (int number = 0; number < loop_write_events; number++) begin
+                probe_part(lane, 0);
+                probe_write(lane, write_first[number]);
+                probe_part(lane, 1);
+                probe_write(lane, write_second[number]);
+                probe_part(lane, 2);
+                probe_write(lane, write_last[number]);
+                probe_put(lane, marker_word(number));
+                probe_expect(number, lane, write_in_force[number]);
+            end
+        end
+        probe_lengths();
+        for (int number = 0; number < loop_write_events; number++)
+            probe_group(number, PROBE_RECORDS * LANES);
+        $display("case charge_min_writes: %0d words a lane, CHARGE_MIN %0d %0d %0d %0d %0d %0d in events 0 to 5",
+                 probe_words[0], write_in_force[0], write_in_force[1], write_in_force[2],
+                 write_in_force[3], write_in_force[4], write_in_force[5]);
+    endtask
+
+    task automatic run_charge_min_writes();
+        reset_for_case();
+        load_charge_min_writes();
+        begin_probe_case();
+        wait_case(20000);
+        $display("charge_min_writes: %0d records, %0d trailers", records_seen, trailers_seen);
+    endtask
+
+    // Traffic ahead of a reset: CHARGE_MIN is written 0 as the first word of
+    // event 0, event 1 is probed under 0, and event 2 is a run of lone pixels
+    // that the reset cuts, with both registers at 0.
+    localparam int RESET_FILL_COLUMNS = 80;
+    int reset_cut_word;
+    int loop_fill_columns = RESET_FILL_COLUMNS;
+
+    task automatic load_charge_min_before_reset();
+        clear_expected();
+        for (int lane = 0; lane < loop_lanes; lane++) begin
+            probe_words[lane] = 0;
+            probe_put(lane, marker_word(127));
+            probe_write(lane, 0);
+            for (int number = 0; number < 2; number++) begin
+                for (int part = 0; part < PROBE_RECORDS; part++)
+                    probe_part(lane, part);
+                probe_put(lane, marker_word(number));
+                probe_expect(number, lane, number == 0 ? CHARGE_MIN_RESET : 0);
+            end
+            reset_cut_word = probe_words[lane] + RESET_FILL_COLUMNS;
+            for (int k = 0; k < loop_fill_columns; k++)
+                for (int row = 0; row < 16; row += 4) begin
+                    probe_put(lane, hit_word(lane, 100 + 2 * k, row, 2));
+                    expect_word(2, single_pixel_record(2, lane, lane, 100 + 2 * k, row, 2));
+                end
+            probe_put(lane, marker_word(2));
+        end
+        probe_lengths();
+        probe_group(0, PROBE_RECORDS * LANES);
+        probe_group(1, PROBE_RECORDS * LANES);
+        probe_group(2, 4 * RESET_FILL_COLUMNS * LANES);
+    endtask
+
+    // Traffic behind a reset: a hit of charge 0 as the first word, which the
+    // restart alignment discards, then two probe events under the reset
+    // value, the second after the staged value has been applied once.
+    task automatic load_charge_min_after_reset();
+        clear_expected();
+        for (int lane = 0; lane < loop_lanes; lane++) begin
+            probe_words[lane] = 0;
+            probe_put(lane, hit_word(lane, 7, 7, 0));
+            probe_put(lane, marker_word(127));
+            for (int number = 0; number < 2; number++) begin
+                for (int part = 0; part < PROBE_RECORDS; part++)
+                    probe_part(lane, part);
+                probe_put(lane, marker_word(number));
+                probe_expect(number, lane, CHARGE_MIN_RESET);
+            end
+        end
+        probe_lengths();
+        probe_group(0, PROBE_RECORDS * LANES);
+        probe_group(1, PROBE_RECORDS * LANES);
+    endtask
+
+    task automatic start_before_reset();
+        reset_for_case();
+        load_charge_min_before_reset();
+        begin_probe_case();
+    endtask
+
+    // Event 1 must have come out under 0 before the reset, or the reset
+    // value would be seen against the old one.
+    task automatic cut_before_reset(string reset);
+        wait_lane_word(0, reset_cut_word, 100000);
+        if (!group_done[1])
+            fail($sformatf("event 1 under CHARGE_MIN 0 not complete when %s cut event 2", reset));
+    endtask
+
+    function automatic void report_cut(string reset);
+        $display("charge_min: %s with lane 0 at word %0d of %0d, in event 2", reset, lane_next[0], lane_length[0]);
+    endfunction
+
+    task automatic swap_after_reset();
+        clear_traffic();
+        load_charge_min_after_reset();
+        begin_probe_case();
+    endtask
+
+    // Edges from the swap at which each lane takes its first word and the
+    // first hit of event 0, and the edge after which it was first ready.
+    // The first take is also counted in edges since rst_n rose.
+    int first_take [LANES];
+    int first_ready [LANES];
+    int first_release [LANES];
+    int event_take [LANES];
+
+    task automatic watch_first_words(int limit_cycles);
+        int  waited;
+        bit  pending;
+
+        for (int lane = 0; lane < LANES; lane++) begin
+            first_take[lane]  = -1;
+            first_ready[lane] = -1;
+            event_take[lane]  = -1;
+        end
+        waited  = 0;
+        pending = 1'b1;
+        while (pending && waited < limit_cycles) begin
+            @(posedge clk);
+            #(0.5);
+            waited++;
+            pending = 1'b0;
+            for (int lane = 0; lane < LANES; lane++) begin
+                if (first_take[lane] < 0 && lane_next[lane] > 0) begin
+                    first_take[lane]    = waited;
+                    first_release[lane] = edges_since_release;
+                end
+                if (event_take[lane] < 0 && lane_next[lane] > 2)
+                    event_take[lane] = waited;
+                if (first_ready[lane] < 0 && hit_ready[lane])
+                    first_ready[lane] = waited;
+                if (event_take[lane] < 0)
+                    pending = 1'b1;
+            end
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (event_take[lane] < 0)
+                fail($sformatf("lane %0d took no hit of event 0 within %0d cycles of the reset", lane, limit_cycles));
+            else if (first_take[lane] != first_ready[lane] + 1)
+                fail($sformatf("lane %0d took its first word %0d edges after it was ready, not at the first", lane,
+                               first_take[lane] - first_ready[lane]));
+        end
+    endtask
+
+    // rst_n alone in mid-traffic, with the traffic behind the reset on offer
+    // from the moment rst_n falls.
+    task automatic charge_min_after_rst_n();
+        start_before_reset();
+        cut_before_reset("rst_n");
+        clk_phase_offset();
+        report_cut("rst_n");
+        fork
+            pulse_rst_n();
+            begin
+                #(1.0);
+                swap_after_reset();
+                watch_first_words(200);
+            end
+        join
+        $display("charge_min after rst_n: lanes took a hit of charge 0 at edges %0d, %0d, %0d, %0d after release",
+                 first_release[0], first_release[1], first_release[2], first_release[3]);
+        $display("charge_min after rst_n: and the first hit of event 0, of charge 0, %0d, %0d, %0d, %0d edges later",
+                 event_take[0] - first_take[0], event_take[1] - first_take[1],
+                 event_take[2] - first_take[2], event_take[3] - first_take[3]);
+        wait_case(20000);
+        $display("charge_min after rst_n: %0d records, %0d trailers", records_seen, trailers_seen);
+    endtask
+
+    // MBIST_RUN in mid-traffic, with the traffic behind the run on offer
+    // once the lanes have dropped ready.
+    task automatic charge_min_after_mbist();
+        logic [STATUS_BITS-1:0] status;
+
+        start_before_reset();
+        tap_reset_by_tms();
+        cut_before_reset("MBIST_RUN");
+        mbist_start();
+        report_cut("Update-IR of MBIST_RUN");
+        repeat (20) @(posedge clk);
+        swap_after_reset();
+        fork
+            mbist_wait(status, 100);
+            watch_first_words(20000);
+        join
+        if (status !== 20'b01)
+            fail($sformatf("BIST failed on the design: status %h", status));
+        $display("charge_min after MBIST_RUN: lanes took a hit of charge 0 at the first edge with ready, %0d, %0d, %0d, %0d cycles after the swap",
+                 first_take[0], first_take[1], first_take[2], first_take[3]);
+        $display("charge_min after MBIST_RUN: and the first hit of event 0, of charge 0, %0d, %0d, %0d, %0d edges later",
+                 event_take[0] - first_take[0], event_take[1] - first_take[1],
+                 event_take[2] - first_take[2], event_take[3] - first_take[3]);
+        wait_case(20000);
+        $display("charge_min after MBIST_RUN: %0d records, %0d trailers", records_seen, trailers_seen);
     endtask
 
     // The model's exhaustion case, the bench's own case that saturates the
@@ -1992,7 +2319,8 @@ module clu_tb;
     endtask
 
     // Each rst_n alone in mid-traffic, with tck running and stopped, and with
-    // the lanes one event apart; every reset ends with words on offer.
+    // the lanes one event apart; every reset ends with words on offer. Then
+    // rst_n alone with CHARGE_MIN at 0, which must return to its reset value.
     task automatic run_reset_clk();
         logic [STATUS_BITS-1:0] status;
 
@@ -2043,6 +2371,9 @@ module clu_tb;
 
         wait_case(600000);
         $display("reset_clk: %0d restarts, %0d events cut", restart_count, groups_abandoned);
+
+        // CHARGE_MIN back at its reset value after rst_n alone
+        charge_min_after_rst_n();
     endtask
 
     // A reset at a set number of clk cycles from the rising tck edge that
@@ -2255,8 +2586,9 @@ module clu_tb;
         return $sformatf("u_engine%0d.%s.", index / 4, names[index % 4]);
     endfunction
 
-    // IDCODE, BYPASS, a passing run in mid-traffic, runs that fail on stuck
-    // cells, and a run in mid-traffic with test_mode at 1.
+    // IDCODE, BYPASS, a passing run in mid-traffic, a second one with
+    // CHARGE_MIN at 0, which must return to its reset value, runs that fail
+    // on stuck cells, and a run in mid-traffic with test_mode at 1.
     task automatic run_tap();
         logic [STATUS_BITS-1:0] status;
         logic [STATUS_BITS-1:0] failing;
@@ -2299,6 +2631,9 @@ module clu_tb;
             fail($sformatf("BIST failed on the design: status %h", status));
         wait_case(600000);
 
+        // CHARGE_MIN back at its reset value after a passing run
+        charge_min_after_mbist();
+
         // The same run with one stuck cell in queue macro 1
         sram_fault_pkg::set_stuck(STUCK_QUEUE_PATH, 200, 30, 1'b1);
         mbist_start();
diff --git a/tb/netlist/bist_netlist_tb.sv b/tb/netlist/bist_netlist_tb.sv
index fb9284e..075b658 100644
--- a/tb/netlist/bist_netlist_tb.sv
+++ b/tb/netlist/bist_netlist_tb.sv
@@ -9,7 +9,7 @@ module bist_netlist_tb;
     localparam logic [3:0] IR_IDCODE       = 4'b0001;
     localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
     localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
-    localparam logic [31:0] IDCODE_VALUE   = 32'h1C1D_0001;
+    localparam logic [31:0] IDCODE_VALUE   = 32'h2C1D_0001;
 
     // CLOCKS
     logic clk = 1'b0;
