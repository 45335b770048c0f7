// Queue of record folds left over from merges that found no free port.
module engine_fold_queue
    import clu_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   push,
    input  logic                   push_page,
    input  logic [LABEL_BITS-1:0]  push_survivor,
    input  logic [LABEL_BITS-1:0]  push_loser,

    // The pending merge of the table retargets every queued fold into its loser
    input  logic                   merge,
    input  logic [LABEL_BITS-1:0]  merge_survivor,
    input  logic [LABEL_BITS-1:0]  merge_loser,

    input  logic                   pop,
    output logic                   head_valid,
    output logic                   head_page,
    output logic [LABEL_BITS-1:0]  head_survivor,
    output logic [LABEL_BITS-1:0]  head_loser,

    output logic [3:0]             count
);

    localparam int PTR_BITS = $clog2(FOLD_DEPTH);

    logic [FOLD_DEPTH-1:0] valid;
    logic                  page [FOLD_DEPTH];
    logic [LABEL_BITS-1:0] survivor [FOLD_DEPTH];
    logic [LABEL_BITS-1:0] loser [FOLD_DEPTH];
    logic [PTR_BITS-1:0]   head;
    logic [PTR_BITS-1:0]   tail;

    assign head_valid    = valid[head];
    assign head_page     = page[head];
    assign head_survivor = (merge && (survivor[head] == merge_loser)) ? merge_survivor : survivor[head];
    assign head_loser    = loser[head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            head  <= '0;
            tail  <= '0;
            count <= 4'd0;
        end else begin
            if (push) begin
                valid[tail] <= 1'b1;
                tail        <= tail + 1'b1;
            end
            if (pop) begin
                valid[head] <= 1'b0;
                head        <= head + 1'b1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < FOLD_DEPTH; i++) begin
            if (push && (tail == PTR_BITS'(i))) begin
                page[i]     <= push_page;
                survivor[i] <= push_survivor;
                loser[i]    <= push_loser;
            end else if (merge && (survivor[i] == merge_loser)) begin
                survivor[i] <= merge_survivor;
            end
        end
    end

    // INVARIANTS
    // Checked at the falling edge, when every register has settled, so that a
    // reset held from time zero has cleared the state before the first check.
    always @(negedge clk) begin
        fold_no_overflow : assert (!(push && !pop && (count == 4'(FOLD_DEPTH))));
        fold_pop_valid : assert (!(pop && !head_valid));
    end

endmodule
