// Charge accumulator: root resolution, merges, folds and record bank access.
module engine_accumulator
    import clu_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    // Labeled hit from the labeler
    input  logic                   l2_labeled,
    input  logic                   l2_new,
    input  logic [LABEL_BITS-1:0]  l2_new_label,
    input  logic                   l2_u_valid,
    input  logic                   l2_v_valid,
    input  logic                   l2_page,
    input  logic [8:0]             l2_col,
    input  logic [8:0]             l2_row,
    input  logic [3:0]             l2_charge,
    input  logic [LABEL_BITS-1:0]  u_root,
    input  logic [LABEL_BITS-1:0]  v_root,

    // Table updates
    output logic                   touch,
    output logic [LABEL_BITS-1:0]  touch_root,
    output logic                   merge,
    output logic [LABEL_BITS-1:0]  merge_loser,

    // Fold queue
    output logic                   fold_push,
    output logic                   fold_pop,
    input  logic                   fold_valid,
    input  logic                   fold_page,
    input  logic [LABEL_BITS-1:0]  fold_survivor,
    input  logic [LABEL_BITS-1:0]  fold_loser,
    output logic                   fold_in_flight,

    // Record banks, both halves on the same address
    output logic                   port_a_read,
    output logic [KEY_BITS-1:0]    port_a_addr,
    input  record_t                port_a_data,
    output logic                   port_b_read,
    output logic                   port_b_write,
    output logic [KEY_BITS-1:0]    port_b_addr,
    output record_t                port_b_wdata,
    input  record_t                port_b_data,

    // Close reads take the ports that the accumulator leaves free
    output logic                   port_a_free,
    output logic                   port_b_free,
    input  logic                   close_read,
    input  logic                   close_port_b,
    input  logic [KEY_BITS-1:0]    close_key,

    // Newest copies, for the closer
    output logic                   acc_valid_next,
    output logic [KEY_BITS-1:0]    acc_key_next,
    output logic                   acc_write,
    output logic [KEY_BITS-1:0]    acc_key,
    output logic                   write1_valid,
    output logic [KEY_BITS-1:0]    write1_key,
    output record_t                acc_data,
    output record_t                write1_data,
    output record_t                write2_data
);

    // OPERATION STAGES
    // Stage 0 issues the reads, stage 2 sees the read data and stage 3 adds
    // into the accumulator register.
    logic                  a0_valid;
    logic                  a0_hit;
    logic                  a0_new;
    logic                  a0_cont;
    logic [KEY_BITS-1:0]   a0_key;
    logic                  a0_base_read;
    logic                  a0_base_b;
    logic                  a0_loser;
    logic                  a0_loser_b;
    logic [KEY_BITS-1:0]   a0_loser_key;
    logic [8:0]            a0_col;
    logic [8:0]            a0_row;
    logic [3:0]            a0_charge;

    logic                  a1_valid;
    logic                  a1_hit;
    logic                  a1_new;
    logic                  a1_cont;
    logic [KEY_BITS-1:0]   a1_key;
    logic                  a1_base_b;
    logic                  a1_loser;
    logic                  a1_loser_b;
    logic [KEY_BITS-1:0]   a1_a_key;
    logic [KEY_BITS-1:0]   a1_b_key;
    record_t               a1_hit_record;

    fetch_t                a2_a_source;
    fetch_t                a2_b_source;

    logic                  a2_valid;
    logic                  a2_hit;
    logic                  a2_new;
    logic                  a2_cont;
    logic [KEY_BITS-1:0]   a2_key;
    logic                  a2_base_b;
    logic                  a2_loser;
    logic                  a2_loser_b;
    record_t               a2_hit_record;

    logic                  a3_valid;
    logic                  a3_new;
    logic                  a3_cont;
    logic [KEY_BITS-1:0]   a3_key;
    record_t               a3_full;
    record_t               a3_delta;

    // Key of the latest operation issued, which the accumulator will hold
    // when the next one arrives
    logic                  run_valid;
    logic [KEY_BITS-1:0]   run_key;

    // PORT B FORECAST
    // Port B writes the accumulator back when an operation with another key
    // reaches stage 3. The write of the next edge is known one cycle ahead.
    logic                  acc_valid;
    logic                  port_b_taken;

    assign acc_valid_next = a3_valid || acc_valid;
    assign acc_key_next   = a3_valid ? a3_key : acc_key;
    assign port_b_taken   = a2_valid && acc_valid_next && (a2_key != acc_key_next);

    // ROOT RESOLUTION
    // A merge keeps the root of the running operation, so that root is never
    // folded away while its latest record is still in the pipeline.
    logic [KEY_BITS-1:0]   u_key;
    logic [KEY_BITS-1:0]   v_key;
    logic                  u_run;
    logic                  v_run;
    logic                  two_roots;
    logic                  cont;
    logic [LABEL_BITS-1:0] survivor;
    logic [LABEL_BITS-1:0] loser;

    assign u_key     = {l2_page, u_root};
    assign v_key     = {l2_page, v_root};
    assign u_run     = run_valid && (run_key == u_key);
    assign v_run     = run_valid && (run_key == v_key);
    assign two_roots = l2_u_valid && l2_v_valid && (u_root != v_root);

    always_comb begin
        if (l2_new) begin
            survivor = l2_new_label;
            cont     = 1'b0;
        end else if (two_roots) begin
            survivor = v_run ? v_root : u_root;
            cont     = u_run || v_run;
        end else if (l2_u_valid) begin
            survivor = u_root;
            cont     = u_run;
        end else begin
            survivor = v_root;
            cont     = v_run;
        end
    end

    assign loser = v_run ? u_root : v_root;

    assign touch       = l2_labeled;
    assign touch_root  = survivor;
    assign merge       = l2_labeled && !l2_new && two_roots;
    assign merge_loser = loser;

    // A merge whose loser has no port left waits in the fold queue
    assign fold_push = merge && !cont && port_b_taken;

    // Folds from the queue use cycles without a hit
    logic fold_cont;

    assign fold_cont = run_valid && (run_key == {fold_page, fold_survivor});
    assign fold_pop  = !l2_labeled && fold_valid && (fold_cont || !port_b_taken);

    // STAGE 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a0_valid  <= 1'b0;
            run_valid <= 1'b0;
            run_key   <= '0;
        end else begin
            a0_valid <= l2_labeled || fold_pop;
            if (l2_labeled) begin
                run_valid <= 1'b1;
                run_key   <= {l2_page, survivor};
            end else if (fold_pop) begin
                run_valid <= 1'b1;
                run_key   <= {fold_page, fold_survivor};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (l2_labeled) begin
            a0_hit       <= 1'b1;
            a0_new       <= l2_new;
            a0_cont      <= cont;
            a0_key       <= {l2_page, survivor};
            a0_base_read <= !l2_new && !cont;
            a0_base_b    <= 1'b0;
            a0_loser     <= merge && (cont || !port_b_taken);
            a0_loser_b   <= !cont;
            a0_loser_key <= {l2_page, loser};
        end else begin
            a0_hit       <= 1'b0;
            a0_new       <= 1'b0;
            a0_cont      <= fold_cont;
            a0_key       <= {fold_page, fold_survivor};
            a0_base_read <= !fold_cont;
            a0_base_b    <= 1'b1;
            a0_loser     <= 1'b1;
            a0_loser_b   <= 1'b0;
            a0_loser_key <= {fold_page, fold_loser};
        end
        a0_col    <= l2_col;
        a0_row    <= l2_row;
        a0_charge <= l2_charge;
    end

    // PORTS
    logic                op_read_a;
    logic                op_read_b;
    logic [KEY_BITS-1:0] op_a_key;
    logic [KEY_BITS-1:0] op_b_key;

    assign op_read_a = a0_valid && ((a0_base_read && !a0_base_b) || (a0_loser && !a0_loser_b));
    assign op_read_b = a0_valid && ((a0_base_read && a0_base_b) || (a0_loser && a0_loser_b));
    assign op_a_key  = (a0_base_read && !a0_base_b) ? a0_key : a0_loser_key;
    assign op_b_key  = (a0_base_read && a0_base_b) ? a0_key : a0_loser_key;
    assign acc_write = a3_valid && acc_valid && (a3_key != acc_key);

    assign port_a_free = !op_read_a;
    assign port_b_free = !op_read_b && !acc_write;

    assign port_a_read  = op_read_a || (close_read && !close_port_b);
    assign port_a_addr  = op_read_a ? op_a_key : close_key;
    assign port_b_write = acc_write;
    assign port_b_read  = op_read_b || (close_read && close_port_b);
    assign port_b_addr  = acc_write ? acc_key : (op_read_b ? op_b_key : close_key);
    assign port_b_wdata = acc_data;

    // A fold on its way holds every close until it has reached stage 2
    assign fold_in_flight = (a0_valid && !a0_hit) || (a1_valid && !a1_hit);

    // STAGE 1
    record_t hit_record;

    always_comb begin
        hit_record.charge    = {6'd0, a0_charge};
        hit_record.count     = 6'd1;
        hit_record.sum_row   = 19'(a0_charge * a0_row);
        hit_record.sum_col   = 19'(a0_charge * a0_col);
        hit_record.first_col = a0_col;
        hit_record.sat       = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
            a2_valid <= 1'b0;
            a3_valid <= 1'b0;
        end else begin
            a1_valid <= a0_valid;
            a2_valid <= a1_valid;
            a3_valid <= a2_valid;
        end
    end

    fetch_t a1_a_source;
    fetch_t a1_b_source;

    engine_record_fetch u_fetch_a (
        .key          (a1_a_key),
        .acc_valid    (acc_valid_next),
        .acc_key      (acc_key_next),
        .write1_valid (acc_write),
        .write1_key   (acc_key),
        .write2_valid (write1_valid),
        .write2_key   (write1_key),
        .source       (a1_a_source)
    );

    engine_record_fetch u_fetch_b (
        .key          (a1_b_key),
        .acc_valid    (acc_valid_next),
        .acc_key      (acc_key_next),
        .write1_valid (acc_write),
        .write1_key   (acc_key),
        .write2_valid (write1_valid),
        .write2_key   (write1_key),
        .source       (a1_b_source)
    );

    always_ff @(posedge clk) begin
        a2_a_source   <= a1_a_source;
        a2_b_source   <= a1_b_source;
        a1_hit        <= a0_hit;
        a1_new        <= a0_new;
        a1_cont       <= a0_cont;
        a1_key        <= a0_key;
        a1_base_b     <= a0_base_b;
        a1_loser      <= a0_loser;
        a1_loser_b    <= a0_loser_b;
        a1_a_key      <= op_a_key;
        a1_b_key      <= op_b_key;
        a1_hit_record <= hit_record;

        a2_hit        <= a1_hit;
        a2_new        <= a1_new;
        a2_cont       <= a1_cont;
        a2_key        <= a1_key;
        a2_base_b     <= a1_base_b;
        a2_loser      <= a1_loser;
        a2_loser_b    <= a1_loser_b;
        a2_hit_record <= a1_hit_record;
    end

    // STAGE 2
    record_t fetched_a;
    record_t fetched_b;
    record_t delta;

    assign fetched_a = record_pick(a2_a_source, port_a_data, acc_data, write1_data, write2_data);
    assign fetched_b = record_pick(a2_b_source, port_b_data, acc_data, write1_data, write2_data);

    // The sum for a root taken from a read is finished here, so that only a
    // run on the accumulator's own root adds in stage 3, and its loop holds
    // one adder and no choice ahead of it.
    record_t hit_part;
    record_t loser_part;
    record_t base_record;
    record_t full;

    assign hit_part     = a2_hit ? a2_hit_record : RECORD_EMPTY;
    assign loser_part   = a2_loser ? (a2_loser_b ? fetched_b : fetched_a) : RECORD_EMPTY;
    assign base_record  = a2_base_b ? fetched_b : fetched_a;
    assign delta        = record_add(hit_part, loser_part);
    assign full         = record_add3(base_record, hit_part, loser_part);

    always_ff @(posedge clk) begin
        a3_new   <= a2_new;
        a3_cont  <= a2_cont;
        a3_key   <= a2_key;
        a3_full  <= full;
        a3_delta <= delta;
    end

    // STAGE 3
    record_t acc_next;
    record_t acc_sum;

    assign acc_sum = record_add(acc_data, a3_delta);

    always_comb begin
        if (a3_new) begin
            acc_next = a3_delta;
        end else if (a3_cont) begin
            acc_next = acc_sum;
        end else begin
            acc_next = a3_full;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid    <= 1'b0;
            acc_key      <= '0;
            write1_valid <= 1'b0;
            write1_key   <= '0;
        end else begin
            if (a3_valid) begin
                acc_valid <= 1'b1;
                acc_key   <= a3_key;
            end
            write1_valid <= acc_write;
            write1_key   <= acc_key;
        end
    end

    always_ff @(posedge clk) begin
        if (a3_valid) begin
            acc_data <= acc_next;
        end
        write1_data <= acc_data;
        write2_data <= write1_data;
    end

    // INVARIANTS
    // Checked at the falling edge, when every register has settled, so that a
    // reset held from time zero has cleared the state before the first check.
    always @(negedge clk) begin
        port_b_single : assert (!(acc_write && op_read_b));
        cont_in_acc : assert (!(a3_valid && a3_cont && !(acc_valid && (acc_key == a3_key))));
        close_port_free : assert (!(close_read && (close_port_b ? !port_b_free : !port_a_free)));
    end

endmodule
