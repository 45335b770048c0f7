// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST_RUN and MBIST_STATUS.
module clu_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    input  logic        status_rst_n,      // rst_n, synchronized to tck
    output logic        run_request,
    input  logic        run_acknowledge,   // clk domain
    input  logic        bist_done,         // clk domain
    input  logic [17:0] bist_fail          // clk domain, stable while bist_done
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
    localparam logic [31:0] IDCODE          = 32'h3C1D_0001;

    // VERSION
    // Each version bit of the IDCODE comes from a tie cell of its own, so
    // that a revision made in metal alone can carry its own number.
    logic [3:0] version;

    tie_cell #(.VALUE(IDCODE[28])) u_version_0 (
        .value (version[0])
    );

    tie_cell #(.VALUE(IDCODE[29])) u_version_1 (
        .value (version[1])
    );

    tie_cell #(.VALUE(IDCODE[30])) u_version_2 (
        .value (version[2])
    );

    tie_cell #(.VALUE(IDCODE[31])) u_version_3 (
        .value (version[3])
    );

    // CONTROLLER
    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // INSTRUCTION REGISTER
    // The shifted instruction becomes current at the falling edge in
    // Update-IR, as IEEE 1149.1 has it.
    logic [3:0] instruction;
    logic [3:0] ir_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // RUN REQUEST
    // Four-phase handshake. The request is made at the falling edge in
    // Update-IR, where the instruction becomes current, and stays up until
    // the clk side has acknowledged it. An Update-IR while the acknowledge is
    // still up is ignored, so one Update-IR never starts two runs. trst_n
    // leaves a request that has been made alone.
    logic acknowledge_sync;
    logic request_made;

    sync_2ff u_sync_acknowledge (
        .clk   (tck),
        .rst_n (status_rst_n),
        .d     (run_acknowledge),
        .q     (acknowledge_sync)
    );

    assign request_made = (state == UPDATE_IR) && (ir_shift == IR_MBIST_RUN) && !acknowledge_sync;

    always_ff @(negedge tck or negedge status_rst_n) begin
        if (!status_rst_n) begin
            run_request <= 1'b0;
        end else if (acknowledge_sync) begin
            run_request <= 1'b0;
        end else if (request_made) begin
            run_request <= 1'b1;
        end
    end

    // STATUS COPY
    // The status follows the TAP's own request: running from the request
    // until the clk side has taken it and then reported done. The clk side
    // clears done at the edge at which it acknowledges, so done is read only
    // once the acknowledge has been seen, and is then the new run's even when
    // tck stopped through the whole run. The fail bits are taken with it,
    // while the clk side holds them. rst_n clears done_copy at once, and the
    // fail bits are read through it, so a capture racing rst_n sees the old
    // result or zeros but never done without its fail bits.
    typedef enum logic [1:0] {
        STATUS_SHOWN,
        STATUS_REQUESTED,
        STATUS_TAKEN
    } status_state_t;

    status_state_t status_state;
    logic          done_sync;
    logic          done_copy;
    logic [17:0]   fail_copy;

    sync_2ff u_sync_done (
        .clk   (tck),
        .rst_n (status_rst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    always_ff @(posedge tck or negedge status_rst_n) begin
        if (!status_rst_n) begin
            status_state <= STATUS_SHOWN;
            done_copy    <= 1'b0;
        end else begin
            case (status_state)
                STATUS_SHOWN: begin
                    if (run_request) begin
                        status_state <= STATUS_REQUESTED;
                        done_copy    <= 1'b0;
                    end
                end

                STATUS_REQUESTED: begin
                    if (acknowledge_sync) begin
                        status_state <= STATUS_TAKEN;
                    end
                end

                default: begin
                    if (done_sync) begin
                        status_state <= STATUS_SHOWN;
                        done_copy    <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge tck) begin
        if ((status_state == STATUS_TAKEN) && done_sync) begin
            fail_copy <= bist_fail;
        end
    end

    // STATUS WORD
    logic        shown_running;
    logic        shown_done;
    logic [17:0] fail_shown;

    assign shown_running = (status_state != STATUS_SHOWN) || run_request;
    assign shown_done    = (status_state == STATUS_SHOWN) && done_copy && !run_request;
    assign fail_shown    = shown_done ? fail_copy : 18'd0;

    // DATA REGISTERS
    // One shift register serves every instruction. Its length sets where tdi
    // enters: 32 bits for IDCODE, 20 for MBIST_STATUS, 1 otherwise.
    logic [31:0] dr_shift;
    logic [19:0] status_word;

    assign status_word = {fail_shown, shown_running, shown_done};

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= {version, IDCODE[27:0]};
                IR_MBIST_STATUS: dr_shift <= {12'd0, status_word};
                default:         dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift <= {12'd0, tdi, dr_shift[19:1]};
                default:         dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // TEST DATA OUT
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else begin
            tdo <= dr_shift[0];
        end
    end

endmodule
