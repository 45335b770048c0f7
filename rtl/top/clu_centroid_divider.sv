// Five-stage centroid divider, floor((32 * sum + charge) / (2 * charge)) clamped to 13 bits.
module clu_centroid_divider (
    input  logic        clk,
    input  logic [18:0] sum,      // from a register
    input  logic [9:0]  charge,   // from a register
    output logic [12:0] centroid
);

    // The first stage takes one radix-2 step and every later stage one
    // radix-8 step, which compares against all seven divisor multiples at
    // once. The divisor is 2 * charge, so the odd charge multiples are built
    // once and carried. The partial remainder stays below the divisor, so it
    // fits 11 bits.

    typedef struct packed {
        logic [9:0]  one;
        logic [11:0] three;
        logic [12:0] five;
        logic [12:0] seven;
    } multiples_t;

    // Divisor times 1 to 7, at index 0 to 6
    function automatic logic [6:0][14:0] divisor_times_of(input multiples_t charge_times);
        logic [6:0][14:0] divisor_times;
        divisor_times[0] = {4'd0, charge_times.one, 1'b0};
        divisor_times[1] = {3'd0, charge_times.one, 2'b00};
        divisor_times[2] = {2'd0, charge_times.three, 1'b0};
        divisor_times[3] = {2'd0, charge_times.one, 3'b000};
        divisor_times[4] = {1'b0, charge_times.five, 1'b0};
        divisor_times[5] = {1'b0, charge_times.three, 2'b00};
        divisor_times[6] = {1'b0, charge_times.seven, 1'b0};
        return divisor_times;
    endfunction

    // The compares form a thermometer code, so each candidate remainder is
    // picked by its own one-hot select and the selects are ORed, to keep the
    // mux flat.
    function automatic logic [13:0] radix8_step(
        input logic [10:0] remainder,
        input logic [2:0]  next_bits,
        input multiples_t  charge_times
    );
        logic [13:0]      shifted;
        logic [6:0][14:0] divisor_times;
        logic [6:0][14:0] difference;
        logic [6:0]       at_least;
        logic [6:0]       select;
        logic [2:0]       digit;
        logic [10:0]      rest;
        shifted       = {remainder, next_bits};
        divisor_times = divisor_times_of(charge_times);
        for (int k = 0; k < 7; k++) begin
            difference[k] = {1'b0, shifted} - divisor_times[k];
            at_least[k]   = !difference[k][14];
        end
        for (int k = 0; k < 6; k++) begin
            select[k] = at_least[k] && !at_least[k+1];
        end
        select[6] = at_least[6];
        digit     = 3'd0;
        rest      = at_least[0] ? 11'd0 : shifted[10:0];
        for (int k = 0; k < 7; k++) begin
            digit = digit | (select[k] ? 3'(k + 1) : 3'd0);
            rest  = rest | (select[k] ? difference[k][10:0] : 11'd0);
        end
        return {digit, rest};
    endfunction

    // STAGE 1: DIVIDEND, OVERFLOW, BIT 12, MULTIPLES
    // With the top 12 dividend bits at or above the divisor the quotient has
    // more than 13 bits and is clamped.
    logic [24:0] dividend;
    logic [11:0] first_shifted;
    logic [12:0] first_difference;
    logic        first_digit;

    assign dividend         = {sum, 5'd0} + {15'd0, charge};
    assign first_shifted    = dividend[23:12];
    assign first_difference = {1'b0, first_shifted} - {2'b00, charge, 1'b0};
    assign first_digit      = (first_difference[12:11] == 2'd0);

    logic [10:0] remainder1;
    logic        quotient1;
    logic [11:0] dividend1;
    multiples_t  times1;
    logic        clamp1;
    logic        zero1;

    always_ff @(posedge clk) begin
        remainder1   <= first_digit ? first_difference[10:0] : first_shifted[10:0];
        quotient1    <= first_digit;
        dividend1    <= dividend[11:0];
        times1.one   <= charge;
        times1.three <= {1'b0, charge, 1'b0} + {2'b00, charge};
        times1.five  <= {1'b0, charge, 2'b00} + {3'b000, charge};
        times1.seven <= {charge, 3'b000} - {3'b000, charge};
        clamp1       <= (dividend[24:13] >= {1'b0, charge, 1'b0});
        zero1        <= (charge == 10'd0);
    end

    // STAGE 2: BITS 11:9
    logic [13:0] step2;

    assign step2 = radix8_step(remainder1, dividend1[11:9], times1);

    logic [10:0] remainder2;
    logic [3:0]  quotient2;
    logic [8:0]  dividend2;
    multiples_t  times2;
    logic        clamp2;
    logic        zero2;

    always_ff @(posedge clk) begin
        remainder2 <= step2[10:0];
        quotient2  <= {quotient1, step2[13:11]};
        dividend2  <= dividend1[8:0];
        times2     <= times1;
        clamp2     <= clamp1;
        zero2      <= zero1;
    end

    // STAGE 3: BITS 8:6
    logic [13:0] step3;

    assign step3 = radix8_step(remainder2, dividend2[8:6], times2);

    logic [10:0] remainder3;
    logic [6:0]  quotient3;
    logic [5:0]  dividend3;
    multiples_t  times3;
    logic        clamp3;
    logic        zero3;

    always_ff @(posedge clk) begin
        remainder3 <= step3[10:0];
        quotient3  <= {quotient2, step3[13:11]};
        dividend3  <= dividend2[5:0];
        times3     <= times2;
        clamp3     <= clamp2;
        zero3      <= zero2;
    end

    // STAGE 4: BITS 5:3
    logic [13:0] step4;

    assign step4 = radix8_step(remainder3, dividend3[5:3], times3);

    logic [10:0] remainder4;
    logic [9:0]  quotient4;
    logic [2:0]  dividend4;
    multiples_t  times4;
    logic        clamp4;
    logic        zero4;

    always_ff @(posedge clk) begin
        remainder4 <= step4[10:0];
        quotient4  <= {quotient3, step4[13:11]};
        dividend4  <= dividend3[2:0];
        times4     <= times3;
        clamp4     <= clamp3;
        zero4      <= zero3;
    end

    // STAGE 5: BITS 2:0, CLAMP
    logic [13:0]      last_shifted;
    logic [6:0][14:0] last_times;
    logic [2:0]       last_digit;

    assign last_shifted = {remainder4, dividend4};
    assign last_times   = divisor_times_of(times4);

    always_comb begin
        last_digit = 3'd0;
        for (int k = 0; k < 7; k++) begin
            if ({1'b0, last_shifted} >= last_times[k]) begin
                last_digit = 3'(k + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (zero4) begin
            centroid <= 13'd0;
        end else if (clamp4) begin
            centroid <= 13'h1FFF;
        end else begin
            centroid <= {quotient4, last_digit};
        end
    end

endmodule
