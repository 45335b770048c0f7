`timescale 1ns/1ps

module clu_tb;

    // FORMATS
    localparam int LANES          = 4;
    localparam int MAX_LANE_WORDS = 32768;
    localparam int MAX_RECORDS    = 65536;
    localparam int MAX_ERRORS     = 300;
    localparam int LONE_LATENCY   = 20;     // clk cycles from the closing word to cluster_valid
    localparam int RUNAHEAD_SLACK = 1;      // words of an event a held lane may still take
    localparam real INPUT_DELAY_NS = 1.0;
    localparam int HELD_WORDS     = 11;     // words between a held lane's port and its decode stage
    localparam int TAKE_TO_DECODE = 2;      // clk cycles from a word's take to its first decode slot
    localparam int DECODE_TO_TAKE = 3;      // from the decode of a word to the take HELD_WORDS behind it

    localparam logic [1:0] KIND_HIT    = 2'b00;
    localparam logic [1:0] KIND_CONFIG = 2'b01;
    localparam logic [1:0] KIND_MARKER = 2'b10;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_BYPASS       = 4'b1111;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
    localparam logic [31:0] IDCODE_VALUE    = 32'h3C1D_0001;
    localparam int          STATUS_BITS     = 20;
    localparam logic [19:0] STATUS_RUNNING  = 20'h00002;
    localparam logic [19:0] STATUS_DONE     = 20'h00001;   // clean run
    localparam real         TCK_PERIOD_NS   = 50.0;
    localparam int          BIST_CYCLES     = 5132;   // from the pairs' start to done
    localparam int          BIST_HOLD_EXTRA = 100;    // most cycles a run holds the lanes beyond that
    localparam int          TEST_MODE_WORDS = 20;     // least words a lane takes in a run with test_mode at 1

    // Macros that get a stuck cell, by instance path, and their status bits
    localparam string STUCK_ENGINE_PATH = "u_engine1.u_record_bank_low";
    localparam int    STUCK_ENGINE      = 1;
    localparam int    STUCK_MACRO       = 2;
    localparam string STUCK_QUEUE_PATH  = "u_queue_high";
    localparam int    READ_FAULT_MACROS [4] = '{11, 8, 17, 2};   // port A, B, A, B in MBIST_STATUS order

    // CLOCKS
    real  clk_period_ns;
    logic clk = 1'b0;
    logic tck = 1'b0;
    bit   tck_running = 1'b1;
    int   tck_edges = 0;
    real  tck_period_ns = TCK_PERIOD_NS;   // changed only while tck is stopped

    initial begin
        clk_period_ns = 7.142;
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // tck is stopped only in its low phase, as a test controller may do.
    initial begin
        #(11.3);
        forever begin
            #(tck_period_ns / 2.0);
            if (tck) begin
                tck = 1'b0;
            end else begin
                wait (tck_running);
                tck = 1'b1;
                tck_edges++;
            end
        end
    end

    // DESIGN
    logic        rst_n;
    logic        trst_n;
    logic [31:0] hit_data  [LANES];
    logic        hit_valid [LANES];
    logic        hit_ready [LANES];
    logic [63:0] cluster_data;
    logic        cluster_valid;
    logic        cluster_ready;
    logic        tap_tms;
    logic        tap_tdi;
    logic        tap_tdo;
    logic [15:0] scan_out;
    logic        test_mode = 1'b0;

    clu_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hit0_data     (hit_data[0]),
        .hit0_valid    (hit_valid[0]),
        .hit0_ready    (hit_ready[0]),
        .hit1_data     (hit_data[1]),
        .hit1_valid    (hit_valid[1]),
        .hit1_ready    (hit_ready[1]),
        .hit2_data     (hit_data[2]),
        .hit2_valid    (hit_valid[2]),
        .hit2_ready    (hit_ready[2]),
        .hit3_data     (hit_data[3]),
        .hit3_valid    (hit_valid[3]),
        .hit3_ready    (hit_ready[3]),
        .cluster_data  (cluster_data),
        .cluster_valid (cluster_valid),
        .cluster_ready (cluster_ready),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .tck           (tck),
        .trst_n        (trst_n),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo)
    );

    // RUN STATE
    string  test_name;
    int     seed;
    int     error_count = 0;
    longint cycle = 0;
    bit     checks_on = 1'b1;       // off before the first reset of a random start

    function automatic void fail(string message);
        error_count++;
        if (error_count <= MAX_ERRORS)
            $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
        if (error_count == MAX_ERRORS)
            $display("ERROR: further errors are counted but not printed");
    endfunction

    // Own generator, so that a seed gives the same traffic in every simulator.
    int unsigned random_state;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    function automatic string describe(logic [63:0] word);
        if (word[63])
            return $sformatf("trailer event %0d flags %b drops %0d (%h)",
                             word[62:56], word[55:52], word[15:0], word);
        return $sformatf("cluster event %0d lane %0d stream %0d row %0d+%0d/16 column %0d+%0d/16 charge %0d count %0d span %0d sat %0d (%h)",
                         word[62:56], word[54:53], word[52:51], word[50:42], word[41:38],
                         word[37:29], word[28:25], word[24:15], word[14:9], word[8:0], word[55], word);
    endfunction

    // LANE STIMULUS
    logic [39:0] lane_words [LANES][MAX_LANE_WORDS];
    logic [39:0] load_buffer [MAX_LANE_WORDS + 1];
    int          lane_length [LANES] = '{default: 0};
    int          lane_next [LANES] = '{default: 0};
    int          lane_wait [LANES] = '{default: -1};
    bit          lane_offering [LANES] = '{default: 1'b0};
    bit          lane_pause [LANES] = '{default: 1'b0};
    logic [31:0] next_data [LANES];                      // driven 1 ns after the clk edge
    logic        next_valid [LANES] = '{default: 1'b0};
    logic        next_ready = 1'b1;
    realtime     clk_edge_time = 0.0;
    bit          lane_rush = 1'b0;                       // offer every word at once, ignoring idle gaps
    int          source_gap = 0;                         // +source_gap=N: N more idle cycles before each word (a bad input for the held-lane check)
    int          withdraw_percent = 0;                   // chance that a word not taken is withdrawn for one to three cycles
    int          withdrawn = 0;
    int          lane_cadence [LANES] = '{default: 1};   // valid in one cycle of this many, the word held until taken
    longint      cadence_origin = 0;
    longint      cadence_last [LANES] = '{default: -100};

    // A lane with a cadence offers only at its phase from cadence_origin, and
    // never in two cycles closer than its cadence, also when the origin moves.
    function automatic bit cadence_open(int lane);
        if (lane_cadence[lane] <= 1)
            return 1'b1;
        return (cycle - cadence_origin) % lane_cadence[lane] == 0 && cycle - cadence_last[lane] >= lane_cadence[lane];
    endfunction

    // Accepted words
    longint      last_input_cycle = 0;
    int          lane_stalls [LANES] = '{default: 0};
    bit          stats_on = 1'b0;
    bit          trace_output = $test$plusargs("trace_output");
    int          stat_words [LANES] = '{default: 0};
    int          stat_changes [LANES] = '{default: 0};
    int          stat_cost [LANES] = '{default: 0};
    int          stat_recent_cost [LANES][HELD_WORDS];
    longint      stat_recent_cycle [LANES][HELD_WORDS];
    longint      stat_last_stall [LANES] = '{default: 0};
    longint      stat_first [LANES] = '{default: 0};
    longint      stat_last [LANES] = '{default: 0};
    logic [10:0] stat_key [LANES] = '{default: '0};
    bit          stat_key_valid [LANES] = '{default: 1'b0};
    bit          min_pixels_raised = 1'b0;

    // Event of each lane, from the markers it has passed since the last restart
    bit          lane_event_valid [LANES] = '{default: 1'b0};
    logic [6:0]  lane_event [LANES] = '{default: '0};
    int          lane_event_words [LANES] = '{default: 0}; // words taken in the current event

    // Restart alignment
    bit          restart_pending = 1'b0;
    bit          restart_seen [LANES] = '{default: 1'b0};
    logic [6:0]  restart_next [LANES] = '{default: '0};
    int          restart_count = 0;
    logic [6:0]  restart_target = '0;
    bit          align_pending = 1'b0;                   // target known, not every lane at it yet

    // OUTPUT CHECKER
    logic [63:0] expected_buffer [MAX_RECORDS + 1];
    logic [6:0]  group_event [$];
    logic [63:0] group_trailer [$];
    int          group_left [$];
    bit          group_done [$];
    int          expected_left [logic [95:0]];
    int          group_base = 0;
    int          groups_abandoned = 0;
    int          records_seen = 0;
    int          trailers_seen = 0;
    int          early_records = 0;                      // records ahead of the trailer of the event before
    int          records_ahead = 0;                      // records out while some lane is still in the event before
    longint      last_output_cycle = 0;

    // Output handshake and latency
    int          ready_percent = 100;
    int          ready_stall = 0;
    int          ready_grants = 0;                       // single cycles of cluster_ready within a stall
    bit          ready_low_since_input = 1'b0;
    bit          output_since_input = 1'b1;
    bit          lone_candidate = 1'b0;                  // the last word came after 40 quiet cycles on every port
    int          lone_checked = 0;
    int          lone_worst = 0;

    // Reset observation
    int          edges_since_release = 0;
    bit          reset_acted = 1'b0;          // a clk edge has passed with rst_n low
    bit          bist_hold = 1'b0;                       // from Update-IR of MBIST_RUN until the lanes are ready again
    int          max_lead = 0;                           // most events one lane was seen ahead of another

    // CASE FILES
    // +cases=DIR reads the cases of another model, such as those that a
    // patched copy of the design regenerates in the build folder.
    string       case_root = "tests/cases";

    function automatic string case_path(string name, string file);
        return {case_root, "/", name, "/", file};
    endfunction

    task automatic load_lane(int lane, string name);
        string path;
        int    count;
        path = case_path(name, $sformatf("lane%0d.hex", lane));
        for (int i = 0; i <= MAX_LANE_WORDS; i++)
            load_buffer[i] = 40'hFF_FFFF_FFFF;
        $readmemh(path, load_buffer);
        if (load_buffer[0] === 40'hFF_FFFF_FFFF || load_buffer[0] > MAX_LANE_WORDS) begin
            fail($sformatf("case file %s is missing or too long", path));
            count = 0;
        end else begin
            count = int'(load_buffer[0]);
        end
        for (int i = 0; i < count; i++)
            lane_words[lane][i] = load_buffer[i + 1];
        lane_length[lane] = count;
        lane_next[lane]   = 0;
        lane_wait[lane]   = -1;
    endtask

    task automatic load_expected(string name);
        string       path;
        int          count;
        int          group;
        int          pending;
        logic [63:0] word;
        logic [95:0] key;

        path = case_path(name, "expected.hex");
        for (int i = 0; i <= MAX_RECORDS; i++)
            expected_buffer[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh(path, expected_buffer);
        if (expected_buffer[0] === 64'hFFFF_FFFF_FFFF_FFFF || expected_buffer[0] > MAX_RECORDS) begin
            fail($sformatf("case file %s is missing or too long", path));
            count = 0;
        end else begin
            count = int'(expected_buffer[0]);
        end

        group_event.delete();
        group_trailer.delete();
        group_left.delete();
        group_done.delete();
        expected_left.delete();
        group_base       = 0;
        groups_abandoned = 0;
        records_seen     = 0;
        trailers_seen    = 0;
        early_records    = 0;
        records_ahead    = 0;

        group   = 0;
        pending = 0;
        for (int i = 1; i <= count; i++) begin
            word = expected_buffer[i];
            if (word[63]) begin
                group_event.push_back(word[62:56]);
                group_trailer.push_back(word);
                group_left.push_back(pending);
                group_done.push_back(1'b0);
                group++;
                pending = 0;
            end else begin
                key = {group[31:0], word};
                if (expected_left.exists(key))
                    expected_left[key] = expected_left[key] + 1;
                else
                    expected_left[key] = 1;
                pending++;
            end
        end
        if (pending != 0)
            fail($sformatf("%s ends with %0d records after its last trailer", path, pending));

        // Every record must carry its group's event number.
        foreach (expected_left[k]) begin
            int g;
            g = int'(k[95:64]);
            if (g < group_event.size() && k[62:56] != group_event[g])
                fail($sformatf("%s: record %h sits in the group of event %0d", path, k[63:0], group_event[g]));
        end
    endtask

    task automatic load_case(string name);
        for (int lane = 0; lane < LANES; lane++)
            load_lane(lane, name);
        load_expected(name);
        $display("case %s: %0d, %0d, %0d, %0d lane words, %0d events", name,
                 lane_length[0], lane_length[1], lane_length[2], lane_length[3], group_event.size());
    endtask

    function automatic bit case_has_config();
        for (int lane = 0; lane < LANES; lane++)
            for (int i = 0; i < lane_length[lane]; i++)
                if (lane_words[lane][i][31:30] == KIND_CONFIG)
                    return 1'b1;
        return 1'b0;
    endfunction

    // CHECKER
    function automatic int find_group(logic [6:0] event_number);
        int limit;
        limit = group_base + 64;
        if (limit > group_event.size())
            limit = group_event.size();
        for (int g = group_base; g < limit; g++)
            if (!group_done[g] && group_event[g] == event_number)
                return g;
        return -1;
    endfunction

    function automatic void receive(logic [63:0] word);
        int          g;
        logic [95:0] key;

        last_output_cycle = cycle;
        if (restart_pending) begin
            fail($sformatf("output before the lanes realigned: %s", describe(word)));
            return;
        end
        g = find_group(word[62:56]);
        if (g < 0) begin
            fail($sformatf("output of an event not expected now: %s", describe(word)));
            return;
        end
        if (word[63]) begin
            trailers_seen++;
            if (word != group_trailer[g])
                fail($sformatf("trailer %s, expected %s", describe(word), describe(group_trailer[g])));
            if (group_left[g] != 0)
                fail($sformatf("trailer of event %0d before %0d of its records", word[62:56], group_left[g]));
            group_done[g] = 1'b1;
            while (group_base < group_event.size() && group_done[group_base])
                group_base++;
        end else begin
            records_seen++;
            key = {g[31:0], word};
            if (expected_left.exists(key) && expected_left[key] > 0) begin
                expected_left[key] = expected_left[key] - 1;
                group_left[g]--;
            end else begin
                fail($sformatf("unexpected record %s", describe(word)));
            end
            if (g > group_base)
                early_records++;

            // A record that leaves while another lane is still in the event before its own
            // shows that the records of an engine that ran ahead are not held back.
            for (int lane = 0; lane < LANES; lane++)
                if (lane_event_valid[lane] && lane_event[lane] == word[62:56] - 7'd1) begin
                    records_ahead++;
                    break;
                end
        end
    endfunction

    function automatic bit checker_done();
        return group_base >= group_event.size();
    endfunction

    task automatic report_missing();
        int shown;
        shown = 0;
        for (int g = group_base; g < group_event.size(); g++) begin
            if (!group_done[g]) begin
                fail($sformatf("event %0d (group %0d) incomplete: %0d records and its trailer missing",
                               group_event[g], g, group_left[g]));
                foreach (expected_left[k])
                    if (k[95:64] == g && expected_left[k] > 0 && shown < 10) begin
                        $display("  missing %s", describe(k[63:0]));
                        shown++;
                    end
            end
        end
    endtask

    // RESTART ALIGNMENT
    // After rst_n or a BIST run every lane drops words up to its first marker,
    // and the latest next event (within a window of 64) becomes the target.
    task automatic begin_restart();
        if (!restart_pending)
            for (int g = group_base; g < group_event.size(); g++)
                if (!group_done[g])
                    groups_abandoned++;
        restart_pending = 1'b1;
        align_pending   = 1'b0;
        restart_count++;
        for (int lane = 0; lane < LANES; lane++) begin
            restart_seen[lane]     = 1'b0;
            lane_event_valid[lane] = 1'b0;
        end
    endtask

    function automatic void complete_restart();
        logic [6:0] target;
        bit         latest;
        int         g;

        // With a spread of 64 or more no lane qualifies, and lane 3's is taken.
        target = restart_next[3];
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            latest = 1'b1;
            for (int other = 0; other < LANES; other++)
                if (7'(restart_next[lane] - restart_next[other]) >= 7'd64)
                    latest = 1'b0;
            if (latest)
                target = restart_next[lane];
        end
        restart_target  = target;
        restart_pending = 1'b0;
        align_pending   = 1'b1;

        g = -1;
        for (int i = group_base; i < group_event.size() && g < 0; i++)
            if (group_event[i] == target)
                g = i;
        if (g < 0) begin
            if (group_base < group_event.size())
                fail($sformatf("lanes realigned to event %0d, which the case does not reach", target));
            return;
        end

        // Events before the target were cut by the restart: their records
        // checked so far were exact, the rest is not expected any more.
        for (int i = group_base; i < g; i++)
            group_done[i] = 1'b1;
        group_base = g;
        for (int i = g; i < group_event.size(); i++)
            if (group_done[i])
                fail($sformatf("event %0d was complete before the restart", group_event[i]));
        $display("restart %0d: lanes realigned to event %0d at cycle %0d", restart_count, target, cycle);
    endfunction

    function automatic bit lane_discarding(int lane);
        return (restart_pending && !restart_seen[lane])
               || (align_pending && lane_event_valid[lane] && lane_event[lane] != restart_target);
    endfunction

    // ACCEPTED WORD
    longint      last_take [LANES] = '{default: 0};
    bit          discard_take [LANES] = '{default: 1'b0};  // the last word taken was discarded by the restart

    function automatic void accept_word(int lane, logic [31:0] word);
        logic [1:0]  kind;
        logic [10:0] key;
        bit          discarding;

        kind = word[31:30];
        if (!rst_n || edges_since_release < 3)
            fail($sformatf("lane %0d took %h while in reset", lane, word));
        lone_candidate   = cycle - last_input_cycle >= 40 && cycle - last_output_cycle >= 40;
        last_input_cycle = cycle;
        output_since_input     = 1'b0;
        ready_low_since_input  = !cluster_ready;

        if (kind == KIND_CONFIG && word[29] && word[23:16] == 8'h00 && word[5:0] > 6'd1)
            min_pixels_raised = 1'b1;

        // While discarding, a lane takes a word only every other cycle.
        discarding = lane_discarding(lane);
        if (discard_take[lane] && last_take[lane] == cycle - 1)
            fail($sformatf("lane %0d took %h in the cycle after a word it discarded", lane, word));
        discard_take[lane] = discarding;
        last_take[lane]    = cycle;

        // Run-ahead limit: a word of event e needs the trailer of e-2, so every
        // lane has ended e-2. Because hitN_ready comes from a register, the
        // first word of e may still be taken into the skid stage; a second may
        // not. Events that the restart alignment discards are left out.
        if (lane_event_valid[lane] && !restart_pending && !align_pending) begin
            for (int other = 0; other < LANES; other++) begin
                logic [6:0] lead;
                lead = lane_event[lane] - lane_event[other];
                if (lane_event_valid[other] && lead < 7'd64 && int'(lead) > max_lead && lane_event_words[lane] >= RUNAHEAD_SLACK)
                    max_lead = int'(lead);
                if (lane_event_valid[other] && lead > 7'd1 && lead < 7'd64 && lane_event_words[lane] >= RUNAHEAD_SLACK)
                    fail($sformatf("lane %0d took a word of event %0d while lane %0d is in event %0d",
                                   lane, lane_event[lane], other, lane_event[other]));
            end
        end

        if (kind == KIND_MARKER && $test$plusargs("trace_markers"))
            $display("lane %0d marker %0d at cycle %0d, %0d stalled cycles", lane, word[6:0], cycle, lane_stalls[lane]);
        // Restart alignment: after its first marker a lane takes nothing until
        // every lane has seen one, and a lane at the target takes nothing until
        // all four are there; the skid stage may still take one word.
        if (lane_event_words[lane] >= RUNAHEAD_SLACK
            && ((restart_pending && restart_seen[lane])
                || (align_pending && lane_event_valid[lane] && lane_event[lane] == restart_target)))
            fail($sformatf("lane %0d took %h while the lanes were still aligning", lane, word));

        lane_event_words[lane]++;
        if (kind == KIND_MARKER) begin
            lane_event[lane]       = word[6:0] + 7'd1;
            lane_event_valid[lane] = 1'b1;
            lane_event_words[lane] = 0;
            if (restart_pending && !restart_seen[lane]) begin
                restart_seen[lane] = 1'b1;
                restart_next[lane] = word[6:0] + 7'd1;
                if (restart_seen[0] && restart_seen[1] && restart_seen[2] && restart_seen[3])
                    complete_restart();
            end
            if (align_pending && lane_event[0] == restart_target && lane_event[1] == restart_target
                && lane_event[2] == restart_target && lane_event[3] == restart_target)
                align_pending = 1'b0;
        end

        // Bound cost of each word: one cycle, and two more for a change or a
        // marker. The first hit of an event is no change.
        if (stats_on) begin
            int cost;
            cost = 1;
            if (kind == KIND_HIT) begin
                key = {word[23:22], word[21:13]};
                if (stat_key_valid[lane] && key != stat_key[lane])
                    cost = 3;
                stat_key[lane]       = key;
                stat_key_valid[lane] = 1'b1;
            end else if (kind == KIND_MARKER) begin
                cost = 3;
                stat_key_valid[lane] = 1'b0;
            end else begin
                fail($sformatf("lane %0d: the throughput figure takes hits and markers only, not %h", lane, word));
            end
            if (stat_words[lane] == 0)
                stat_first[lane] = cycle;
            stat_last[lane] = cycle;
            stat_recent_cost[lane][stat_words[lane] % HELD_WORDS]  = cost;
            stat_recent_cycle[lane][stat_words[lane] % HELD_WORDS] = cycle;
            stat_words[lane]++;
            stat_cost[lane] += cost;
            if (cost == 3)
                stat_changes[lane]++;
        end
    endfunction

    // DISCARDING LANES
    // While a lane discards after a restart, its ready falls only in the
    // cycle after it has taken a word, and a word on offer is taken within
    // SEEK_TAKE_LIMIT cycles of its first offer, whatever the sender's
    // cadence. Values are those seen at the clk edge, before the lane's own
    // take at that edge is counted.
    localparam int SEEK_TAKE_LIMIT = 16;

    bit     seek_watch = 1'b0;
    bit     seek_ready [LANES] = '{default: 1'b0};          // at the edge before
    bit     seek_taken [LANES] = '{default: 1'b0};
    bit     seek_discarding [LANES] = '{default: 1'b0};
    longint seek_offered [LANES] = '{default: -1};          // edge of the first offer of the word on offer
    int     seek_worst = 0;                                  // most edges from a first offer to its take
    int     seek_falls = 0;
    int     seek_bad_falls [LANES] = '{default: 0};          // falls after no take, since the trial began
    int     seek_stalls_from = 0;

    // Lane 0 at the first edge with hit0_ready high after a restart
    bit     first_ready_armed = 1'b0;
    longint first_ready_cycle = 0;
    bit     first_ready_valid = 1'b0;

    function automatic void watch_seek_before();
        bit active;
        active = seek_watch && rst_n && edges_since_release >= 3 && !bist_hold;
        for (int lane = 0; lane < LANES; lane++) begin
            if (active && seek_discarding[lane] && seek_ready[lane] && !hit_ready[lane]) begin
                seek_falls++;
                if (!seek_taken[lane]) begin
                    seek_bad_falls[lane]++;
                    if (seek_bad_falls[lane] == 1)
                        fail($sformatf("hit%0d_ready fell while the lane was discarding, in a cycle after no word was taken",
                                       lane));
                end
            end
            if (active && lane_discarding(lane)) begin
                if (hit_valid[lane] && seek_offered[lane] < 0)
                    seek_offered[lane] = cycle;
                if (hit_valid[lane] && hit_ready[lane]) begin
                    if (int'(cycle - seek_offered[lane]) > seek_worst)
                        seek_worst = int'(cycle - seek_offered[lane]);
                    seek_offered[lane] = -1;
                end else if (seek_offered[lane] >= 0 && cycle - seek_offered[lane] == SEEK_TAKE_LIMIT) begin
                    fail($sformatf("lane %0d discarding: the word offered at edge %0d was not taken within %0d edges (valid in 1 of %0d cycles)",
                                   lane, seek_offered[lane], SEEK_TAKE_LIMIT, lane_cadence[lane]));
                end
            end else begin
                seek_offered[lane] = -1;
            end
        end
        if (first_ready_armed && rst_n && hit_ready[0]) begin
            first_ready_armed = 1'b0;
            first_ready_cycle = cycle;
            first_ready_valid = hit_valid[0];
        end
    endfunction

    function automatic void watch_seek_after();
        for (int lane = 0; lane < LANES; lane++) begin
            seek_ready[lane]      = hit_ready[lane];
            seek_taken[lane]      = hit_valid[lane] && hit_ready[lane];
            seek_discarding[lane] = lane_discarding(lane);
        end
    endfunction

    // CLOCK EDGE
    always @(posedge clk) begin
        cycle = cycle + 1;
        watch_seek_before();

        // Lane handshakes and drivers
        for (int lane = 0; lane < LANES; lane++) begin
            if (hit_valid[lane] && hit_ready[lane]) begin
                accept_word(lane, hit_data[lane]);
                lane_next[lane]++;
                lane_offering[lane] = 1'b0;
                lane_wait[lane]     = -1;
            end else if (hit_valid[lane] && lane_offering[lane] && !lane_rush && withdraw_percent > 0
                         && random_below(100) < withdraw_percent) begin
                lane_offering[lane] = 1'b0;
                lane_wait[lane]     = 1 + random_below(3);
                withdrawn++;
            end
            if (!lane_offering[lane] && !lane_pause[lane] && lane_next[lane] < lane_length[lane]) begin
                if (lane_wait[lane] < 0)
                    lane_wait[lane] = lane_rush ? 0 : int'(lane_words[lane][lane_next[lane]][39:32]) + source_gap;
                if (lane_wait[lane] == 0)
                    lane_offering[lane] = 1'b1;
                else
                    lane_wait[lane]--;
            end
            next_valid[lane] = lane_offering[lane] && cadence_open(lane);
            if (next_valid[lane])
                cadence_last[lane] = cycle;
            next_data[lane]  = next_valid[lane] ? lane_words[lane][lane_next[lane]][31:0] : random_next();
        end

        for (int lane = 0; lane < LANES; lane++)
            if (hit_valid[lane] && !hit_ready[lane]) begin
                lane_stalls[lane]++;
                stat_last_stall[lane] = cycle;
            end
        watch_seek_after();

        // Output handshake
        if (cluster_valid && cluster_ready && checks_on && reset_acted) begin
            if (lone_candidate && !cluster_data[63] && !output_since_input
                && !ready_low_since_input && !min_pixels_raised && !restart_pending) begin
                int latency;
                latency = int'(cycle - 1 - last_input_cycle);
                lone_checked++;
                if (latency > lone_worst)
                    lone_worst = latency;
                if (latency > LONE_LATENCY)
                    fail($sformatf("record %0d cycles after the last accepted lane word: %s",
                                   latency, describe(cluster_data)));
            end
            output_since_input = 1'b1;
            if (trace_output)
                $display("output at cycle %0d: %s", cycle, describe(cluster_data));
            receive(cluster_data);
        end

        // Output back-pressure
        if (ready_stall > 0) begin
            ready_stall--;
            next_ready = ready_grants > 0;
            if (ready_grants > 0)
                ready_grants--;
        end else if (ready_percent >= 100) begin
            next_ready = 1'b1;
        end else begin
            if (random_below(3000) == 0)
                ready_stall = 300 + random_below(300);
            next_ready = random_below(100) < ready_percent;
        end
        if (!cluster_ready)
            ready_low_since_input = 1'b1;
    end

    // Inputs change 1 ns after the clk edge, so that an output that follows
    // an input without a register in between shows up between the edges.
    always @(posedge clk) begin
        clk_edge_time = $realtime;
        #(INPUT_DELAY_NS);
        for (int lane = 0; lane < LANES; lane++) begin
            hit_valid[lane] = next_valid[lane];
            hit_data[lane]  = next_data[lane];
        end
        cluster_ready = next_ready;
    end

    always @(hit_ready[0] or hit_ready[1] or hit_ready[2] or hit_ready[3] or cluster_valid or cluster_data) begin
        if (checks_on && cycle > 0 && rst_n && $realtime != clk_edge_time && !bist_hold)
            fail("hitN_ready or the cluster output changed between clk edges");
    end

    // TDO changes on the falling edge of tck only.
    always @(tap_tdo) begin
        if (checks_on && trst_n && tck === 1'b1)
            fail("tap_tdo changed while tck was high");
    end

    // RESET RULES
    // hitN_ready and cluster_valid stay low while rst_n is low and until the
    // synchronizer has released, which is at the second edge after rst_n rises.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            edges_since_release <= 0;
        else if (edges_since_release < 1000)
            edges_since_release <= edges_since_release + 1;
    end

    // A netlist's registers that start in reset see no falling rst_n at time
    // zero and clear only at the first clk edge, so outputs are judged from
    // the edge after that.
    always @(posedge clk) begin
        if (rst_n === 1'b0)
            reset_acted <= 1'b1;
    end

    quiet_until_released: assert property (@(posedge clk) disable iff (!checks_on || !reset_acted)
        edges_since_release < 3 |-> !(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid))
        else fail($sformatf("ready or cluster_valid high %0d edges after rst_n release", edges_since_release));

    // The output holds a record until it is taken; only a data-path reset withdraws it.
    output_held: assert property (@(posedge clk) disable iff (!checks_on || !rst_n || bist_hold || edges_since_release < 4)
        cluster_valid && !cluster_ready |=> cluster_valid && $stable(cluster_data))
        else fail("cluster output withdrew or changed a record before it was taken");

    always @(hit_ready[0] or hit_ready[1] or hit_ready[2] or hit_ready[3] or cluster_valid) begin
        if (checks_on && reset_acted && rst_n === 1'b0 && (hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid))
            fail("ready or cluster_valid rose while rst_n is low");
    end

    always @(negedge rst_n) begin
        #(0.1);
        if (checks_on && reset_acted && !rst_n && (hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid))
            fail("ready or cluster_valid still high after rst_n fell");
    end

    // Known outputs once out of reset (only a four-state simulator can see X)
    always @(posedge clk) begin
        if (rst_n && edges_since_release > 3
            && ($isunknown(cluster_valid) || $isunknown(hit_ready[0]) || $isunknown(hit_ready[1])
                || $isunknown(hit_ready[2]) || $isunknown(hit_ready[3])))
            fail("ready or cluster_valid unknown after reset");
        if (rst_n && edges_since_release > 3 && cluster_valid === 1'b1 && $isunknown(cluster_data))
            fail("cluster_data unknown while valid");
    end

    // TAP DRIVER
    // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge.
    task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
        @(negedge tck);
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tck);
        tdo = tap_tdo;
    endtask

    task automatic tap_idle(int count);
        bit tdo;
        for (int i = 0; i < count; i++)
            tap_clock(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_reset_by_tms();
        bit tdo;
        for (int i = 0; i < 5; i++)
            tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    // From Run-Test/Idle to Run-Test/Idle.
    task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        bit tdo;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 3, instruction[i], tdo);
            captured[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_instruction(input logic [3:0] instruction);
        logic [3:0] captured;
        tap_shift_ir(instruction, captured);
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    endtask

    realtime last_capture_time;              // rising tck edge that left Capture-DR

    task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        bit tdo;
        data_out = '0;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        last_capture_time = $realtime;
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    // An IR scan and a DR scan that each stop in Pause and come back through
    // Exit2; the instruction and the IDCODE must arrive whole.
    task automatic tap_paused_scans();
        logic [3:0]  captured;
        logic [31:0] value;
        bit          tdo;

        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 1 || i == 3, IR_BYPASS[i], tdo);
            captured[i] = tdo;
            if (i == 1) begin
                tap_clock(1'b0, 1'b0, tdo);
                tap_clock(1'b0, 1'b0, tdo);
                tap_clock(1'b1, 1'b0, tdo);
                tap_clock(1'b0, 1'b0, tdo);
            end
        end
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b through Pause-IR, expected %b", captured, IR_CAPTURE));

        tap_instruction(IR_IDCODE);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 32; i++) begin
            tap_clock(i == 12 || i == 31, 1'b0, tdo);
            value[i] = tdo;
            if (i == 12) begin
                tap_clock(1'b0, 1'b0, tdo);
                tap_clock(1'b0, 1'b0, tdo);
                tap_clock(1'b0, 1'b0, tdo);
                tap_clock(1'b1, 1'b0, tdo);
                tap_clock(1'b0, 1'b0, tdo);
            end
        end
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        if (value !== IDCODE_VALUE)
            fail($sformatf("IDCODE %h through Pause-DR, expected %h", value, IDCODE_VALUE));

        // Scans that leave Capture at once: the DR scan changes nothing, and the
        // IR takes its capture value 0101, which selects BYPASS.
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        read_idcode("after an empty DR scan");
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_shift_dr(8, 64'h5A, value);
        if (value[7:0] !== 8'hB4)
            fail($sformatf("an empty IR scan did not select BYPASS: shifted out %h", value[7:0]));
    endtask

    task automatic read_idcode(input string when);
        logic [63:0] value;
        tap_shift_dr(32, 64'h0, value);
        if (value[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    endtask

    task automatic read_status(output logic [STATUS_BITS-1:0] status);
        logic [63:0] value;
        tap_shift_dr(STATUS_BITS, 64'h0, value);
        status = value[STATUS_BITS-1:0];
        if ($isunknown(status))
            fail($sformatf("MBIST_STATUS unknown: %b", status));
    endtask

    // Shifts MBIST_RUN into the instruction register and stops in Update-IR,
    // at the rising edge that enters it; the falling edge that follows updates.
    task automatic shift_to_update_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        bit         tdo;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 3, instruction[i], tdo);
            captured[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    endtask

    // The request is made at the falling tck edge in Update-IR, where the
    // instruction becomes current. Every hitN_ready and cluster_valid must be
    // low after the fourth clk edge that follows it.
    localparam int BIST_DROP_CYCLES = 4;
    localparam int BIST_DROP_WATCH  = 12;

    realtime request_time;
    realtime request_clk_time;               // the last clk edge before the request
    longint  request_cycle;
    int      bist_drop_cycles;               // clk edges from the request until all are low

    task automatic watch_bist_drop();
        int       last_high;
        bit [4:0] seen;
        @(negedge tck);
        request_time     = $realtime;
        request_cycle    = cycle;
        request_clk_time = clk_edge_time;
        last_high = -1;
        seen      = '0;
        if (hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid)
            last_high = 0;
        for (int edges = 1; edges <= BIST_DROP_WATCH; edges++) begin
            @(posedge clk);
            #(0.1);
            if (hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid) begin
                last_high = edges;
                seen      = {cluster_valid, hit_ready[3], hit_ready[2], hit_ready[1], hit_ready[0]};
            end
        end
        bist_drop_cycles = last_high + 1;
        if (last_high < BIST_DROP_WATCH)
            $display("MBIST_RUN: every hitN_ready and cluster_valid low from clk edge %0d after the falling tck edge in Update-IR",
                     bist_drop_cycles);
        if (last_high >= BIST_DROP_CYCLES)
            fail($sformatf("ready %b or cluster_valid %b at clk edge %0d after the falling tck edge in Update-IR of MBIST_RUN, expected every one low from edge %0d",
                           seen[3:0], seen[4], last_high, BIST_DROP_CYCLES));
    endtask

    // The lanes must stay held, with cluster_valid low, until the run can have
    // ended. Counted in clk edges from the request. The restart is expected
    // only once the lanes have been low from edge 12 to 20, so that a design
    // that never holds them is not also taken to restart.
    localparam int BIST_HOLD_SEEN = 20;

    int     bist_held_cycles;
    longint hold_end_cycle;                  // first clk edge after which a lane is ready again

    task automatic watch_bist_hold();
        int held_cycles;
        bist_hold = 1'b1;
        @(negedge tck);
        repeat (12) @(posedge clk);
        #(0.1);
        held_cycles = 12;
        while (!(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3]) && held_cycles < BIST_HOLD_SEEN) begin
            @(posedge clk);
            #(0.1);
            held_cycles++;
        end
        if (hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3]) begin
            fail($sformatf("a lane was ready %0d cycles after MBIST_RUN, before the run could end", held_cycles));
        end else begin
            begin_restart();
            while (!(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3]) && held_cycles < 20000) begin
                if (cluster_valid)
                    fail("cluster_valid high while MBIST_RUN holds the data path");
                @(posedge clk);
                #(0.1);
                held_cycles++;
            end
            if (held_cycles < BIST_CYCLES)
                fail($sformatf("a lane was ready %0d cycles after MBIST_RUN, before the run could end", held_cycles));
            if (held_cycles >= 20000)
                fail("the lanes stayed held 20000 cycles after MBIST_RUN");
            $display("lanes ready again from clk edge %0d after the falling tck edge in Update-IR of MBIST_RUN", held_cycles);
        end
        hold_end_cycle   = cycle;
        bist_held_cycles = held_cycles;
        bist_hold        = 1'b0;
    endtask

    task automatic mbist_start();
        bit tdo;
        shift_to_update_ir(IR_MBIST_RUN);
        fork
            watch_bist_hold();
            watch_bist_drop();
        join_none
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    // As above, but returns at the falling tck edge in Update-IR, with tap_tms
    // still high; the caller sets it before the next rising edge.
    task automatic mbist_request_edge();
        shift_to_update_ir(IR_MBIST_RUN);
        fork
            watch_bist_hold();
            watch_bist_drop();
        join_none
        @(negedge tck);
    endtask

    task automatic mbist_wait(output logic [STATUS_BITS-1:0] status, input int limit_us);
        realtime start;
        bit      seen_running;
        start        = $realtime;
        seen_running = 1'b0;
        tap_instruction(IR_MBIST_STATUS);
        forever begin
            read_status(status);
            if (status[1])
                seen_running = 1'b1;
            if (status[0] && status[1])
                fail($sformatf("MBIST_STATUS shows done and running: %b", status));
            if (status[0])
                break;
            if (!status[1] && !seen_running)
                fail($sformatf("MBIST_STATUS %b shows neither running nor done after MBIST_RUN", status));
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("BIST not done after %0d us, status %b", limit_us, status));
                break;
            end
            tap_idle(40);
        end
        $display("BIST done after %0.1f us, status %h", ($realtime - start) / 1000.0, status);
    endtask

    // RESETS
    // A random phase keeps edges of the asynchronous resets off the clk edges.
    task automatic clk_phase_offset();
        #(0.3 + (clk_period_ns - 0.6) * real'(random_below(1000)) / 1000.0);
    endtask

    function automatic real rst_minimum_ns();
        real length;
        length = 4.0 * clk_period_ns;
        if (tck_running && 3.0 * tck_period_ns > length)
            length = 3.0 * tck_period_ns;
        return length;
    endfunction

    // rst_n alone, at its minimum length, from the current time.
    task automatic pulse_rst_n();
        rst_n = 1'b0;
        begin_restart();
        #(rst_minimum_ns());
        rst_n = 1'b1;
    endtask

    task automatic pulse_trst_n();
        trst_n = 1'b0;
        #(tck_period_ns);
        trst_n = 1'b1;
    endtask

    task automatic pulse_both();
        fork
            pulse_rst_n();
            pulse_trst_n();
        join
    endtask

    // Waits until lane logic takes words again after a reset or a BIST run.
    task automatic wait_ready(int limit_cycles);
        int waited;
        waited = 0;
        while (!(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3]) && waited < limit_cycles) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit_cycles)
            fail($sformatf("no lane ready %0d cycles after reset", limit_cycles));
    endtask

    // CASE PROGRESS
    function automatic bit lanes_empty();
        for (int lane = 0; lane < LANES; lane++)
            if (lane_next[lane] < lane_length[lane])
                return 1'b0;
        return 1'b1;
    endfunction

    // Gives up after the limit, or after 5000 cycles without a transfer on any port.
    task automatic wait_case(int limit_cycles);
        longint start;
        longint last_activity;
        start = cycle;
        while (!(lanes_empty() && checker_done()) && cycle - start < limit_cycles) begin
            @(posedge clk);
            last_activity = last_input_cycle > last_output_cycle ? last_input_cycle : last_output_cycle;
            if (cycle - last_activity > 5000 && cycle - start > 5000 && !bist_hold)
                break;
        end
        if (!(lanes_empty() && checker_done())) begin
            fail($sformatf("case not finished after %0d cycles: lanes at %0d/%0d %0d/%0d %0d/%0d %0d/%0d, ready %b%b%b%b",
                           cycle - start, lane_next[0], lane_length[0], lane_next[1], lane_length[1],
                           lane_next[2], lane_length[2], lane_next[3], lane_length[3],
                           hit_ready[3], hit_ready[2], hit_ready[1], hit_ready[0]));
            report_missing();
        end

        // Nothing may follow the last trailer.
        repeat (100) @(posedge clk);
    endtask

    task automatic wait_lane_word(int lane, int index, int limit_cycles);
        longint start;
        start = cycle;
        while (lane_next[lane] < index && cycle - start < limit_cycles)
            @(posedge clk);
    endtask

    // Clears the lanes and the checker between two cases of one run.
    task automatic clear_traffic();
        for (int lane = 0; lane < LANES; lane++) begin
            lane_length[lane]   = 0;
            lane_next[lane]     = 0;
            lane_wait[lane]     = -1;
            lane_offering[lane] = 1'b0;
            lane_pause[lane]    = 1'b0;
        end
    endtask

    // Starts a case from a clean reset of both domains.
    task automatic reset_for_case();
        clear_traffic();
        @(posedge clk);
        clk_phase_offset();
        rst_n  = 1'b0;
        trst_n = 1'b0;
        #(200.0);
        trst_n = 1'b1;
        clk_phase_offset();
        rst_n = 1'b1;
    endtask

    task automatic start_case(string name, bit with_reset);
        if (with_reset)
            reset_for_case();
        if (name == "drops")
            load_drop_case();
        else if (name == "min_pixels")
            load_min_pixels_case();
        else if (name == "closes")
            load_close_case(3, 4, 100);
        else if (name == "lone_closes")
            load_close_case(16, 1, 4);
        else if (name == "batches")
            load_batch_case();
        else
            load_case(name);
        begin_restart();
        groups_abandoned  = 0;
        min_pixels_raised = 1'b0;
    endtask

    // BENCH CASE FOR THE TRAILER'S DROP COUNT
    // Every lane fills its labels with isolated pixels of one column and then
    // repeats one further pixel until the four lanes together drop more than
    // 65535 hits; the next event must count from zero again.
    localparam int DROP_REPEATS = 16400;

    function automatic logic [39:0] hit_word(int stream, int column, int row, int charge);
        return {8'h00, 2'b00, 6'b0, 2'(stream), 9'(column), 9'(row), 4'(charge)};
    endfunction

    function automatic logic [39:0] marker_word(int number);
        return {8'h00, 2'b10, 23'b0, 7'(number)};
    endfunction

    function automatic logic [63:0] single_pixel_record(int event_number, int lane, int stream, int column,
                                                         int row, int charge);
        logic [63:0] word;
        word        = '0;
        word[62:56] = 7'(event_number);
        word[54:53] = 2'(lane);
        word[52:51] = 2'(stream);
        word[50:38] = 13'(row * 16);
        word[37:25] = 13'(column * 16);
        word[24:15] = 10'(charge);
        word[14:9]  = 6'd1;
        return word;
    endfunction

    function automatic void expect_word(int group, logic [63:0] word);
        logic [95:0] key;
        key = {group[31:0], word};
        if (expected_left.exists(key))
            expected_left[key] = expected_left[key] + 1;
        else
            expected_left[key] = 1;
    endfunction

    function automatic void clear_expected();
        group_event.delete();
        group_trailer.delete();
        group_left.delete();
        group_done.delete();
        expected_left.delete();
        group_base       = 0;
        groups_abandoned = 0;
        records_seen     = 0;
        trailers_seen    = 0;
        early_records    = 0;
        records_ahead    = 0;
    endfunction

    task automatic load_drop_case();
        int          count;
        int          drops;
        logic [63:0] trailer;

        clear_expected();

        for (int lane = 0; lane < loop_lanes; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(127);
            for (int row = 0; row < 256; row += 2)
                lane_words[lane][count++] = hit_word(0, 0, row, 1);
            for (int i = 0; i < DROP_REPEATS; i++)
                lane_words[lane][count++] = hit_word(0, 0, 300, 1);
            lane_words[lane][count++] = marker_word(0);
            lane_words[lane][count++] = hit_word(1, 5, 5, 3);
            lane_words[lane][count++] = marker_word(1);
            lane_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
            for (int label = 0; label < clu_engine_pkg::OPEN_LABELS; label++)
                expect_word(0, single_pixel_record(0, lane, 0, 0, 2 * label, 1));
            expect_word(1, single_pixel_record(1, lane, 1, 5, 5, 3));
        end

        drops   = LANES * (DROP_REPEATS + 128 - clu_engine_pkg::OPEN_LABELS);
        trailer = {1'b1, 7'd0, 4'b0, 36'b0, 16'(drops > 65535 ? 65535 : drops)};
        group_event.push_back(7'd0);
        group_trailer.push_back(trailer);
        group_left.push_back(LANES * clu_engine_pkg::OPEN_LABELS);
        group_done.push_back(1'b0);
        group_event.push_back(7'd1);
        group_trailer.push_back({1'b1, 7'd1, 56'b0});
        group_left.push_back(LANES);
        group_done.push_back(1'b0);
        $display("case drops: %0d words a lane, %0d hits dropped in event 0", count, drops);
    endtask

    // Share of the bound over the engine's decode window, rebuilt from the
    // port. The window ends when the decode stage has finished the last word,
    // which the port can't see: a held lane takes its last word DECODE_TO_TAKE
    // cycles after the decode of the word HELD_WORDS ahead, so the decode still
    // has the bound cost of the last HELD_WORDS words to go.
    function automatic longint lane_window(int lane);
        int tail;
        tail = 0;
        for (int i = 0; i < HELD_WORDS; i++)
            tail += stat_recent_cost[lane][i];
        return stat_last[lane] - DECODE_TO_TAKE + tail - (stat_first[lane] + TAKE_TO_DECODE) + 1;
    endfunction

    function automatic real lane_figure(int lane);
        if (stat_words[lane] < HELD_WORDS)
            return 0.0;
        return 100.0 * real'(stat_cost[lane]) / real'(lane_window(lane));
    endfunction

    // The rebuilt window holds only when the engine held the lane near its
    // last word, so some stall must fall among its last HELD_WORDS takes.
    function automatic void check_held(int lane);
        if (stat_words[lane] < HELD_WORDS
            || stat_last_stall[lane] <= stat_recent_cycle[lane][stat_words[lane] % HELD_WORDS])
            fail($sformatf("lane %0d was not held at its last words, so its throughput figure can't be judged", lane));
    endfunction

    function automatic void clear_stats();
        for (int lane = 0; lane < LANES; lane++) begin
            stat_words[lane]      = 0;
            stat_changes[lane]    = 0;
            stat_cost[lane]       = 0;
            stat_key_valid[lane]  = 1'b0;
            stat_last_stall[lane] = 0;
        end
    endfunction

    // RUNS
    task automatic run_workload();
        real    worst;
        real    figure;
        longint started;

        start_case("workload", 1'b1);
        clear_stats();
        wait (!restart_pending && !align_pending);
        stats_on = 1'b1;
        started  = cycle;
        wait_case(400000);
        stats_on = 1'b0;

        worst = 1000.0;
        for (int lane = 0; lane < LANES; lane++) begin
            check_held(lane);
            figure = lane_figure(lane);
            $display("lane %0d: %0d words, %0d changes or markers, bound %0d cycles, taken in cycles %0d to %0d, decode window %0d cycles, %0.2f%%",
                     lane, stat_words[lane], stat_changes[lane], stat_cost[lane], stat_first[lane], stat_last[lane],
                     lane_window(lane), figure);
            if (figure < worst)
                worst = figure;
        end
        $display("workload: %0d records left while another lane was in the event before", records_ahead);
        $display("FIGURE throughput_pct %0.2f", worst);
        $display("FIGURE cycles %0d", last_output_cycle - stat_first[0]);
    endtask

    task automatic run_random();
        string name;
        name = "random";
        ready_percent    = 70;
        withdraw_percent = 20;
        if (seed == 2) begin
            // Random start state: both resets fall together just after time
            // zero and last their minimum length, with words on offer.
            load_case(name);
            begin_restart();
            #(0.5);
            fork
                pulse_both();
                begin
                    #(0.05);
                    checks_on = 1'b1;
                end
            join
            repeat (4) @(posedge clk);
            sram_fault_pkg::access_check = 1'b1;
        end else begin
            start_case(name, 1'b1);

            // One long stall of the output, with every lane offering, fills the
            // queue and then holds the lanes; the queue then empties in one burst.
            wait_lane_word(0, lane_length[0] / 4, 100000);
            ready_stall = 1000000;
            lane_rush   = 1'b1;
            begin
                int     held;
                int     burst;
                longint start;
                held  = 0;
                start = cycle;
                while (held < 300 && cycle - start < 60000) begin
                    @(posedge clk);
                    if ((hit_valid[0] || hit_valid[1] || hit_valid[2] || hit_valid[3])
                        && !(hit_valid[0] && hit_ready[0]) && !(hit_valid[1] && hit_ready[1])
                        && !(hit_valid[2] && hit_ready[2]) && !(hit_valid[3] && hit_ready[3]))
                        held++;
                    else
                        held = 0;
                end
                if (held < 300)
                    fail("the lanes were never held while the output was stalled");
                burst       = records_seen + trailers_seen;
                ready_stall = 0;
                lane_rush   = 1'b0;
                repeat (1000) @(posedge clk);
                burst = records_seen + trailers_seen - burst;
                $display("output stalled %0d cycles until the lanes were held, then %0d words in 1000 cycles",
                         cycle - start - 1000, burst);
                if (burst < 256)
                    fail($sformatf("only %0d words left the output queue after the stall", burst));
            end
        end
        wait_case(600000);
        $display("random: %0d offers withdrawn before they were taken", withdrawn);
    endtask

    task automatic run_plain(string name);
        start_case(name, 1'b1);
        wait_case(400000);
        $display("%s: %0d records, %0d trailers, lone-cluster latency worst %0d cycles over %0d records",
                 name, records_seen, trailers_seen, lone_worst, lone_checked);
    endtask

    // BENCH CASE FOR MIN_PIXELS ABOVE 15
    // Every lane sends, in each of twelve events, vertical lines of 23, 24,
    // 39, 40, 62 and 63 pixels of charge 1, one line a column. Lanes 0 to 3
    // set MIN_PIXELS to 40, 56, 63 and 33 in events 0, 2, 4 and 6, and lane 1
    // to 24 in event 8, each for the records of the event after next on. No
    // write falls in the event after another, so every value with bit 5 set
    // also holds for the third event after its write, which it reaches from
    // each lane through the value staged three events ahead.
    function automatic logic [39:0] config_word(int target, int address, int data);
        return {8'h00, 2'b01, 1'(target), 5'b0, 8'(address), 16'(data)};
    endfunction

    function automatic logic [63:0] line_record(int event_number, int lane, int column, int first_row, int pixels);
        logic [63:0] word;
        word        = '0;
        word[62:56] = 7'(event_number);
        word[54:53] = 2'(lane);
        word[50:38] = 13'(16 * first_row + 8 * (pixels - 1));
        word[37:25] = 13'(16 * column);
        word[24:15] = 10'(pixels);
        word[14:9]  = 6'(pixels);
        return word;
    endfunction

    localparam int MIN_PIXELS_EVENTS = 12;

    // Loop bounds of the bench-built cases are variables, so that the
    // simulator compiles each loop once instead of unrolling it.
    int          loop_lanes  = LANES;
    int          loop_events = MIN_PIXELS_EVENTS;
    int          loop_lines  = 6;

    task automatic load_min_pixels_case();
        int lines [6];
        int minimum [MIN_PIXELS_EVENTS];
        int count;

        lines   = '{23, 24, 39, 40, 62, 63};
        minimum = '{1, 1, 40, 40, 56, 56, 63, 63, 33, 33, 24, 24};
        clear_expected();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(127);
            for (int number = 0; number < loop_events; number++) begin
                if (number == 2 * lane && number < 8)
                    lane_words[lane][count++] = config_word(1, 0, minimum[number + 2]);
                if (lane == 1 && number == 8)
                    lane_words[lane][count++] = config_word(1, 0, minimum[number + 2]);
                for (int line = 0; line < loop_lines; line++) begin
                    for (int row = 0; row < lines[line]; row++)
                        lane_words[lane][count++] = hit_word(0, 10 * (line + 1), row, 1);
                    if (lines[line] >= minimum[number])
                        expect_word(number, line_record(number, lane, 10 * (line + 1), 0, lines[line]));
                end
                lane_words[lane][count++] = marker_word(number);
            end
            lane_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
        for (int number = 0; number < loop_events; number++) begin
            int records;
            records = 0;
            for (int line = 0; line < loop_lines; line++)
                if (lines[line] >= minimum[number])
                    records += LANES;
            group_event.push_back(7'(number));
            group_trailer.push_back({1'b1, 7'(number), 56'b0});
            group_left.push_back(records);
            group_done.push_back(1'b0);
        end
        $display("case min_pixels: %0d words a lane", count);
    endtask

    // The model's configuration case, then the bench's own cases with
    // MIN_PIXELS values that use its upper bits and with two writes of
    // CHARGE_MIN in one event.
    task automatic run_config();
        run_plain("config");
        run_plain("min_pixels");
        run_charge_min_writes();
    endtask

    // BENCH CASES FOR THE CONFIGURATION REGISTERS
    // A probe event of lane k sends in stream k a lone pixel of charge 0 as
    // its first hit, then a pixel of charge 0 between pixels of charge 3 and
    // 5 in the rows above and below it, and a lone pixel of charge 1, each
    // part two or more columns from the last, and then a lone pixel of charge
    // 2 in each of the other three streams. Under CHARGE_MIN 1 both pixels
    // of charge 0 are discarded, so the pair stays apart as two records and
    // the pixel of charge 1 is kept. Under 0 the lone pixel gives a record of
    // charge 0 and the column joins into one record of three pixels.
    // STREAM_ENABLE and MIN_PIXELS then keep or remove each record.
    localparam int STREAM_ENABLE_RESET   = 4'hF;
    localparam int CHARGE_MIN_RESET      = 1;
    localparam int MIN_PIXELS_RESET      = 1;
    localparam int STREAM_ENABLE_ADDRESS = 8'h00;
    localparam int CHARGE_MIN_ADDRESS    = 8'h01;
    localparam int MIN_PIXELS_ADDRESS    = 8'h00;
    localparam int PROBE_PARTS           = 4;
    localparam int PROBE_EVENTS          = 8;

    int probe_words [LANES];
    int probe_records [PROBE_EVENTS];        // records expected in each event of a probe case
    int loop_parts = PROBE_PARTS;

    function automatic void probe_put(int lane, logic [39:0] word);
        lane_words[lane][probe_words[lane]] = word;
        probe_words[lane]++;
    endfunction

    function automatic void probe_write(int lane, int value);
        if (value >= 0)
            probe_put(lane, config_word(0, CHARGE_MIN_ADDRESS, value));
    endfunction

    // Part 0 is the lone pixel of charge 0, 1 the column, 2 the pixel of
    // charge 1 and 3 the pixels of the other streams.
    function automatic void probe_part(int lane, int part);
        if (part == 0) begin
            probe_put(lane, hit_word(lane, 5, 5, 0));
        end else if (part == 1) begin
            probe_put(lane, hit_word(lane, 20, 10, 3));
            probe_put(lane, hit_word(lane, 20, 11, 0));
            probe_put(lane, hit_word(lane, 20, 12, 5));
        end else if (part == 2) begin
            probe_put(lane, hit_word(lane, 40, 30, 1));
        end else begin
            for (int stream = 0; stream < loop_lanes; stream++)
                if (stream != lane)
                    probe_put(lane, hit_word(stream, 60, 40 + stream, 2));
        end
    endfunction

    function automatic int probe_centroid(int weighted_sum, int charge);
        if (charge == 0)
            return 0;
        return (32 * weighted_sum + charge) / (2 * charge);
    endfunction

    function automatic logic [63:0] probe_record(int event_number, int lane, int stream, int charge, int count,
                                                  int row_sum, int column_sum);
        logic [63:0] word;
        word        = '0;
        word[62:56] = 7'(event_number);
        word[54:53] = 2'(lane);
        word[52:51] = 2'(stream);
        word[50:38] = 13'(probe_centroid(row_sum, charge));
        word[37:25] = 13'(probe_centroid(column_sum, charge));
        word[24:15] = 10'(charge);
        word[14:9]  = 6'(count);
        return word;
    endfunction

    // Expects WORD in the group of its event unless MIN_PIXELS removes it
    function automatic void probe_keep(int event_number, logic [63:0] word, int min_pixels);
        if (int'(word[14:9]) >= min_pixels) begin
            expect_word(event_number, word);
            probe_records[event_number]++;
        end
    endfunction

    // The records of one lane's probe event under the given register values
    function automatic void probe_expect(int event_number, int lane, int charge_min, int enable, int min_pixels);
        if ((enable >> lane) & 1) begin
            if (charge_min == 0) begin
                probe_keep(event_number, probe_record(event_number, lane, lane, 0, 1, 0, 0), min_pixels);
                probe_keep(event_number, probe_record(event_number, lane, lane, 8, 3, 3 * 10 + 5 * 12, 8 * 20),
                           min_pixels);
            end else begin
                probe_keep(event_number, probe_record(event_number, lane, lane, 3, 1, 3 * 10, 3 * 20), min_pixels);
                probe_keep(event_number, probe_record(event_number, lane, lane, 5, 1, 5 * 12, 5 * 20), min_pixels);
            end
            if (charge_min <= 1)
                probe_keep(event_number, probe_record(event_number, lane, lane, 1, 1, 30, 40), min_pixels);
        end
        for (int stream = 0; stream < loop_lanes; stream++)
            if (stream != lane && ((enable >> stream) & 1) && charge_min <= 2)
                probe_keep(event_number, probe_record(event_number, lane, stream, 2, 1, 2 * (40 + stream), 2 * 60),
                           min_pixels);
    endfunction

    function automatic void probe_clear();
        clear_expected();
        for (int number = 0; number < PROBE_EVENTS; number++)
            probe_records[number] = 0;
        for (int lane = 0; lane < loop_lanes; lane++)
            probe_words[lane] = 0;
    endfunction

    // Groups for events 0 to COUNT - 1, each with the records expected so far
    function automatic void probe_groups(int count);
        for (int number = 0; number < count; number++) begin
            group_event.push_back(7'(number));
            group_trailer.push_back({1'b1, 7'(number), 56'b0});
            group_left.push_back(probe_records[number]);
            group_done.push_back(1'b0);
        end
    endfunction

    function automatic void probe_lengths();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            lane_length[lane] = probe_words[lane];
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
    endfunction

    // As start_case does after loading
    task automatic begin_probe_case();
        begin_restart();
        groups_abandoned  = 0;
        min_pixels_raised = 1'b0;
    endtask

    // Two writes in one event, each pair once from either value: 0 then 1
    // in event 0 and 1 then 0 in event 3, with a probe part ahead of, between
    // and behind the writes. Event 2 writes 0 alone. The values in force
    // follow the rule that a write is staged and the last one of an event
    // applies from the next event on. trst_n falls in event 4, while both
    // registers hold 0, and must leave them as they are.
    localparam int WRITE_EVENTS = 6;
    localparam int TRST_EVENT   = 4;
    int write_first [WRITE_EVENTS]  = '{0, -1, -1, 1, -1, -1};
    int write_second [WRITE_EVENTS] = '{1, -1, -1, 0, -1, -1};
    int write_last [WRITE_EVENTS]   = '{-1, -1, 0, -1, -1, -1};
    int write_in_force [WRITE_EVENTS];
    int write_start [WRITE_EVENTS];          // lane 0's first word of each event
    int loop_write_events = WRITE_EVENTS;

    task automatic load_charge_min_writes();
        int active;
        int staged;

        probe_clear();
        active = CHARGE_MIN_RESET;
        staged = CHARGE_MIN_RESET;
        for (int number = 0; number < loop_write_events; number++) begin
            write_in_force[number] = active;
            if (write_first[number] >= 0)
                staged = write_first[number];
            if (write_second[number] >= 0)
                staged = write_second[number];
            if (write_last[number] >= 0)
                staged = write_last[number];
            active = staged;
        end

        for (int lane = 0; lane < loop_lanes; lane++) begin
            probe_put(lane, marker_word(127));
            for (int number = 0; number < loop_write_events; number++) begin
                if (lane == 0)
                    write_start[number] = probe_words[lane];
                probe_part(lane, 0);
                probe_write(lane, write_first[number]);
                probe_part(lane, 1);
                probe_write(lane, write_second[number]);
                probe_part(lane, 2);
                probe_write(lane, write_last[number]);
                probe_part(lane, 3);
                probe_put(lane, marker_word(number));
                probe_expect(number, lane, write_in_force[number], STREAM_ENABLE_RESET, MIN_PIXELS_RESET);
            end
        end
        probe_lengths();
        probe_groups(loop_write_events);
        $display("case charge_min_writes: %0d words a lane, CHARGE_MIN %0d %0d %0d %0d %0d %0d in events 0 to 5",
                 probe_words[0], write_in_force[0], write_in_force[1], write_in_force[2],
                 write_in_force[3], write_in_force[4], write_in_force[5]);
    endtask

    task automatic run_charge_min_writes();
        reset_for_case();
        load_charge_min_writes();
        begin_probe_case();
        wait_lane_word(0, write_start[TRST_EVENT] + 2, 20000);
        pulse_trst_n();
        $display("charge_min_writes: trst_n alone with lane 0 at word %0d, in event %0d", lane_next[0], TRST_EVENT);
        wait_case(20000);
        $display("charge_min_writes: %0d records, %0d trailers", records_seen, trailers_seen);
    endtask

    // Traffic ahead of a reset. Event 0 writes CHARGE_MIN 0 as its first
    // word, and MIN_PIXELS 2 for event 2. Event 1 is probed under CHARGE_MIN
    // 0 and writes STREAM_ENABLE to keep streams k and k+1 alone, and
    // MIN_PIXELS 2 again. Event 2 writes MIN_PIXELS 2 once more, so that
    // every staged copy holds it, and then sends columns that the reset
    // cuts: in stream k a pixel of charge 2 above one of charge 0, which
    // make a record of two pixels, in stream k+1 a lone pixel, which
    // MIN_PIXELS removes, and in stream k+2 two pixels, which STREAM_ENABLE
    // discards. Every register then holds another value than its reset
    // value, staged and in force.
    localparam int RESET_FILL_COLUMNS = 80;
    localparam int RESET_CUT_RECORDS  = 48;  // records of event 2 out before the cut
    localparam int RESET_STALL_CYCLES = 40;  // output stalled ahead of the cut
    int loop_fill_columns = RESET_FILL_COLUMNS;

    function automatic int kept_streams(int lane);
        return (1 << lane) | (1 << ((lane + 1) % LANES));
    endfunction

    task automatic load_settings_before_reset();
        int column;

        probe_clear();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            probe_put(lane, marker_word(127));
            probe_write(lane, 0);
            probe_put(lane, config_word(1, MIN_PIXELS_ADDRESS, 2));
            for (int part = 0; part < loop_parts; part++)
                probe_part(lane, part);
            probe_put(lane, marker_word(0));
            probe_expect(0, lane, CHARGE_MIN_RESET, STREAM_ENABLE_RESET, MIN_PIXELS_RESET);

            for (int part = 0; part < loop_parts; part++)
                probe_part(lane, part);
            probe_put(lane, config_word(0, STREAM_ENABLE_ADDRESS, kept_streams(lane)));
            probe_put(lane, config_word(1, MIN_PIXELS_ADDRESS, 2));
            probe_put(lane, marker_word(1));
            probe_expect(1, lane, 0, STREAM_ENABLE_RESET, MIN_PIXELS_RESET);

            probe_put(lane, config_word(1, MIN_PIXELS_ADDRESS, 2));
            for (int k = 0; k < loop_fill_columns; k++) begin
                column = 100 + 2 * k;
                probe_put(lane, hit_word(lane, column, 0, 2));
                probe_put(lane, hit_word(lane, column, 1, 0));
                probe_put(lane, hit_word((lane + 1) % LANES, column, 10, 2));
                probe_put(lane, hit_word((lane + 2) % LANES, column, 20, 2));
                probe_put(lane, hit_word((lane + 2) % LANES, column, 21, 2));
                probe_keep(2, probe_record(2, lane, lane, 2, 2, 0, 2 * column), 2);
            end
            probe_put(lane, marker_word(2));
        end
        probe_lengths();
        probe_groups(3);
    endtask

    // Traffic behind a reset. Lanes 0 to 2 offer a configuration word ahead
    // of their first marker, which the restart alignment must discard:
    // CHARGE_MIN 0, STREAM_ENABLE 0 and MIN_PIXELS 63. Lane 3 offers its
    // marker first. Four probe events follow under the reset values, which
    // show the registers in force in event 0, the staged engine registers in
    // event 1, and the MIN_PIXELS values staged for events 2 and 3.
    localparam int SETTINGS_EVENTS = 4;
    int probe_first [LANES];                 // each lane's first word of event 0
    int loop_settings_events = SETTINGS_EVENTS;

    task automatic load_settings_after_reset();
        probe_clear();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            if (lane == 0)
                probe_put(lane, config_word(0, CHARGE_MIN_ADDRESS, 0));
            else if (lane == 1)
                probe_put(lane, config_word(0, STREAM_ENABLE_ADDRESS, 0));
            else if (lane == 2)
                probe_put(lane, config_word(1, MIN_PIXELS_ADDRESS, 63));
            probe_put(lane, marker_word(127));
            probe_first[lane] = probe_words[lane];
            for (int number = 0; number < loop_settings_events; number++) begin
                for (int part = 0; part < loop_parts; part++)
                    probe_part(lane, part);
                probe_put(lane, marker_word(number));
                probe_expect(number, lane, CHARGE_MIN_RESET, STREAM_ENABLE_RESET, MIN_PIXELS_RESET);
            end
        end
        probe_lengths();
        probe_groups(loop_settings_events);
    endtask

    task automatic start_settings_case();
        reset_for_case();
        load_settings_before_reset();
        begin_probe_case();
    endtask

    // Event 1 must be out, and enough of event 2 under the new values, before
    // the cut. The output is then stalled, so that the reset finds records
    // in the queue and one on offer.
    task automatic cut_settings(string reset);
        longint start;
        start = cycle;
        while (probe_records[2] - group_left[2] < RESET_CUT_RECORDS && cycle - start < 100000)
            @(posedge clk);
        if (!group_done[1])
            fail($sformatf("event 1 under CHARGE_MIN 0 not complete when %s cut event 2", reset));
        if (probe_records[2] - group_left[2] < RESET_CUT_RECORDS)
            fail($sformatf("%0d records of event 2 out before %s, expected %0d",
                           probe_records[2] - group_left[2], reset, RESET_CUT_RECORDS));
        ready_stall = 1000000;
        repeat (RESET_STALL_CYCLES) @(posedge clk);
        if (!cluster_valid)
            fail($sformatf("no record on offer when %s cut the stalled output", reset));
        $display("settings: %s with %0d records of event 2 out, lane 0 at word %0d of %0d, the output stalled %0d cycles",
                 reset, probe_records[2] - group_left[2], lane_next[0], lane_length[0], RESET_STALL_CYCLES);
    endtask

    task automatic swap_after_reset();
        clear_traffic();
        load_settings_after_reset();
        begin_probe_case();
        ready_stall = 0;
    endtask

    // Edges from the swap at which each lane takes its first word and the
    // first word of event 0, and the edge after which it was first ready.
    // The first take is also counted in edges since rst_n rose.
    int first_take [LANES];
    int first_ready [LANES];
    int first_release [LANES];
    int event_take [LANES];

    task automatic watch_first_words(int limit_cycles);
        int  waited;
        bit  pending;

        for (int lane = 0; lane < LANES; lane++) begin
            first_take[lane]  = -1;
            first_ready[lane] = -1;
            event_take[lane]  = -1;
        end
        waited  = 0;
        pending = 1'b1;
        while (pending && waited < limit_cycles) begin
            @(posedge clk);
            #(0.5);
            waited++;
            pending = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (first_take[lane] < 0 && lane_next[lane] > 0) begin
                    first_take[lane]    = waited;
                    first_release[lane] = edges_since_release;
                end
                if (event_take[lane] < 0 && lane_next[lane] > probe_first[lane])
                    event_take[lane] = waited;
                if (first_ready[lane] < 0 && hit_ready[lane])
                    first_ready[lane] = waited;
                if (event_take[lane] < 0)
                    pending = 1'b1;
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (event_take[lane] < 0)
                fail($sformatf("lane %0d took no word of event 0 within %0d cycles of the reset", lane, limit_cycles));
            else if (first_take[lane] != first_ready[lane] + 1)
                fail($sformatf("lane %0d took its first word %0d edges after it was ready, not at the first", lane,
                               first_take[lane] - first_ready[lane]));
        end
    endtask

    // rst_n alone in mid-traffic, with the traffic behind the reset on offer
    // from the moment rst_n falls.
    task automatic settings_after_rst_n();
        start_settings_case();
        cut_settings("rst_n");
        clk_phase_offset();
        fork
            pulse_rst_n();
            begin
                #(1.0);
                swap_after_reset();
                watch_first_words(200);
            end
        join
        $display("settings after rst_n: lanes took their first word at edges %0d, %0d, %0d, %0d after release",
                 first_release[0], first_release[1], first_release[2], first_release[3]);
        $display("settings after rst_n: and the first word of event 0 %0d, %0d, %0d, %0d edges later",
                 event_take[0] - first_take[0], event_take[1] - first_take[1],
                 event_take[2] - first_take[2], event_take[3] - first_take[3]);
        wait_case(20000);
        $display("settings after rst_n: %0d records, %0d trailers", records_seen, trailers_seen);
    endtask

    // MBIST_RUN in mid-traffic, with the traffic behind the run on offer
    // once the lanes have dropped ready.
    task automatic settings_after_mbist();
        logic [STATUS_BITS-1:0] status;

        start_settings_case();
        tap_reset_by_tms();
        cut_settings("MBIST_RUN");
        mbist_start();
        repeat (20) @(posedge clk);
        swap_after_reset();
        fork
            mbist_wait(status, 100);
            watch_first_words(20000);
        join
        if (status !== 20'b01)
            fail($sformatf("BIST failed on the design: status %h", status));
        $display("settings after MBIST_RUN: lanes took their first word at the first edge with ready, %0d, %0d, %0d, %0d cycles after the swap",
                 first_take[0], first_take[1], first_take[2], first_take[3]);
        $display("settings after MBIST_RUN: and the first word of event 0 %0d, %0d, %0d, %0d edges later",
                 event_take[0] - first_take[0], event_take[1] - first_take[1],
                 event_take[2] - first_take[2], event_take[3] - first_take[3]);
        wait_case(20000);
        $display("settings after MBIST_RUN: %0d records, %0d trailers", records_seen, trailers_seen);
    endtask

    // BENCH CASE FOR A RESTART WITH THE LANES FAR APART
    // After rst_n the lanes' first markers carry 0, 70, 30 and 100, so every
    // lane has another ahead of it by less than 64 and lane 3's next event,
    // 101, is the target. Lanes 0 and 1 discard events up to it. Lane 2
    // jumps from 90 to 110, past the target, and discards until its numbers
    // come round to it. Every lane then sends one pixel in event 101.
    localparam int SPREAD_TARGET = 101;
    int spread_first [LANES] = '{0, 70, 30, 100};

    task automatic load_spread_case();
        int count;
        int number;

        clear_expected();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(spread_first[lane]);
            number = spread_first[lane] + 1;
            if (lane == 2) begin
                while (number <= 90)
                    lane_words[lane][count++] = marker_word(number++);
                lane_words[lane][count++] = marker_word(110);
                number = 111;
            end
            while (number != SPREAD_TARGET) begin
                lane_words[lane][count++] = marker_word(number);
                number = (number + 1) % 128;
            end
            lane_words[lane][count++] = hit_word(lane, 7 + lane, 9, 3);
            lane_words[lane][count++] = marker_word(SPREAD_TARGET);
            expect_word(0, single_pixel_record(SPREAD_TARGET, lane, lane, 7 + lane, 9, 3));
            lane_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
        group_event.push_back(7'(SPREAD_TARGET));
        group_trailer.push_back({1'b1, 7'(SPREAD_TARGET), 56'b0});
        group_left.push_back(LANES);
        group_done.push_back(1'b0);
    endtask

    task automatic spread_after_rst_n();
        longint start;
        clear_traffic();
        repeat (20) @(posedge clk);
        clk_phase_offset();
        fork
            pulse_rst_n();
            begin
                #(1.0);
                load_spread_case();
                begin_probe_case();
            end
        join
        start = cycle;
        wait_case(20000);
        $display("spread: lanes realigned to event %0d, case done %0d cycles after rst_n", restart_target, cycle - start);
        if (restart_target != 7'(SPREAD_TARGET))
            fail($sformatf("lanes realigned to event %0d, expected lane 3's %0d", restart_target, SPREAD_TARGET));
    endtask

    // The model's exhaustion case, the bench's own case that saturates the
    // trailer's drop count, and the model's case that takes every label of
    // the table again while its old root is being freed.
    task automatic run_exhaust();
        run_plain("exhaust");
        run_plain("drops");
        run_plain("reuse");
    endtask

    // BENCH CASES FOR CLOSES AT FULL RATE
    // Lane 0 sends every other column of stream 0 back to back, each with
    // the same vertical lines of pixels, so every jump closes one root per
    // line. Three lines of four pixels leave most cycles without a record
    // bank access. Sixteen lone pixels write a new root back in every cycle
    // and leave no read for the closes to wait behind. Either way the closes
    // stay below one record a cycle, so no close batch or queue may stop the
    // lane and it must keep to one word a cycle plus two lost cycles a
    // change. The other lanes send their markers alone.
    localparam int CLOSE_COLUMNS = 150;
    localparam int CLOSE_MINIMUM = 999;      // per mille of the bound

    task automatic load_close_case(int lines, int pixels, int spacing);
        int count;

        clear_expected();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(127);
            if (lane == 0) begin
                for (int column = 0; column < 2 * CLOSE_COLUMNS; column += 2) begin
                    for (int line = 0; line < lines; line++) begin
                        for (int row = spacing * line; row < spacing * line + pixels; row++)
                            lane_words[lane][count++] = hit_word(0, column, row, 1);
                        expect_word(0, line_record(0, lane, column, spacing * line, pixels));
                    end
                end
            end
            lane_words[lane][count++] = marker_word(0);
            lane_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
        group_event.push_back(7'd0);
        group_trailer.push_back({1'b1, 7'd0, 56'b0});
        group_left.push_back(lines * CLOSE_COLUMNS);
        group_done.push_back(1'b0);
        $display("case closes: %0d lines of %0d pixels, %0d words on lane 0", lines, pixels, lane_length[0]);
    endtask

    // Counted from the cycle in which the lanes start with event 0
    task automatic run_full_rate_closes(string name);
        real figure;

        start_case(name, 1'b1);
        clear_stats();
        wait (!restart_pending && !align_pending);
        stats_on = 1'b1;
        wait_case(400000);
        stats_on = 1'b0;
        check_held(0);
        figure = lane_figure(0);
        $display("%s: lane 0 took %0d words with %0d changes or markers, bound %0d cycles, decode window %0d cycles, %0.2f%% of the bound",
                 name, stat_words[0], stat_changes[0], stat_cost[0], lane_window(0), figure);
        if (figure < real'(CLOSE_MINIMUM) / 10.0)
            fail($sformatf("%s: lane 0 kept %0.2f%% of one word a cycle plus two lost cycles a change, expected %0.1f%%",
                           name, figure, real'(CLOSE_MINIMUM) / 10.0));
    endtask

    // BENCH CASE FOR THE DECODE TIMING OF A LANE'S LAST WORDS
    // The throughput figure can't see the last eleven words of a lane, which
    // the engine decodes after the lane's last take. Here lane 0 sends lone
    // pixels of stream 0 in every other column, back to back, so that every
    // word is a jump that closes the pixel before it and the marker closes
    // the last. The other lanes send their markers alone. Nothing competes
    // for the output, so each record leaves a fixed time after the first
    // decode slot of the word that closes it. For the last eleven words that
    // slot follows from the last take and the bound cost of the words ahead
    // of it, as the end of the figure's window does, so a lost cycle among
    // them makes a record late.
    localparam int TAIL_PIXELS = 40;
    localparam int LONE_CYCLES = 18;         // take of the closing word to cluster_valid, nothing competing

    longint tail_output [TAIL_PIXELS];
    bit     tail_watch = 1'b0;

    // Output cycle of each pixel's record, read after the edge has been counted
    always @(posedge clk) begin
        bit          taken;
        logic [63:0] word;
        taken = tail_watch && cluster_valid && cluster_ready;
        word  = cluster_data;
        #(0.1);
        if (taken && !word[63] && word[37:29] < 9'(2 * TAIL_PIXELS))
            tail_output[word[37:29] / 2] = cycle;
    end

    task automatic load_tail_case();
        int count;

        clear_expected();
        for (int lane = 0; lane < LANES; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(127);
            if (lane == 0) begin
                for (int pixel = 0; pixel < TAIL_PIXELS; pixel++) begin
                    lane_words[lane][count++] = hit_word(0, 2 * pixel, 100 + pixel, 1 + pixel % 15);
                    expect_word(0, single_pixel_record(0, 0, 0, 2 * pixel, 100 + pixel, 1 + pixel % 15));
                end
            end
            lane_words[lane][count++] = marker_word(0);
            lane_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
        group_event.push_back(7'd0);
        group_trailer.push_back({1'b1, 7'd0, 56'b0});
        group_left.push_back(TAIL_PIXELS);
        group_done.push_back(1'b0);
        $display("case tail: %0d lone pixels in every other column, %0d words on lane 0", TAIL_PIXELS, lane_length[0]);
    endtask

    task automatic run_tail();
        int     errors;
        int     first;
        int     late;
        longint slot;
        longint expected;

        errors = error_count;
        reset_for_case();
        load_tail_case();
        begin_restart();
        groups_abandoned  = 0;
        min_pixels_raised = 1'b0;
        for (int pixel = 0; pixel < TAIL_PIXELS; pixel++)
            tail_output[pixel] = 0;
        clear_stats();
        wait (!restart_pending && !align_pending);
        stats_on   = 1'b1;
        tail_watch = 1'b1;
        wait_case(100000);
        stats_on   = 1'b0;
        tail_watch = 1'b0;
        check_held(0);

        // Word i of the lane is pixel i, or the marker after the last, and
        // closes pixel i - 1. The decode finished the word HELD_WORDS ahead
        // of the last one DECODE_TO_TAKE cycles before the last take.
        late  = 0;
        first = stat_words[0] - HELD_WORDS;
        slot  = stat_last[0] - DECODE_TO_TAKE + 1;
        for (int i = first; i < stat_words[0]; i++) begin
            expected = slot + LONE_CYCLES - TAKE_TO_DECODE + 1;
            if (i >= 1 && i <= TAIL_PIXELS && tail_output[i - 1] != expected) begin
                late++;
                fail($sformatf("tail: the record of pixel %0d, closed by word %0d of %0d, left in cycle %0d, expected %0d from the last take in cycle %0d",
                               i - 1, i, stat_words[0], tail_output[i - 1], expected, stat_last[0]));
            end
            slot += stat_recent_cost[0][i % HELD_WORDS];
        end
        $display("tail: lane 0 took %0d words, the last in cycle %0d, and %0d records closed by its last %0d words left off time, %0d errors",
                 stat_words[0], stat_last[0], late, HELD_WORDS, error_count - errors);
    endtask

    // BENCH CASE FOR CLOSE BATCHES UNDER BACK-PRESSURE
    // In each episode the output is stalled and lanes 1 to 3 fill the output
    // queue with lone pixels. Lane 0 then holds some labels open in stream 1
    // and sends lone pixels in stream 0: a column of four, whose records fill
    // the engine's own output queue, then a jump into eight columns of six,
    // back to back. The changes into columns 3 to 6 each close the column two
    // before it and keep a close batch busy, so the change into column 7 is
    // the fifth and waits in decode, with the input FIFO full behind it. Each
    // episode holds eight more labels open, so that the busy batches hold
    // roots from every part of the table.
    localparam int BATCH_EPISODES  = 6;
    localparam int BATCH_HELD_STEP = 8;
    localparam int BATCH_COLUMNS   = 8;
    localparam int BATCH_PIXELS    = 6;
    localparam int BATCH_FILL      = 150;    // records from each of lanes 1 to 3
    localparam int FIFO_WORDS      = 8;

    int batch_end [LANES][BATCH_EPISODES];   // lane index after each episode's marker
    int batch_start [BATCH_EPISODES];        // lane 0's first word of each episode
    int loop_episodes = BATCH_EPISODES;
    int loop_fill     = BATCH_FILL;
    int loop_columns  = BATCH_COLUMNS;
    int loop_pixels   = BATCH_PIXELS;
    int loop_filler   = 4;

    task automatic load_batch_case();
        int count [LANES];
        int records;
        int held;
        int column;
        int row;

        clear_expected();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            count[lane] = 0;
            lane_words[lane][count[lane]++] = marker_word(127);
        end
        for (int episode = 0; episode < loop_episodes; episode++) begin
            records = 0;
            held    = BATCH_HELD_STEP * episode;

            // Output queue filler, columns of ten lone pixels with a jump between them
            for (int lane = 1; lane < loop_lanes; lane++) begin
                for (int k = 0; k < loop_fill; k++) begin
                    column = 2 * (k / 10);
                    row    = 2 * (k % 10);
                    lane_words[lane][count[lane]++] = hit_word(0, column, row, 1);
                    expect_word(episode, single_pixel_record(episode, lane, 0, column, row, 1));
                    records++;
                end
            end

            // Held labels, the filler column and the counted columns
            batch_start[episode] = count[0];
            for (int k = 0; k < held; k++) begin
                lane_words[0][count[0]++] = hit_word(1, 0, 2 * k, 1);
                expect_word(episode, single_pixel_record(episode, 0, 1, 0, 2 * k, 1));
                records++;
            end
            for (int k = 0; k < loop_filler; k++) begin
                lane_words[0][count[0]++] = hit_word(0, 0, 4 * k, 1);
                expect_word(episode, single_pixel_record(episode, 0, 0, 0, 4 * k, 1));
                records++;
            end
            for (int index = 1; index <= loop_columns; index++) begin
                for (int k = 0; k < loop_pixels; k++) begin
                    column = index + 1;
                    row    = 4 * k + 2 * (index % 2);
                    lane_words[0][count[0]++] = hit_word(0, column, row, 1);
                    expect_word(episode, single_pixel_record(episode, 0, 0, column, row, 1));
                    records++;
                end
            end

            for (int lane = 0; lane < loop_lanes; lane++) begin
                lane_words[lane][count[lane]++] = marker_word(episode);
                batch_end[lane][episode] = count[lane];
            end
            group_event.push_back(7'(episode));
            group_trailer.push_back({1'b1, 7'(episode), 56'b0});
            group_left.push_back(records);
            group_done.push_back(1'b0);
        end
        for (int lane = 0; lane < loop_lanes; lane++) begin
            lane_length[lane] = count[lane];
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end
        $display("case batches: %0d episodes, %0d words on lane 0", BATCH_EPISODES, count[0]);
    endtask

    // Waits until every lane in MASK has offered a word for 50 cycles without
    // taking it, or has sent all it may.
    task automatic wait_held(logic [LANES-1:0] mask, int limit_cycles);
        int  offered [LANES];
        bit  held;
        int  waited;

        for (int lane = 0; lane < LANES; lane++)
            offered[lane] = 0;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            held = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (hit_valid[lane] && !hit_ready[lane])
                    offered[lane]++;
                else
                    offered[lane] = 0;
                if (mask[lane] && offered[lane] < 50 && lane_next[lane] < lane_length[lane])
                    held = 1'b0;
            end
        end while (!held && waited < limit_cycles);
        if (!held)
            fail($sformatf("lanes %b neither held nor done after %0d cycles", mask, limit_cycles));
    endtask

    task automatic run_batches();
        int taken;
        int least;
        int held;

        start_case("batches", 1'b1);
        for (int lane = 0; lane < LANES; lane++)
            lane_length[lane] = 1;
        wait (!restart_pending && !align_pending);

        for (int episode = 0; episode < loop_episodes; episode++) begin
            ready_stall = 1000000;
            for (int lane = 1; lane < LANES; lane++)
                lane_length[lane] = batch_end[lane][episode];
            wait_held(4'b1110, 5000);

            lane_length[0] = batch_end[0][episode];
            wait_held(4'b0001, 5000);
            held  = BATCH_HELD_STEP * episode;
            taken = lane_next[0] - batch_start[episode];
            least = held + 4 + 6 * BATCH_PIXELS + FIFO_WORDS;
            $display("batches: %0d labels held, lane 0 took %0d words with the output stalled, at least %0d expected",
                     held, taken, least);
            if (taken < least)
                fail($sformatf("with %0d labels held and the output stalled, lane 0 took %0d words, expected at least %0d, since four close batches pass the changes into columns 3 to 6",
                               held, taken, least));

            ready_stall = 0;
            for (int waited = 0; waited < 20000 && !group_done[episode]; waited++)
                @(posedge clk);
            if (!group_done[episode])
                fail($sformatf("the trailer of episode %0d did not come within 20000 cycles of the output's release", episode));
        end
        wait_case(100000);
    endtask

    // BENCH CASE FOR WIDE ROOTS IN BUSY CLOSE BATCHES
    // As in the case above, the output is stalled and lanes 1 to 3 fill the
    // output queue. Lane 0 then opens two clusters of two columns in stream 1,
    // which stay open to the marker, and a column of six lone pixels in
    // stream 0, whose records fill the engine's output queue and its buffer
    // in the arbiter. A jump follows into fourteen counted columns of stream
    // 0, numbered from 0, in which cluster k ends in column k + 2 and is two
    // to four columns wide, so the change into column k + 4 closes it. The
    // changes into columns 4 to 7 take all four close batches and the change
    // into column 8 waits in decode, with further changes and the marker
    // behind it. The next event's changes in stream 0 come while the
    // marker's roots are still closing.
    localparam int WIDE_CLUSTERS = 12;
    localparam int WIDE_BASE     = 40;       // column of the first counted column
    localparam int WIDE_FIFTH    = 8;        // counted column whose change is the fifth to close a root
    localparam int WIDE_FILLER   = 6;        // the engine's output queue and its buffer in the arbiter

    int wide_wait_word;                      // lane 0's first word of the change that must wait
    int wide_length [LANES];
    int wide_widths [WIDE_CLUSTERS] = '{3, 2, 4, 3, 4, 2, 3, 2, 4, 3, 2, 4};
    int loop_wide        = WIDE_CLUSTERS;
    int loop_wide_filler = WIDE_FILLER;
    int loop_bands       = 5;

    function automatic int wide_charge(int cluster, int column, int row);
        return 1 + (3 * cluster + column + row) % 15;
    endfunction

    function automatic int rounded_centroid(int weighted_sum, int charge);
        return (32 * weighted_sum + charge) / (2 * charge);
    endfunction

    // Record of a cluster from its pixels, in the order the lane sends them
    int          shape_charge;
    int          shape_count;
    int          shape_rows;
    int          shape_columns;
    int          shape_first;
    int          shape_last;

    function automatic void shape_clear();
        shape_charge  = 0;
        shape_count   = 0;
        shape_rows    = 0;
        shape_columns = 0;
        shape_first   = 511;
        shape_last    = 0;
    endfunction

    function automatic logic [39:0] shape_pixel(int stream, int column, int row, int charge);
        shape_charge  += charge;
        shape_count   += 1;
        shape_rows    += charge * row;
        shape_columns += charge * column;
        if (column < shape_first)
            shape_first = column;
        if (column > shape_last)
            shape_last = column;
        return hit_word(stream, column, row, charge);
    endfunction

    function automatic logic [63:0] shape_record(int event_number, int lane, int stream);
        logic [63:0] word;
        word        = '0;
        word[62:56] = 7'(event_number);
        word[54:53] = 2'(lane);
        word[52:51] = 2'(stream);
        word[50:38] = 13'(rounded_centroid(shape_rows, shape_charge));
        word[37:25] = 13'(rounded_centroid(shape_columns, shape_charge));
        word[24:15] = 10'(shape_charge);
        word[14:9]  = 6'(shape_count);
        word[8:0]   = 9'(shape_last - shape_first);
        return word;
    endfunction

    // Pixels outside the counted columns: stream, column, row, charge and
    // cluster, in lane order. Clusters 0 and 1 are in event 0, 2 and 3 in event 1.
    localparam int WIDE_EXTRA = 11;
    int wide_extra [WIDE_EXTRA][5] = '{
        '{1, 20, 50, 4, 0}, '{1, 20, 51, 9, 0}, '{1, 21, 50, 2, 0}, '{1, 21, 60, 7, 1},
        '{1, 22, 60, 1, 1}, '{1, 22, 61, 12, 1},
        '{0, 0, 5, 3, 2}, '{0, 1, 5, 8, 2}, '{0, 1, 6, 1, 2}, '{0, 2, 20, 6, 3}, '{0, 3, 21, 11, 3}};
    int loop_extra          = WIDE_EXTRA;
    int loop_extra_stream1  = 6;
    int loop_extra_clusters = 4;

    task automatic load_wide_case(string name);
        int count;
        int records;
        int column;
        int row;
        int first;

        clear_expected();
        for (int lane = 0; lane < loop_lanes; lane++) begin
            count = 0;
            lane_words[lane][count++] = marker_word(127);
            if (lane != 0) begin
                for (int k = 0; k < loop_fill; k++) begin
                    column = 2 * (k / 10);
                    row    = 2 * (k % 10);
                    lane_words[lane][count++] = hit_word(0, column, row, 1);
                    expect_word(0, single_pixel_record(0, lane, 0, column, row, 1));
                end
            end
            lane_words[lane][count++] = marker_word(0);
            lane_words[lane][count++] = marker_word(1);
            wide_length[lane] = count;
            lane_next[lane]   = 0;
            lane_wait[lane]   = -1;
        end

        // Records of the pixels outside the counted columns
        for (int cluster = 0; cluster < loop_extra_clusters; cluster++) begin
            shape_clear();
            for (int i = 0; i < loop_extra; i++)
                if (wide_extra[i][4] == cluster)
                    void'(shape_pixel(wide_extra[i][0], wide_extra[i][1], wide_extra[i][2], wide_extra[i][3]));
            expect_word(cluster / 2, shape_record(cluster / 2, 0, cluster < 2 ? 1 : 0));
        end

        // Stream 1, the engine's output queue filler and the counted columns
        count = 1;
        for (int i = 0; i < loop_extra_stream1; i++)
            lane_words[0][count++] = hit_word(wide_extra[i][0], wide_extra[i][1], wide_extra[i][2], wide_extra[i][3]);
        for (int k = 0; k < loop_wide_filler; k++) begin
            lane_words[0][count++] = hit_word(0, WIDE_BASE - 2, 100 + 4 * k, 1);
            expect_word(0, single_pixel_record(0, 0, 0, WIDE_BASE - 2, 100 + 4 * k, 1));
        end
        for (int relative = 0; relative < loop_wide + 2; relative++) begin
            if (relative == WIDE_FIFTH)
                wide_wait_word = count;
            for (int band = 0; band < loop_bands; band++) begin
                for (int k = band; k < loop_wide; k += loop_bands) begin
                    if (relative >= k + 3 - wide_widths[k % WIDE_CLUSTERS] && relative <= k + 2) begin
                        for (row = 8 * band; row <= 8 * band + k % 3; row++) begin
                            column = WIDE_BASE + relative;
                            lane_words[0][count++] = hit_word(0, column, row, wide_charge(k, column, row));
                        end
                    end
                end
            end
        end
        for (int k = 0; k < loop_wide; k++) begin
            shape_clear();
            first = k + 3 - wide_widths[k % WIDE_CLUSTERS];
            for (int relative = first; relative <= k + 2; relative++)
                for (row = 8 * (k % loop_bands); row <= 8 * (k % loop_bands) + k % 3; row++)
                    void'(shape_pixel(0, WIDE_BASE + relative, row, wide_charge(k, WIDE_BASE + relative, row)));
            expect_word(0, shape_record(0, 0, 0));
        end

        // Marker, the next event and its marker
        lane_words[0][count++] = marker_word(0);
        for (int i = loop_extra_stream1; i < loop_extra; i++)
            lane_words[0][count++] = hit_word(wide_extra[i][0], wide_extra[i][1], wide_extra[i][2], wide_extra[i][3]);
        lane_words[0][count++] = marker_word(1);
        wide_length[0] = count;

        records = (LANES - 1) * loop_fill + 2 + loop_wide_filler + loop_wide;
        group_event.push_back(7'd0);
        group_trailer.push_back({1'b1, 7'd0, 56'b0});
        group_left.push_back(records);
        group_done.push_back(1'b0);
        group_event.push_back(7'd1);
        group_trailer.push_back({1'b1, 7'd1, 56'b0});
        group_left.push_back(2);
        group_done.push_back(1'b0);
        $display("case %s: %0d words on lane 0, the change into column %0d at word %0d",
                 name, count, WIDE_BASE + WIDE_FIFTH, wide_wait_word);
    endtask

    // Stalls the output, lets lanes 1 to 3 fill it and then lane 0 send
    // until a change waits for a close batch.
    task automatic fill_wide_batches(string name);
        reset_for_case();
        load_wide_case(name);
        begin_restart();
        groups_abandoned  = 0;
        min_pixels_raised = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
            lane_length[lane] = 1;
        wait (!restart_pending && !align_pending);

        ready_stall = 1000000;
        for (int lane = 1; lane < LANES; lane++)
            lane_length[lane] = wide_length[lane];
        wait_held(4'b1110, 5000);
        lane_length[0] = wide_length[0];
        wait_held(4'b0001, 5000);
    endtask

    task automatic run_wide_batches();
        int taken;
        int expected;
        int errors;

        errors = error_count;
        fill_wide_batches("wide_batches");
        // Four batches pass the changes into counted columns 4 to 7, and the
        // fifth change holds the lane with a full path to the decode stage.
        taken    = lane_next[0];
        expected = wide_wait_word + HELD_WORDS;
        $display("wide_batches: lane 0 took %0d of %0d words with the output stalled, %0d expected",
                 taken, wide_length[0], expected);
        if (taken != expected)
            fail($sformatf("with the output stalled lane 0 took %0d words, expected %0d: four close batches pass the changes into columns %0d to %0d and the change into column %0d waits",
                           taken, expected, WIDE_BASE + 4, WIDE_BASE + 7, WIDE_BASE + WIDE_FIFTH));

        ready_stall = 0;
        wait_case(100000);
        $display("wide_batches: %0d records, %0d trailers, %0d errors", records_seen, trailers_seen, error_count - errors);
    endtask

    // BENCH CASE FOR WIDE ROOTS IN BATCHES TAKEN OUT OF ORDER
    // The wide-root case again, with 24 counted clusters and no filler, so
    // that the first roots leave at once and reuse their labels. Once a
    // change waits, the output is let go for single cycles until lane 0
    // takes a word, and is then stalled until the lane waits again. Each
    // step thus sends one more root of lane 0 and frees the batch it was in,
    // and the waiting change takes that batch while the other three stay
    // busy. The engine sends the waiting roots in its own order, not in the
    // order of their changes, so the batches are taken again out of turn,
    // batch 0 among them while batches 1 to 3 are busy, and each wide root
    // waits in its batch while later changes take the others.
    localparam int WIDE_STEP_WAIT      = 30;     // cycles for one record slot to reach lane 0's decode stage
    localparam int WIDE_ORDER_CLUSTERS = 24;
    localparam int WIDE_ORDER_STEPS    = 4;      // least steps, one for each batch

    task automatic run_wide_orders();
        int errors;
        int steps;
        int grants;
        int taken;

        errors           = error_count;
        loop_wide        = WIDE_ORDER_CLUSTERS;
        loop_wide_filler = 0;
        fill_wide_batches("wide_orders");
        loop_wide        = WIDE_CLUSTERS;
        loop_wide_filler = WIDE_FILLER;

        steps  = 0;
        grants = 0;
        while (lane_next[0] < wide_length[0] && grants < 500) begin
            taken = lane_next[0];
            while (lane_next[0] == taken && grants < 500) begin
                ready_grants = 1;
                grants++;
                repeat (WIDE_STEP_WAIT) @(posedge clk);
            end
            steps++;
            wait_held(4'b0001, 5000);
        end
        $display("wide_orders: lane 0 sent its %0d words in %0d steps, %0d single cycles of cluster_ready",
                 wide_length[0], steps, grants);
        if (lane_next[0] < wide_length[0])
            fail($sformatf("wide_orders: lane 0 stopped at word %0d of %0d with the output let go one cycle at a time",
                           lane_next[0], wide_length[0]));
        if (steps < WIDE_ORDER_STEPS)
            fail($sformatf("wide_orders: lane 0 was held %0d times with every batch busy, expected at least %0d",
                           steps, WIDE_ORDER_STEPS));

        ready_stall = 0;
        wait_case(100000);
        $display("wide_orders: %0d records, %0d trailers, %0d errors", records_seen, trailers_seen, error_count - errors);
    endtask

    // The model's merge case, closes at full rate on one lane, close
    // batches under back-pressure, and wide roots in busy batches, taken in
    // turn and out of order. +wide_only and +orders_only run one of the last
    // two cases alone, so that its own errors are printed.
    task automatic run_merge();
        bit wide_only;
        bit orders_only;
        wide_only   = $test$plusargs("wide_only");
        orders_only = $test$plusargs("orders_only");
        if ($test$plusargs("tail_only")) begin
            run_tail();
            return;
        end
        if (!wide_only && !orders_only) begin
            run_plain("merge");
            if (lone_checked < 2)
                fail($sformatf("%0d lone clusters timed in the merge case, expected the two combs", lone_checked));
            run_full_rate_closes("closes");
            run_full_rate_closes("lone_closes");
            run_tail();
            run_batches();
        end
        if (!orders_only)
            run_wide_batches();
        if (!wide_only)
            run_wide_orders();
    endtask

    // Unequal event lengths, then one lane held while the others run ahead.
    task automatic run_lanes();
        run_plain("lanes");
        if (early_records == 0)
            fail("no record of an event passed the trailer of the event before it");
        if (records_ahead == 0)
            fail("no record left while another lane was still in the event before, so records of a lane that ran ahead were held");
        $display("lanes: %0d records left while another lane was in the event before", records_ahead);
        if (max_lead != 1)
            fail($sformatf("one lane was %0d events ahead of another, where the limit allows one", max_lead));
        $display("lanes: %0d records passed the trailer of the previous event", early_records);
    endtask

    // Holds every lane after the word it offers now, for sequences without traffic.
    task automatic pause_lanes(bit pause);
        for (int lane = 0; lane < LANES; lane++)
            lane_pause[lane] = pause;
        if (pause)
            repeat (40) @(posedge clk);
    endtask

    // Status right after rst_n: nothing done, running or failed, and no run
    // starts later from a request that the reset should have cleared.
    task automatic expect_status_clear(string when);
        logic [STATUS_BITS-1:0] status;
        tap_instruction(IR_MBIST_STATUS);
        read_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h %s, expected 0", status, when));
        repeat (200) @(posedge clk);
        read_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h 200 cycles later %s, expected 0", status, when));
    endtask

    task automatic wait_lanes_apart(int limit_cycles);
        longint start;
        start = cycle;
        while (!(lane_event_valid[0] && lane_event_valid[1] && lane_event[1] == lane_event[0] + 7'd1)
               && cycle - start < limit_cycles)
            @(posedge clk);
        $display("lanes at events %0d %0d %0d %0d", lane_event[0], lane_event[1], lane_event[2], lane_event[3]);
        if (lane_event[1] != lane_event[0] + 7'd1)
            fail("lanes 0 and 1 never one event apart");
    endtask

    // Each rst_n alone in mid-traffic, with tck running and stopped, and with
    // the lanes one event apart; every reset ends with words on offer. Then
    // rst_n alone with every configuration register away from its reset
    // value, and rst_n with the lanes' first markers far apart.
    task automatic run_reset_clk();
        logic [STATUS_BITS-1:0] status;

        start_case("reset", 1'b1);
        if (case_has_config())
            fail("the reset case must not hold configuration words");
        tap_reset_by_tms();
        tap_instruction(IR_MBIST_STATUS);

        // tck running: three tck cycles, then a status capture at once
        wait_lane_word(0, lane_length[0] / 5, 100000);
        clk_phase_offset();
        lane_rush = 1'b1;
        pulse_rst_n();
        fork
            wait_ready(50);
            read_status(status);
        join
        lane_rush = 1'b0;
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h right after rst_n, expected 0", status));

        // tck stopped: four clk cycles
        wait_lane_word(0, 2 * lane_length[0] / 5, 100000);
        tck_running = 1'b0;
        #(100.0);
        begin
            int edges;
            edges = tck_edges;
            clk_phase_offset();
            lane_rush = 1'b1;
            pulse_rst_n();
            wait_ready(50);
            if (tck_edges != edges)
                fail("tck was not stopped around the short rst_n");
        end
        lane_rush   = 1'b0;
        tck_running = 1'b1;

        // Lanes one event apart
        wait_lane_word(0, 3 * lane_length[0] / 5, 100000);
        wait_lanes_apart(20000);
        clk_phase_offset();
        lane_rush = 1'b1;
        pulse_rst_n();
        wait_ready(50);
        lane_rush = 1'b0;

        wait_case(600000);
        $display("reset_clk: %0d restarts, %0d events cut", restart_count, groups_abandoned);

        // Every register back at its reset value after rst_n alone, and a
        // restart with the lanes far apart
        settings_after_rst_n();
        spread_after_rst_n();
    endtask

    // A reset at a set number of clk cycles from the rising tck edge that
    // enters Update-IR of MBIST_RUN, across the crossing of the request into
    // the clk domain. Offsets 0 to 3 fall before the falling edge that updates.
    task automatic reset_in_request(int which, int offset);
        logic [STATUS_BITS-1:0] status;
        bit                     tdo;
        real                    delay_ns;
        bit                     after_update;
        string                  side;

        shift_to_update_ir(IR_MBIST_RUN);
        delay_ns     = real'(offset) * clk_period_ns + 0.4 + 0.1 * real'(offset);
        after_update = delay_ns > tck_period_ns / 2.0;
        fork
            begin
                #(delay_ns);
                if (which == 0)
                    pulse_rst_n();
                else if (which == 1)
                    pulse_trst_n();
                else
                    pulse_both();
            end
            tap_clock(1'b0, 1'b0, tdo);
        join
        repeat (4) @(posedge tck);

        if (which == 1) begin
            // trst_n alone: ahead of the falling edge in Update-IR no run
            // starts, and from that edge on the request is made and the run
            // goes on to a pass.
            tap_reset_by_tms();
            tap_instruction(IR_MBIST_STATUS);
            read_status(status);
            if (status[1] || status[0])
                begin_restart();
            if (status[1]) begin
                mbist_wait(status, 100);
                if (status !== 20'b01)
                    fail($sformatf("run after trst_n at offset %0d ended with %h", offset, status));
            end else if (status !== '0) begin
                fail($sformatf("MBIST_STATUS %h after trst_n at offset %0d", status, offset));
            end
            if (after_update && status === '0)
                fail($sformatf("no run with trst_n %0.1f ns after the falling tck edge in Update-IR of MBIST_RUN",
                               delay_ns - tck_period_ns / 2.0));
            if (!after_update && status !== '0)
                fail($sformatf("a run with trst_n %0.1f ns before the falling tck edge in Update-IR of MBIST_RUN",
                               tck_period_ns / 2.0 - delay_ns));
            side = after_update ? "after" : "before";
            $display("trst_n %0d cycles into Update-IR, %0.1f ns %s its falling tck edge: run %s", offset,
                     after_update ? delay_ns - tck_period_ns / 2.0 : tck_period_ns / 2.0 - delay_ns,
                     side, status[0] ? "completed" : "not started");
            wait_ready(10000);
        end else begin
            expect_status_clear($sformatf("after rst_n %0d cycles into Update-IR of MBIST_RUN", offset));
        end
    endtask

    // Capture-DR of MBIST_STATUS with rst_n at each tck phase around it: the
    // capture holds the failing status or zero, never a pass.
    task automatic reset_around_capture(real offset_ns, logic [STATUS_BITS-1:0] failing);
        logic [63:0] value;
        @(posedge tck);
        fork
            begin
                tap_idle(8);
                tap_shift_dr(STATUS_BITS, 64'h0, value);
            end
            begin
                #(8.0 * TCK_PERIOD_NS + 3.0 * TCK_PERIOD_NS + offset_ns);
                pulse_rst_n();
            end
        join
        if (value[STATUS_BITS-1:0] !== failing && value[STATUS_BITS-1:0] !== '0)
            fail($sformatf("MBIST_STATUS captured %h with rst_n at %0.1f ns from Capture-DR, expected %h or 0",
                           value[STATUS_BITS-1:0], offset_ns, failing));
    endtask

    // rst_n at a set time before Capture-DR of MBIST_STATUS during a run. A
    // fall at least half a tck period ahead must clear every bit, running
    // included; a later one may leave the running status.
    localparam real STATUS_SETTLE_NS = TCK_PERIOD_NS / 2.0;
    localparam real RESET_CAPTURE_OFFSETS [9] = '{120.0, 70.0, 47.0, 40.0, 30.0, 25.0, 20.0, 10.0, 3.0};

    task automatic reset_before_capture(real offset_ns);
        logic [STATUS_BITS-1:0] status;
        logic [STATUS_BITS-1:0] running;
        logic [63:0]            value;
        bit                     tdo;

        running    = '0;
        running[1] = 1'b1;
        shift_to_update_ir(IR_MBIST_RUN);
        tap_clock(1'b0, 1'b0, tdo);
        tap_instruction(IR_MBIST_STATUS);
        read_status(status);
        if (status !== running)
            fail($sformatf("MBIST_STATUS %h after MBIST_RUN, expected the run", status));

        @(posedge tck);
        fork
            begin
                tap_idle(2);
                tap_shift_dr(STATUS_BITS, 64'h0, value);
            end
            begin
                #(5.0 * TCK_PERIOD_NS - offset_ns);
                pulse_rst_n();
            end
        join
        if (offset_ns >= STATUS_SETTLE_NS && value[STATUS_BITS-1:0] !== '0)
            fail($sformatf("MBIST_STATUS captured %h with rst_n %0.1f ns before Capture-DR of a run, expected 0",
                           value[STATUS_BITS-1:0], offset_ns));
        if (value[STATUS_BITS-1:0] !== '0 && value[STATUS_BITS-1:0] !== running)
            fail($sformatf("MBIST_STATUS captured %h with rst_n %0.1f ns before Capture-DR of a run, expected %h or 0",
                           value[STATUS_BITS-1:0], offset_ns, running));
        repeat (4) @(posedge tck);
    endtask

    task automatic run_reset_tap();
        logic [STATUS_BITS-1:0] status;
        logic [STATUS_BITS-1:0] failing;

        start_case("reset", 1'b1);
        if (case_has_config())
            fail("the reset case must not hold configuration words");
        tap_reset_by_tms();

        // trst_n alone leaves the traffic running, and IDCODE reads at once
        wait_lane_word(0, lane_length[0] / 6, 100000);
        @(negedge tck);
        #(5.0);
        pulse_trst_n();
        tap_idle(1);
        read_idcode("in the first tck cycle after trst_n");

        // Both resets together in mid-traffic
        wait_lane_word(0, 2 * lane_length[0] / 6, 100000);
        clk_phase_offset();
        lane_rush = 1'b1;
        pulse_both();
        fork
            wait_ready(50);
            begin
                tap_idle(1);
                read_idcode("in the first tck cycle after both resets");
            end
        join
        lane_rush = 1'b0;

        // MBIST_RUN with lanes 0 and 1 one event apart restarts them like rst_n
        wait_lanes_apart(20000);
        mbist_start();
        mbist_wait(status, 100);
        if (status !== 20'b01)
            fail($sformatf("BIST failed on the design: status %h", status));

        // Resets across the MBIST_RUN request, without traffic
        wait_lane_word(0, 4 * lane_length[0] / 6, 100000);
        pause_lanes(1'b1);
        for (int offset = 0; offset < 12; offset++)
            reset_in_request(0, offset);
        for (int offset = 0; offset < 12; offset++)
            reset_in_request(2, offset);
        for (int offset = 2; offset < 8; offset++)
            reset_in_request(1, offset);

        // trst_n in the middle of a run lets it finish; rst_n there stops it
        mbist_start();
        repeat (1000) @(posedge clk);
        pulse_trst_n();
        tap_reset_by_tms();
        mbist_wait(status, 100);
        if (status !== 20'b01)
            fail($sformatf("run with trst_n in its middle ended with %h", status));
        shift_to_update_ir(IR_MBIST_RUN);
        begin
            bit tdo;
            tap_clock(1'b0, 1'b0, tdo);
        end
        repeat (1000) @(posedge clk);
        pulse_rst_n();
        repeat (4) @(posedge tck);
        expect_status_clear("after rst_n in the middle of a run");

        // rst_n in the tck cycles before Capture-DR of a running status
        foreach (RESET_CAPTURE_OFFSETS[i])
            reset_before_capture(RESET_CAPTURE_OFFSETS[i]);

        // A failing run, then rst_n around Capture-DR of its status
        failing = '0;
        failing[0] = 1'b1;
        failing[2 + 4 * STUCK_ENGINE + STUCK_MACRO] = 1'b1;
        for (int step = 0; step < 10; step++) begin
            sram_fault_pkg::set_stuck(STUCK_ENGINE_PATH, 5, 7, 1'b1);
            mbist_start();
            mbist_wait(status, 100);
            sram_fault_pkg::clear_stuck();
            if (status !== failing)
                fail($sformatf("failing run read %h, expected %h", status, failing));
            reset_around_capture(-200.0 + 25.0 * real'(step) + 3.0, failing);
        end

        // A failing run, then rst_n alone with tck stopped: the first
        // capture once tck runs again reads 0
        sram_fault_pkg::set_stuck(STUCK_ENGINE_PATH, 5, 7, 1'b1);
        mbist_start();
        mbist_wait(status, 100);
        sram_fault_pkg::clear_stuck();
        if (status !== failing)
            fail($sformatf("failing run read %h, expected %h", status, failing));
        tck_running = 1'b0;
        #(100.0);
        pulse_rst_n();
        #(100.0);
        tck_running = 1'b1;
        read_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h at the first capture after rst_n with tck stopped, expected 0", status));
        tap_instruction(IR_MBIST_STATUS);
        read_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h after the last rst_n, expected 0", status));

        pause_lanes(1'b0);
        wait_case(600000);
        $display("reset_tap: %0d restarts, %0d events cut", restart_count, groups_abandoned);
    endtask

    // Instance path of macro INDEX in the order of MBIST_STATUS
    function automatic string macro_path(int index);
        string names [4];
        names = '{"u_label_bank0", "u_label_bank1", "u_record_bank_low", "u_record_bank_high"};
        if (index == 16)
            return "u_queue_low.";
        if (index == 17)
            return "u_queue_high.";
        return $sformatf("u_engine%0d.%s.", index / 4, names[index % 4]);
    endfunction

    // IDCODE, BYPASS, a passing run in mid-traffic with a second MBIST_RUN
    // request during it, a run with every configuration register away from
    // its reset value, runs that fail on stuck cells, and a run in
    // mid-traffic with test_mode at 1.
    task automatic run_tap();
        logic [STATUS_BITS-1:0] status;
        logic [STATUS_BITS-1:0] failing;
        logic [63:0]            value;

        start_case("tap", 1'b1);
        pause_lanes(1'b1);

        tap_idle(1);
        read_idcode("after trst_n");
        tap_reset_by_tms();
        read_idcode("after five TMS ones");

        tap_instruction(IR_BYPASS);
        tap_shift_dr(40, 64'h00_A5C3_0F96_5A, value);
        if (value[39:0] !== {40'h00_A5C3_0F96_5A} << 1)
            fail($sformatf("BYPASS shifted out %h", value[39:0]));
        tap_instruction(4'b0110);
        tap_shift_dr(16, 64'hBEEF, value);
        if (value[15:0] !== 16'hBEEF << 1)
            fail($sformatf("code 0110 did not select BYPASS: %h", value[15:0]));
        tap_instruction(IR_IDCODE);
        read_idcode("after IDCODE was selected again");
        tap_paused_scans();

        tap_instruction(IR_MBIST_STATUS);
        read_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS %h before any run", status));

        // A passing run in mid-traffic; the later events must come out whole
        pause_lanes(1'b0);
        wait_lane_word(0, lane_length[0] / 3, 100000);
        mbist_start();
        tap_shift_dr(8, 64'h3C, value);
        if (value[7:0] !== 8'h78)
            fail($sformatf("the MBIST_RUN register shifted out %h, expected a one-bit register capturing 0", value[7:0]));
        // A second request 1000 cycles into the run must be ignored: the
        // lanes are held for one run, and no run follows it.
        repeat (1000) @(posedge clk);
        tap_instruction(IR_MBIST_RUN);
        mbist_wait(status, 100);
        if (status !== 20'b01)
            fail($sformatf("BIST failed on the design: status %h", status));
        wait (!bist_hold);
        if (bist_held_cycles > BIST_CYCLES + BIST_HOLD_EXTRA)
            fail($sformatf("the lanes were held %0d cycles by a run with a second MBIST_RUN in it, expected one run", bist_held_cycles));
        tap_idle(40);
        read_status(status);
        if (status !== 20'b01)
            fail($sformatf("MBIST_STATUS %h after a run with a second MBIST_RUN in it, expected the first run done", status));
        wait_case(600000);

        // Every register back at its reset value after a passing run
        settings_after_mbist();

        // The same run with one stuck cell in queue macro 1
        sram_fault_pkg::set_stuck(STUCK_QUEUE_PATH, 200, 30, 1'b1);
        mbist_start();
        mbist_wait(status, 100);
        sram_fault_pkg::clear_stuck();
        failing = 20'b01;
        failing[19] = 1'b1;
        if (status !== failing)
            fail($sformatf("run with a stuck cell in queue macro 1 read %h, expected %h", status, failing));
        read_status(status);
        if (status !== failing)
            fail($sformatf("status %h did not hold after the failing run", status));

        // Five runs, each with stuck cells in the macros whose index plus one has
        // that bit set, tell every macro's fail bit apart from every other.
        for (int code_bit = 0; code_bit < 5; code_bit++) begin
            sram_fault_pkg::set_stuck("no macro", 17, 3, 1'b1);
            failing = 20'b01;
            for (int index = 0; index < 18; index++)
                if (((index + 1) >> code_bit) & 1) begin
                    sram_fault_pkg::add_stuck(macro_path(index));
                    failing[2 + index] = 1'b1;
                end
            mbist_start();
            mbist_wait(status, 100);
            if (status !== failing)
                fail($sformatf("run with stuck cells for code bit %0d read %h, expected %h", code_bit, status, failing));
        end
        sram_fault_pkg::clear_stuck();

        // Every run marches port A and then port B, so a bit stuck on the read
        // data of one port alone is found in a run that follows another.
        for (int step = 0; step < 4; step++) begin
            int    index;
            string port;
            index = READ_FAULT_MACROS[step];
            port  = step % 2 == 0 ? "A" : "B";
            sram_fault_pkg::set_stuck_read(macro_path(index), port, 40 + 50 * step, 5 + 7 * step, 1'(step / 2));
            failing = 20'b01;
            failing[2 + index] = 1'b1;
            mbist_start();
            mbist_wait(status, 100);
            if (status !== failing)
                fail($sformatf("run with a bit stuck on the read data of port %s of macro %0d read %h, expected %h",
                               port, index, status, failing));
        end
        sram_fault_pkg::clear_stuck();

        test_mode_run();
    endtask

    // With test_mode at 1 the data path runs on the raw rst_n, so MBIST_RUN
    // must leave the lanes taking words, where a held data path lets through
    // at most the word in the skid stage. Output words are undefined from
    // Update-IR until the next rst_n, so the checks are off in between.
    task automatic test_mode_run();
        logic [STATUS_BITS-1:0] status;
        int                     words [LANES];
        int                     ready_edges [LANES];
        int                     watched;
        bit                     tdo;

        wait (!bist_hold);
        start_case("reset", 1'b0);
        wait_lane_word(0, lane_length[0] / 4, 100000);
        test_mode = 1'b1;
        lane_rush = 1'b1;
        repeat (10) @(posedge clk);

        // Words taken from 12 cycles after Update-IR until the run can have ended
        shift_to_update_ir(IR_MBIST_RUN);
        checks_on = 1'b0;
        // The data path then runs on what March C- leaves in the record
        // banks, so the design's own invariant assertions are off as well
        // until rst_n has cleared that state.
        $assertoff(0, dut);
        fork
            begin
                tap_clock(1'b0, 1'b0, tdo);
                tap_instruction(IR_MBIST_STATUS);
                read_status(status);
            end
            begin
                repeat (12) @(posedge clk);
                for (int lane = 0; lane < loop_lanes; lane++) begin
                    words[lane]       = 0;
                    ready_edges[lane] = 0;
                end
                watched = 12;
                while (watched < BIST_CYCLES) begin
                    @(posedge clk);
                    watched++;
                    for (int lane = 0; lane < loop_lanes; lane++) begin
                        if (hit_ready[lane])
                            ready_edges[lane]++;
                        if (hit_valid[lane] && hit_ready[lane])
                            words[lane]++;
                    end
                end
            end
        join
        $display("test_mode 1: lanes took %0d, %0d, %0d, %0d words and were ready at %0d, %0d, %0d, %0d edges from 12 to %0d cycles after Update-IR of MBIST_RUN",
                 words[0], words[1], words[2], words[3],
                 ready_edges[0], ready_edges[1], ready_edges[2], ready_edges[3], BIST_CYCLES);
        if (status[1] !== 1'b1 || status[0] !== 1'b0)
            fail($sformatf("MBIST_STATUS %h during MBIST_RUN with test_mode at 1, expected running", status));
        for (int lane = 0; lane < loop_lanes; lane++) begin
            if (ready_edges[lane] == 0)
                fail($sformatf("lane %0d held through MBIST_RUN with test_mode at 1", lane));
            else if (words[lane] < TEST_MODE_WORDS)
                fail($sformatf("lane %0d took %0d words during MBIST_RUN with test_mode at 1, expected at least %0d",
                               lane, words[lane], TEST_MODE_WORDS));
        end

        // End of the run, then rst_n in functional mode with a fresh case on offer
        mbist_wait(status, 100);
        test_mode = 1'b0;
        lane_rush = 1'b0;
        checks_on = 1'b1;
        clk_phase_offset();
        fork
            pulse_rst_n();
            begin
                #(1.0);
                clear_traffic();
                start_case("reset", 1'b0);
            end
        join
        $asserton(0, dut);
        wait_case(600000);
    endtask

    // RESTART ALIGNMENT WITH A SLOW SENDER
    // Lane 0 offers each word in one cycle of two, or of six, and holds it
    // until it is taken, while lanes 1 to 3 keep valid high. The lanes must
    // realign after rst_n released in either phase of lane 0's offers, and
    // after MBIST_RUN ended in either phase, with the discarding lanes held
    // to the watch above. Lane k's own words ahead of its first marker are
    // hits that would come out as records if they were kept.
    localparam int SEEK_IDLE_LIMIT = 100;    // cycles without a take while the lanes realign
    localparam int HALF_RATE_HITS  = 2;      // hits ahead of lane k's first marker, plus k

    function automatic void prepend_hits(int lane, int count);
        for (int i = lane_length[lane] - 1; i >= 0; i--)
            lane_words[lane][i + count] = lane_words[lane][i];
        for (int i = 0; i < count; i++)
            lane_words[lane][i] = hit_word(i % LANES, 500 - 3 * lane, 20 * i + 7, 1 + i);
        lane_length[lane] += count;
    endfunction

    // Fails when no lane takes a word for SEEK_IDLE_LIMIT cycles before the
    // lanes run again, which is how a sender that never meets ready shows.
    task automatic wait_realigned(input string when, output bit aligned);
        longint start;
        longint idle_from;
        int     first_word;

        start      = cycle;
        idle_from  = cycle;
        first_word = lane_next[0];
        while ((restart_pending || align_pending) && cycle - idle_from < SEEK_IDLE_LIMIT) begin
            @(posedge clk);
            if (last_input_cycle > idle_from)
                idle_from = last_input_cycle;
        end
        aligned = !(restart_pending || align_pending);
        if (aligned)
            $display("%s: lanes realigned to event %0d in %0d cycles", when, restart_target, cycle - start);
        else
            fail($sformatf("%s: the lanes did not realign, no lane took a word for %0d cycles; lane 0 took %0d words in %0d cycles and was refused at %0d edges with hit0_valid high, hitN_ready %b%b%b%b",
                           when, SEEK_IDLE_LIMIT, lane_next[0] - first_word, cycle - start,
                           lane_stalls[0] - seek_stalls_from, hit_ready[3], hit_ready[2], hit_ready[1], hit_ready[0]));
        for (int lane = 0; lane < LANES; lane++)
            if (seek_bad_falls[lane] > 1)
                $display("%s: hit%0d_ready fell %0d times after no take while discarding", when, lane, seek_bad_falls[lane]);
    endtask

    function automatic void seek_trial_begin();
        for (int lane = 0; lane < LANES; lane++)
            seek_bad_falls[lane] = 0;
        seek_stalls_from = lane_stalls[0];
    endfunction

    task automatic half_rate_after_rst_n(input int cadence, input int phase, output bit met);
        string  when;
        bit     aligned;
        longint released;

        when = $sformatf("rst_n, lane 0 offering in 1 of %0d cycles at phase %0d", cadence, phase);
        clear_traffic();
        @(posedge clk);
        clk_phase_offset();
        rst_n = 1'b0;
        load_case("tap");
        for (int lane = 0; lane < LANES; lane++)
            prepend_hits(lane, HALF_RATE_HITS + lane);
        begin_restart();
        groups_abandoned  = 0;
        min_pixels_raised = 1'b0;
        lane_rush         = 1'b1;
        lane_cadence[0]   = cadence;
        #(rst_minimum_ns());

        // Release in the cycle after an edge at the given phase from lane 0's offers
        @(posedge clk);
        while ((cycle - cadence_origin) % cadence != phase)
            @(posedge clk);
        clk_phase_offset();
        seek_trial_begin();
        rst_n             = 1'b1;
        released          = cycle;
        first_ready_armed = 1'b1;
        wait_realigned(when, aligned);
        met = first_ready_valid;
        $display("%s: first hit0_ready at clk edge %0d after the release, with hit0_valid %0d",
                 when, first_ready_cycle - released, first_ready_valid);
        if (aligned)
            wait_case(50000);
        $display("%s: %0d records, %0d trailers", when, records_seen, trailers_seen);
    endtask

    // Traffic from a reset at full rate, then MBIST_RUN in mid-traffic with
    // lane 0 at half rate, its phase set from the request edge, until the
    // run has ended in both phases of lane 0's offers.
    task automatic half_rate_after_mbist();
        logic [STATUS_BITS-1:0] status;
        bit                     seen [2];
        bit                     aligned;
        int                     phase;
        string                  when;

        lane_cadence[0] = 1;
        start_case("reset", 1'b1);
        lane_rush = 1'b1;
        seek_trial_begin();
        wait_realigned("rst_n, every lane at full rate", aligned);
        tap_reset_by_tms();
        lane_cadence[0] = 2;
        seen  = '{1'b0, 1'b0};
        phase = 0;
        for (int trial = 0; trial < 3 && !(seen[0] && seen[1]) && aligned; trial++) begin
            when = $sformatf("MBIST_RUN, lane 0 offering in 1 of 2 cycles at phase %0d from the request", phase);
            wait_lane_word(0, lane_length[0] * (trial + 1) / 5, 100000);
            mbist_request_edge();
            tap_tms        = 1'b0;
            cadence_origin = cycle + phase;
            repeat (12) @(posedge clk);
            first_ready_armed = 1'b1;
            wait (!bist_hold);
            seek_trial_begin();
            wait_realigned(when, aligned);
            $display("%s: first hit0_ready at clk edge %0d after the request, with hit0_valid %0d",
                     when, first_ready_cycle - request_cycle, first_ready_valid);
            if (aligned)
                seen[first_ready_valid] = 1'b1;
            tap_instruction(IR_MBIST_STATUS);
            read_status(status);
            if (status !== STATUS_DONE)
                fail($sformatf("%s: MBIST_STATUS %h after the run, expected %h", when, status, STATUS_DONE));
            phase = 1 - phase;
        end
        if (aligned && !(seen[0] && seen[1]))
            fail("after MBIST_RUN hit0_valid was seen in one phase only at the first hit0_ready");
        if (aligned)
            wait_case(200000);
        $display("half rate after MBIST_RUN: %0d restarts, %0d events cut, %0d records, %0d trailers",
                 restart_count, groups_abandoned, records_seen, trailers_seen);
    endtask

    task automatic run_lanes_half_rate();
        bit met [2];
        bit unused;

        seek_watch = 1'b1;
        for (int phase = 0; phase < 2; phase++)
            half_rate_after_rst_n(2, phase, met[phase]);
        if (met[0] == met[1])
            fail($sformatf("after rst_n hit0_valid was %0d at the first hit0_ready in both phases", met[0]));
        for (int phase = 0; phase < 2; phase++)
            half_rate_after_rst_n(6, phase, unused);
        half_rate_after_mbist();
        seek_watch      = 1'b0;
        lane_rush       = 1'b0;
        lane_cadence[0] = 1;
        $display("lanes_half_rate: %0d falls of ready while discarding; a discarded word waited at most %0d edges from its first offer",
                 seek_falls, seek_worst);
    endtask

    // MBIST_RUN AND trst_n OR A STOPPED tck AFTER THE FALLING EDGE IN UPDATE-IR
    // The instruction is current from the falling tck edge in Update-IR, so
    // the run must start there. trst_n from 2 to 22 ns after that edge, for
    // one tck period across the rising edge that leaves Update-IR and
    // released with tap_tms high, must leave the request alone, and so must
    // tck stopped at 0 for 6,000 clk cycles, in which the whole run ends.
    // tck is stopped for the first run after rst_n and again after other
    // runs, and the first trst_n also comes in the first run after rst_n. The
    // lanes carry traffic at every request, and a fresh copy of the case is
    // offered once they are held.
    // The TAP sees neither edge of done in a run that tck sleeps through, so
    // two of the stopped runs differ in their fail bits from the run before.
    // One follows a run with a stuck cell and must read clean, and one has a
    // stuck cell after a clean run. Both cells sit in label banks, since a
    // record that leaves before the lanes drop has not read them.
    localparam real UPDATE_TRST_OFFSETS [5] = '{2.0, 7.0, 12.0, 17.0, 22.0};
    localparam int  UPDATE_STOP_CYCLES      = 6000;
    localparam int  UPDATE_SWAP_CYCLES      = 20;
    localparam int  UPDATE_STUCK_MACROS [2] = '{9, 12};   // engine 2 label bank 1, engine 3 label bank 0

    logic [STATUS_BITS-1:0] update_status_before;       // shown at the end of the last run

    function automatic int words_taken();
        return lane_next[0] + lane_next[1] + lane_next[2] + lane_next[3];
    endfunction

    function automatic string status_fault(logic [STATUS_BITS-1:0] status, logic [STATUS_BITS-1:0] expected);
        if (status[1])
            return "still running";
        if (!status[0])
            return "not done";
        if (status[STATUS_BITS-1:2] == update_status_before[STATUS_BITS-1:2] && update_status_before !== expected)
            return "done with the fail bits of the run before";
        return "done with other fail bits";
    endfunction

    task automatic update_edge_trial(bit stop_tck, real offset_ns, int stuck_macro);
        logic [STATUS_BITS-1:0] status;
        logic [STATUS_BITS-1:0] expected;
        string                  when;
        longint                 start;
        realtime                poll_start;
        int                     edges;
        int                     words;
        bit                     held;

        if (stop_tck)
            when = $sformatf("tck stopped for %0d clk cycles after the falling edge in Update-IR of MBIST_RUN",
                             UPDATE_STOP_CYCLES);
        else
            when = $sformatf("trst_n %0.0f ns after the falling tck edge in Update-IR of MBIST_RUN", offset_ns);
        expected = STATUS_DONE;
        if (stuck_macro >= 0) begin
            when = $sformatf("%s, stuck cell in macro %0d", when, stuck_macro);
            expected[2 + stuck_macro] = 1'b1;
        end
        wait (!bist_hold);
        wait_lane_word(0, lane_length[0] / 3, 100000);

        mbist_request_edge();
        start = cycle;

        // The cell is stuck for the run alone, away from the lanes' traffic
        if (stuck_macro >= 0) begin
            sram_fault_pkg::set_stuck(macro_path(stuck_macro), 77, 12, 1'b1);
            fork
                begin
                    wait (!bist_hold);
                    sram_fault_pkg::clear_stuck();
                end
            join_none
        end
        if (stop_tck) begin
            tap_tms     = 1'b0;
            tck_running = 1'b0;
            edges       = tck_edges;
        end else begin
            #(offset_ns);
            tap_tms = 1'b1;
            trst_n  = 1'b0;
            #(tck_period_ns);
            trst_n  = 1'b1;
        end

        // Held lanes get a fresh copy of the case
        wait (cycle >= start + BIST_DROP_CYCLES);
        words = words_taken();
        wait (cycle >= start + UPDATE_SWAP_CYCLES);
        held = !(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3] || cluster_valid);
        if (held) begin
            clear_traffic();
            start_case("tap", 1'b0);
        end else begin
            fail($sformatf("%s: no run, hitN_ready %b%b%b%b at clk edge %0d after the request, and the lanes took %0d words from edge %0d on",
                           when, hit_ready[3], hit_ready[2], hit_ready[1], hit_ready[0], UPDATE_SWAP_CYCLES,
                           words_taken() - words, BIST_DROP_CYCLES));
        end

        if (stop_tck) begin
            wait (cycle >= start + UPDATE_STOP_CYCLES);
            if (tck_edges != edges)
                fail("tck was not stopped after the falling edge in Update-IR");
            if (held && bist_hold)
                fail($sformatf("%s: the lanes were still held", when));
            // A run that comes only now holds the lanes again and restarts them
            if (!held)
                fork
                    watch_bist_hold();
                join_none
            tck_running = 1'b1;
        end else begin
            tap_idle(1);
        end

        // The run ended while tck was stopped, and is still running after trst_n
        tap_instruction(IR_MBIST_STATUS);
        read_status(status);
        if (stop_tck && status !== expected)
            fail($sformatf("%s: MBIST_STATUS %h at the first read after tck ran again, %s, expected %h from the run that ended while tck was stopped, the run before showed %h",
                           when, status, status_fault(status, expected), expected, update_status_before));
        if (!stop_tck && status !== STATUS_RUNNING)
            fail($sformatf("%s: MBIST_STATUS %h at the first read after trst_n, expected running %h",
                           when, status, STATUS_RUNNING));
        poll_start = $realtime;
        while (status === STATUS_RUNNING && $realtime - poll_start < 100000.0) begin
            tap_idle(40);
            read_status(status);
        end
        if (status !== expected)
            fail($sformatf("%s: MBIST_STATUS %h %0.1f us after the first read, %s, expected %h",
                           when, status, ($realtime - poll_start) / 1000.0, status_fault(status, expected), expected));
        update_status_before = status;
        wait (!bist_hold);
        if (held && bist_held_cycles > BIST_CYCLES + BIST_HOLD_EXTRA)
            fail($sformatf("%s: the lanes were held %0d cycles, more than one run", when, bist_held_cycles));
        $display("%s: lanes low from clk edge %0d and ready again from edge %0d after the request, MBIST_STATUS %h",
                 when, bist_drop_cycles, bist_held_cycles, status);
    endtask

    task automatic run_tap_update_edge();
        start_case("tap", 1'b1);
        update_status_before = '0;
        lane_rush = 1'b1;
        tap_reset_by_tms();
        update_edge_trial(1'b1, 0.0, -1);
        update_edge_trial(1'b1, 0.0, UPDATE_STUCK_MACROS[1]);
        wait (!bist_hold);
        wait_case(100000);

        start_case("tap", 1'b1);
        update_status_before = '0;
        tap_reset_by_tms();
        foreach (UPDATE_TRST_OFFSETS[i])
            update_edge_trial(1'b0, UPDATE_TRST_OFFSETS[i], i == $size(UPDATE_TRST_OFFSETS) - 1 ? UPDATE_STUCK_MACROS[0] : -1);
        update_edge_trial(1'b1, 0.0, -1);
        wait (!bist_hold);
        wait_case(100000);
        lane_rush = 1'b0;
        $display("tap_update_edge: %0d restarts, %0d records, %0d trailers", restart_count, records_seen, trailers_seen);
    endtask

    // MBIST_STATUS AROUND THE END OF A RUN
    // Every Capture-DR of MBIST_STATUS from two tck cycles before the end of
    // a clean run to four after it reads running or done, at tck periods of
    // 50, 101 and 151 ns. The end is the clk edge before the lanes are ready
    // again. The first run at each period finds it in clk edges from the
    // request; in each later run tck is stopped well before the end and
    // started again so that its rising edges fall at the point of the sweep
    // and run freely through the end. Every run also takes the earliest
    // capture that the TAP allows after Update-IR of MBIST_RUN, which must
    // read running and not the done of the run before it.
    localparam int  SWEEP_POINTS      = 12;     // captures a period
    localparam int  SWEEP_LEAD        = 8;      // free tck cycles from the restart of tck to the capture
    localparam real SWEEP_MARGIN_NS   = 15.0;   // about two clk cycles on each side of the end
    localparam real SWEEP_PERIODS [3] = '{50.0, 101.0, 151.0};

    // From the falling tck edge in Update-IR of MBIST_RUN, with tap_tms still
    // high, straight through an IR scan of MBIST_STATUS to its Capture-DR.
    task automatic earliest_status(output logic [STATUS_BITS-1:0] status);
        logic [3:0]  captured;
        logic [63:0] value;
        bit          tdo;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 3, IR_MBIST_STATUS[i], tdo);
            captured[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
        tap_shift_dr(STATUS_BITS, 64'h0, value);
        status = value[STATUS_BITS-1:0];
    endtask

    task automatic set_tck_period(real period_ns);
        @(negedge tck);
        tck_running = 1'b0;
        #(tck_period_ns / 2.0 + 1.0);
        tck_period_ns = period_ns;
        tck_running   = 1'b1;
    endtask

    int sweep_read [3];                         // running, done, other
    int sweep_side [2];                         // captures before and after the end

    // One run. While end_edges is negative, the run only finds the end in
    // clk edges from the request, for the runs that follow.
    task automatic sweep_run(input real point, inout longint end_edges);
        logic [STATUS_BITS-1:0] status;
        logic [63:0]            value;
        longint                 start;
        realtime                start_edge;
        realtime                target;
        realtime                resume;
        realtime                end_time;
        real                    offset_ns;
        real                    early_ns;
        int                     base;

        wait (!bist_hold);
        mbist_request_edge();
        start      = cycle;
        start_edge = clk_edge_time;
        earliest_status(status);
        early_ns = last_capture_time - request_time;
        if (status !== STATUS_RUNNING)
            fail($sformatf("MBIST_STATUS %h at the earliest capture after Update-IR of MBIST_RUN, %0.0f ns after its falling tck edge, expected running %h",
                           status, early_ns, STATUS_RUNNING));

        if (end_edges < 0) begin
            mbist_wait(status, 100);
            if (status !== STATUS_DONE)
                fail($sformatf("BIST failed on the design: status %h", status));
            wait (!bist_hold);
            end_edges = hold_end_cycle - 1 - start;
            $display("status_sweep: tck %0.0f ns, the run ends at clk edge %0d after the request, the earliest capture came %0.0f ns after it",
                     tck_period_ns, end_edges, early_ns);
            return;
        end

        target = start_edge + real'(end_edges) * clk_period_ns + point * tck_period_ns;
        @(negedge tck);
        tck_running = 1'b0;
        resume      = target - real'(SWEEP_LEAD) * tck_period_ns;
        if (resume < $realtime + tck_period_ns)
            fail($sformatf("status_sweep: no room to restart tck ahead of the capture at %0.1f ns", target));
        else
            #(resume - $realtime);
        base        = tck_edges;
        tck_running = 1'b1;
        wait (tck_edges == base + SWEEP_LEAD - 2);
        tap_shift_dr(STATUS_BITS, 64'h0, value);
        status = value[STATUS_BITS-1:0];
        wait (!bist_hold);

        end_time  = start_edge + real'(hold_end_cycle - 1 - start) * clk_period_ns;
        offset_ns = last_capture_time - end_time;
        $display("status_sweep: tck %0.0f ns, capture %0.1f ns (%0.2f tck cycles) from the end of the run: %h",
                 tck_period_ns, offset_ns, offset_ns / tck_period_ns, status);
        if (last_capture_time - target > 0.01 || target - last_capture_time > 0.01)
            fail($sformatf("status_sweep: capture at %0.3f ns, planned at %0.3f ns", last_capture_time, target));
        if (status === STATUS_RUNNING)
            sweep_read[0]++;
        else if (status === STATUS_DONE)
            sweep_read[1]++;
        else
            sweep_read[2]++;
        if (offset_ns < 0.0)
            sweep_side[0]++;
        else
            sweep_side[1]++;
        if (status !== STATUS_RUNNING && status !== STATUS_DONE)
            fail($sformatf("MBIST_STATUS captured %h at tck %0.0f ns, %0.1f ns (%0.2f tck cycles) from the end of the run, expected %h (running) or %h (done)",
                           status, tck_period_ns, offset_ns, offset_ns / tck_period_ns, STATUS_RUNNING, STATUS_DONE));
        else if (offset_ns < -SWEEP_MARGIN_NS && status !== STATUS_RUNNING)
            fail($sformatf("MBIST_STATUS captured %h %0.1f ns before the end of the run, expected running", status, -offset_ns));
        else if (offset_ns > 3.0 * tck_period_ns + SWEEP_MARGIN_NS && status !== STATUS_DONE)
            fail($sformatf("MBIST_STATUS captured %h %0.1f ns after the end of the run, more than three tck cycles, expected done",
                           status, offset_ns));
    endtask

    task automatic run_status_sweep();
        longint end_edges;

        reset_for_case();
        tap_reset_by_tms();
        foreach (SWEEP_PERIODS[p]) begin
            set_tck_period(SWEEP_PERIODS[p]);
            sweep_read = '{0, 0, 0};
            sweep_side = '{0, 0};
            end_edges  = -1;
            sweep_run(0.0, end_edges);
            for (int k = 0; k < SWEEP_POINTS; k++)
                sweep_run(-2.0 + 6.0 * real'(k) / real'(SWEEP_POINTS - 1) + 0.3 / tck_period_ns, end_edges);
            $display("status_sweep: tck %0.0f ns, %0d captures before the end and %0d after, %0d read running, %0d done, %0d neither",
                     tck_period_ns, sweep_side[0], sweep_side[1], sweep_read[0], sweep_read[1], sweep_read[2]);
            if (sweep_side[0] == 0 || sweep_side[1] == 0 || sweep_read[0] == 0 || sweep_read[1] == 0)
                fail($sformatf("status_sweep: tck %0.0f ns, the captures did not reach both sides of the end", tck_period_ns));
        end
        set_tck_period(TCK_PERIOD_NS);
    endtask

    // A SECOND MBIST_RUN AT THE END OF A RUN
    // The falling tck edge in Update-IR of a second MBIST_RUN is placed from
    // 30 ns before to 110 ns after the clk edge at which the first run sets
    // done, with tck stopped at 0 in Run-Test/Idle and started again ahead of
    // it. The clk side takes a request at the third clk edge after that tck
    // edge and ignores it while a run is in progress, up to and including the
    // edge that sets done, so a request more than two clk periods ahead of
    // that edge is ignored and every later one starts a second run.
    // MBIST_STATUS is read 1,500 clk cycles after the request, where it must
    // show running through a second run and the first run's result otherwise,
    // and again four tck cycles after a second run has ended. One of the two
    // runs of every point has a stuck cell.
    localparam int  REQUEST_POINTS   = 32;
    localparam real REQUEST_FIRST_NS = -30.0;
    localparam real REQUEST_LAST_NS  = 110.0;
    localparam real REQUEST_LEAD     = 9.5;    // tck cycles from the restart of tck to the request
    localparam int  REQUEST_READ     = 1500;   // clk cycles from the request to the first read

    function automatic logic [STATUS_BITS-1:0] run_result(int stuck_macro);
        logic [STATUS_BITS-1:0] status;
        status = STATUS_DONE;
        if (stuck_macro >= 0)
            status[2 + stuck_macro] = 1'b1;
        return status;
    endfunction

    // A stuck cell is set at the request of its run and cleared at the next
    // request, by which time its run has read the cell for the last time.
    function automatic void request_stuck(int stuck_macro);
        sram_fault_pkg::clear_stuck();
        if (stuck_macro >= 0)
            sram_fault_pkg::set_stuck(macro_path(stuck_macro), 77, 12, 1'b1);
    endfunction

    // The lanes last seen ready again must be those of the run from START.
    function automatic void check_run_end(string when, longint start, longint end_edges);
        if (hold_end_cycle - 1 - start != end_edges)
            fail($sformatf("request_sweep: %s: the lanes were ready again %0d clk edges after the request of the run, expected %0d",
                           when, hold_end_cycle - start, end_edges + 1));
    endfunction

    task automatic read_after_second(longint start, longint end_edges, real offset_ns,
                                     logic [STATUS_BITS-1:0] expected, logic [STATUS_BITS-1:0] previous);
        logic [STATUS_BITS-1:0] status;
        string                  when;
        when = $sformatf("second MBIST_RUN %0.1f ns from the end of the first run", offset_ns);
        wait (cycle > start + end_edges);
        tap_idle(4);
        check_run_end(when, start, end_edges);
        read_status(status);
        update_status_before = previous;
        $display("request_sweep: %s: MBIST_STATUS %h after the second run", when, status);
        if (status !== expected)
            fail($sformatf("request_sweep: %s: MBIST_STATUS %h after the second run, %s, expected %h",
                           when, status, status_fault(status, expected), expected));
    endtask

    task automatic run_request_sweep();
        logic [STATUS_BITS-1:0] status;
        logic [STATUS_BITS-1:0] first_result;
        logic [STATUS_BITS-1:0] second_result;
        longint                 end_edges;
        longint                 first_start;
        realtime                first_edge;
        longint                 second_start;
        realtime                second_edge;
        real                    second_offset_ns;
        bit                     second_open;        // a second run not yet read after its end
        int                     ignored;
        int                     started;

        // End of a run in clk edges from its request
        end_edges = -1;
        sweep_run(0.0, end_edges);

        ignored     = 0;
        started     = 0;
        second_open = 1'b0;
        for (int i = 0; i < REQUEST_POINTS; i++) begin
            int      point;
            real     offset_ns;
            bit      ignore;
            int      first_macro;
            int      second_macro;
            string   when;
            realtime target;
            realtime resume;
            longint  request;

            // The points alternate from the two ends of the sweep, so that
            // every ignored request follows a second run, which serves as its
            // first run.
            point        = i % 2 == 0 ? REQUEST_POINTS - 1 - i / 2 : i / 2;
            offset_ns    = REQUEST_FIRST_NS + (REQUEST_LAST_NS - REQUEST_FIRST_NS) * real'(point) / real'(REQUEST_POINTS - 1);
            ignore       = offset_ns < -2.0 * clk_period_ns;
            first_macro  = point % 2 == 1 ? point % 18 : -1;
            second_macro = point % 2 == 0 && !ignore ? point % 18 : -1;
            when         = $sformatf("second MBIST_RUN %0.1f ns from the end of the first run", offset_ns);

            // First run
            if (second_open && ignore) begin
                first_start  = second_start;
                first_edge   = second_edge;
                first_result = second_result;
            end else begin
                if (second_open)
                    read_after_second(second_start, end_edges, second_offset_ns, second_result, first_result);
                wait (!bist_hold);
                mbist_request_edge();
                tap_tms      = 1'b0;
                first_start  = cycle;
                first_edge   = clk_edge_time;
                first_result = run_result(first_macro);
                request_stuck(first_macro);
            end
            second_open = 1'b0;

            // Second request
            // An ignored request gets no watch of the lanes, which would take
            // it for a run that never held them.
            target = first_edge + real'(end_edges) * clk_period_ns + offset_ns;
            @(negedge tck);
            tck_running = 1'b0;
            resume      = target - REQUEST_LEAD * tck_period_ns;
            if (resume < $realtime + tck_period_ns)
                fail($sformatf("request_sweep: no room to restart tck ahead of the request at %0.1f ns", target));
            else
                #(resume - $realtime);
            tck_running = 1'b1;
            if (ignore) begin
                shift_to_update_ir(IR_MBIST_RUN);
                @(negedge tck);
            end else begin
                mbist_request_edge();
            end
            tap_tms = 1'b0;
            request = cycle;
            request_stuck(second_macro);
            if ($realtime - target > 0.01 || target - $realtime > 0.01)
                fail($sformatf("request_sweep: request at %0.3f ns, planned at %0.3f ns", $realtime, target));

            if (ignore) begin
                wait (cycle >= request + BIST_HOLD_SEEN);
                check_run_end(when, first_start, end_edges);
                if (!(hit_ready[0] || hit_ready[1] || hit_ready[2] || hit_ready[3]))
                    fail($sformatf("request_sweep: %s, which a run in progress ignores: the lanes were held again", when));
            end else begin
                second_open      = 1'b1;
                second_start     = request;
                second_edge      = clk_edge_time;
                second_offset_ns = offset_ns;
                second_result    = run_result(second_macro);
            end

            // Read during a second run
            wait (cycle >= request + REQUEST_READ);
            tap_instruction(IR_MBIST_STATUS);
            read_status(status);
            if (ignore) begin
                ignored++;
                $display("request_sweep: %s, ignored: MBIST_STATUS %h", when, status);
                if (status !== first_result)
                    fail($sformatf("request_sweep: %s, which a run in progress ignores: MBIST_STATUS %h, expected the first run's %h",
                                   when, status, first_result));
            end else begin
                started++;
                $display("request_sweep: %s, which ends in %h: MBIST_STATUS %h during the second run", when, first_result, status);
                if (status !== STATUS_RUNNING)
                    fail($sformatf("request_sweep: %s: MBIST_STATUS %h while the second run holds the lanes, expected running %h",
                                   when, status, STATUS_RUNNING));
            end
        end
        if (second_open)
            read_after_second(second_start, end_edges, second_offset_ns, second_result, first_result);
        sram_fault_pkg::clear_stuck();

        $display("request_sweep: %0d points, %0d requests ignored, %0d second runs", REQUEST_POINTS, ignored, started);
        if (ignored == 0 || started == 0)
            fail("request_sweep: the requests did not reach both sides of the end of a run");
    endtask

    // WATCHDOG
    initial begin
        real limit_us;
        limit_us = 5000.0;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s not finished after %0.0f us", test_name, limit_us));
        $display("BENCH FAIL");
        $finish;
    end

    // MAIN
    initial begin
        $timeformat(-9, 3, " ns", 0);
        test_name = "";
        seed      = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("source_gap=%d", source_gap));
        void'($value$plusargs("cases=%s", case_root));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        if (random_state == 0)
            random_state = 1;

        rst_n         = 1'b0;
        trst_n        = 1'b0;
        tap_tms       = 1'b1;
        tap_tdi       = 1'b0;
        cluster_ready = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            hit_valid[lane] = 1'b0;
            hit_data[lane]  = '0;
        end


        // A random start keeps both resets high at time zero, so that their
        // fall acts on the random state.
        if (test_name == "random" && seed == 2) begin
            rst_n     = 1'b1;
            trst_n    = 1'b1;
            checks_on = 1'b0;
            sram_fault_pkg::access_check = 1'b0;
        end

        $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

        case (test_name)
            "workload":        run_workload();
            "random":          run_random();
            "exhaust":         run_exhaust();
            "edges":           run_plain("edges");
            "config":          run_config();
            "merge":           run_merge();
            "reset_clk":       run_reset_clk();
            "tap":             run_tap();

            // The bench may have twelve runs, so some checks share a run with
            // another of their kind.
            "lanes": begin
                run_lanes();
                run_lanes_half_rate();
            end

            "reset_tap": begin
                run_reset_tap();
                run_tap_update_edge();
            end

            "status_sweep": begin
                run_status_sweep();
                run_request_sweep();
            end

            default:           fail($sformatf("unknown run '%s'", test_name));
        endcase

        checks_on = 1'b0;
        if (restart_pending && !lanes_empty())
            fail("the lanes never realigned after the last restart");
        $display("run %s: %0d records, %0d trailers, %0d cycles, %0d errors", test_name, records_seen,
                 trailers_seen, cycle, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
