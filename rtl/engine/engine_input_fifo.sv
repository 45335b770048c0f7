// Eight-word lane FIFO in flops, with a registered ready.
module engine_input_fifo
    import clu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] hit_data,
    input  logic        hit_valid,
    output logic        hit_ready,

    output logic        head_valid,
    output logic [31:0] head_data,
    input  logic        pop,

    input  logic        event_drained    // end-of-event word sent
);

    localparam int DEPTH = 8;

    logic [31:0] entries [DEPTH];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [3:0]  count;
    logic [1:0]  events_open;    // markers taken whose end-of-event word is not sent

    logic        push;
    logic        push_marker;
    logic [3:0]  count_next;
    logic [1:0]  events_open_next;

    assign push        = hit_valid & hit_ready;
    assign push_marker = push && (hit_data[LANE_KIND_MSB -: 2] == KIND_MARKER);

    assign count_next       = count + {3'd0, push} - {3'd0, pop};
    assign events_open_next = events_open + {1'b0, push_marker} - {1'b0, event_drained};

    assign head_valid = (count != 4'd0);
    assign head_data  = entries[read_ptr];

    // STORAGE
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_ptr] <= hit_data;
        end
    end

    // POINTERS AND READY
    // A second marker in the FIFO ends event e+1 while the page of event e may
    // still drain, so the first word of event e+2 waits for the end-of-event
    // word of event e.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr   <= 3'd0;
            read_ptr    <= 3'd0;
            count       <= 4'd0;
            events_open <= 2'd0;
            hit_ready   <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end
            count       <= count_next;
            events_open <= events_open_next;
            hit_ready   <= (count_next < 4'(DEPTH)) && (events_open_next < 2'd2);
        end
    end

endmodule
