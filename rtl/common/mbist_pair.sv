// March C- generator and comparator for both ports of two SRAM macros.
module mbist_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    output logic        done,
    output logic [1:0]  fail,
    output logic        bist_en,
    output logic        a_men,
    output logic        a_wen,
    output logic        a_ren,
    output logic [7:0]  a_addr,
    output logic [31:0] a_din,
    output logic [31:0] a_bm,
    output logic        b_men,
    output logic        b_wen,
    output logic        b_ren,
    output logic [7:0]  b_addr,
    output logic [31:0] b_din,
    output logic [31:0] b_bm,
    input  logic [31:0] m0_a_dout,
    input  logic [31:0] m0_b_dout,
    input  logic [31:0] m1_a_dout,
    input  logic [31:0] m1_b_dout
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        MARCH,
        DRAIN,
        LEAVE,
        FINISHED
    } state_t;

    // The wrapper blocks access for two cycles after each BIST_EN change, and
    // a read compares two cycles after it is issued.
    localparam logic [1:0] SETTLE_CYCLES = 2'd3;

    state_t     state;
    logic [1:0] wait_count;
    logic [2:0] element;      // March C- element 0 to 5
    logic       write_phase;  // second operation of a read-write element
    logic       port_b;       // second pass runs through port B
    logic [7:0] address;

    // ELEMENT DECODE
    logic descending;
    logic write_one;
    logic expect_one;
    logic last_address;
    logic last_element;
    logic element_done;
    logic [2:0] next_element;
    logic next_descending;

    assign descending      = (element == 3'd3) || (element == 3'd4);
    assign write_one       = (element == 3'd1) || (element == 3'd3);
    assign expect_one      = (element == 3'd2) || (element == 3'd4);
    assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
    assign last_element    = (element == 3'd5);
    assign element_done    = last_address && (write_phase || last_element);
    assign next_element    = last_element ? 3'd0 : element + 3'd1;
    assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            wait_count  <= 2'd0;
            element     <= 3'd0;
            write_phase <= 1'b1;
            port_b      <= 1'b0;
            address     <= 8'd0;
            bist_en     <= 1'b0;
            done        <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= ENTER;
                        bist_en    <= 1'b1;
                        wait_count <= SETTLE_CYCLES;
                    end
                end

                ENTER: begin
                    if (wait_count == 2'd0) begin
                        state <= MARCH;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end

                MARCH: begin
                    if (!element_done) begin
                        if (write_phase || last_element) begin
                            address     <= descending ? address - 8'd1 : address + 8'd1;
                            write_phase <= (element == 3'd0);
                        end else begin
                            write_phase <= 1'b1;
                        end
                    end else begin
                        element     <= next_element;
                        address     <= next_descending ? 8'd255 : 8'd0;
                        write_phase <= (next_element == 3'd0);
                        if (last_element) begin
                            port_b <= 1'b1;
                            if (port_b) begin
                                state      <= DRAIN;
                                wait_count <= SETTLE_CYCLES;
                            end
                        end
                    end
                end

                DRAIN: begin
                    if (wait_count == 2'd0) begin
                        state      <= LEAVE;
                        bist_en    <= 1'b0;
                        wait_count <= SETTLE_CYCLES;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end

                LEAVE: begin
                    if (wait_count == 2'd0) begin
                        state  <= FINISHED;
                        done   <= 1'b1;
                        port_b <= 1'b0;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end

                default: begin
                    if (!start) begin
                        state <= IDLE;
                        done  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // MACRO PINS
    logic marching;
    logic reading;

    assign marching = (state == MARCH);
    assign reading  = marching && !write_phase;

    assign a_men  = marching && !port_b;
    assign a_wen  = write_phase;
    assign a_ren  = !write_phase;
    assign a_addr = address;
    assign a_din  = {32{write_one}};
    assign a_bm   = '1;

    assign b_men  = marching && port_b;
    assign b_wen  = write_phase;
    assign b_ren  = !write_phase;
    assign b_addr = address;
    assign b_din  = {32{write_one}};
    assign b_bm   = '1;

    // COMPARE PIPELINE
    // A read issued in cycle k is sampled by the macro at the end of k and
    // leaves the wrapper's output register in cycle k + 2.
    logic read_q1;
    logic read_q2;
    logic port_b_q1;
    logic port_b_q2;
    logic expect_q1;
    logic expect_q2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q1   <= 1'b0;
            read_q2   <= 1'b0;
            port_b_q1 <= 1'b0;
            port_b_q2 <= 1'b0;
            expect_q1 <= 1'b0;
            expect_q2 <= 1'b0;
        end else begin
            read_q1   <= reading;
            read_q2   <= read_q1;
            port_b_q1 <= port_b;
            port_b_q2 <= port_b_q1;
            expect_q1 <= expect_one;
            expect_q2 <= expect_q1;
        end
    end

    logic [31:0] expected;
    logic [31:0] m0_read;
    logic [31:0] m1_read;
    logic [1:0]  mismatch;

    assign expected    = {32{expect_q2}};
    assign m0_read     = port_b_q2 ? m0_b_dout : m0_a_dout;
    assign m1_read     = port_b_q2 ? m1_b_dout : m1_a_dout;
    assign mismatch[0] = read_q2 && (m0_read != expected);
    assign mismatch[1] = read_q2 && (m1_read != expected);

    // FAIL FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 2'b00;
        end else if (state == ENTER) begin
            fail <= 2'b00;
        end else begin
            fail <= fail | mismatch;
        end
    end

endmodule
