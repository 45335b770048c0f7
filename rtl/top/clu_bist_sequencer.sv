// Memory BIST sequencer: takes the TAP request, holds the data path and collects the result.
module clu_bist_sequencer (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            run_request,       // tck domain
    output logic            run_acknowledge,

    output logic            bist_start,
    input  logic [3:0]      engine_done,
    input  logic [3:0][3:0] engine_fail,
    input  logic            queue_done,
    input  logic [1:0]      queue_fail,

    output logic            hold_n,            // low holds the data path in reset

    output logic            status_done,
    output logic [17:0]     status_fail
);

    typedef enum logic [1:0] {
        IDLE,
        ENTER,
        TEST,
        LEAVE
    } state_t;

    localparam logic [1:0] ENTER_CYCLES = 2'd2;
    localparam logic [1:0] LEAVE_CYCLES = 2'd3;

    // REQUEST
    // The acknowledge follows the synchronized request, so a run starts on
    // its rising edge only.
    logic request_sync;
    logic new_request;

    sync_2ff u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (run_request),
        .q     (request_sync)
    );

    assign new_request = request_sync && !run_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_acknowledge <= 1'b0;
        end else begin
            run_acknowledge <= request_sync;
        end
    end

    // SEQUENCE
    // A request during a run is acknowledged and dropped. A request that
    // starts a run clears done at the edge that acknowledges it, which the
    // TAP relies on.
    state_t     state;
    logic [1:0] wait_count;
    logic       all_done;

    assign all_done = (engine_done == 4'hF) && queue_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            wait_count     <= 2'd0;
            bist_start     <= 1'b0;
            hold_n         <= 1'b1;
            status_done    <= 1'b0;
            status_fail    <= 18'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (new_request) begin
                        state          <= ENTER;
                        wait_count     <= ENTER_CYCLES;
                        hold_n         <= 1'b0;
                        status_done    <= 1'b0;
                        status_fail    <= 18'd0;
                    end
                end

                ENTER: begin
                    if (wait_count == 2'd0) begin
                        state      <= TEST;
                        bist_start <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end

                TEST: begin
                    if (all_done) begin
                        state       <= LEAVE;
                        wait_count  <= LEAVE_CYCLES;
                        bist_start  <= 1'b0;
                        status_fail <= {queue_fail, engine_fail[3], engine_fail[2], engine_fail[1], engine_fail[0]};
                    end
                end

                default: begin
                    if (wait_count == 2'd0) begin
                        state          <= IDLE;
                        hold_n         <= 1'b1;
                        status_done    <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
            endcase
        end
    end

endmodule
