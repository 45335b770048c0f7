// Five-stage centroid divider, floor((32 * sum + charge) / (2 * charge)) clamped to 13 bits.
module clu_centroid_divider (
    input  logic        clk,
    input  logic [18:0] sum,
    input  logic [9:0]  charge,
    output logic [12:0] centroid
);

    // One radix-4 step against the divisor and its double and triple. The
    // partial remainder stays below the divisor, so it fits 11 bits.
    function automatic logic [12:0] radix4_step(
        input logic [10:0] remainder,
        input logic [1:0]  next_bits,
        input logic [10:0] divisor,
        input logic [12:0] triple
    );
        logic [12:0] shifted;
        logic [13:0] minus_one;
        logic [13:0] minus_two;
        logic [13:0] minus_three;
        logic [1:0]  digit;
        logic [10:0] rest;
        shifted     = {remainder, next_bits};
        minus_one   = {1'b0, shifted} - {3'b000, divisor};
        minus_two   = {1'b0, shifted} - {2'b00, divisor, 1'b0};
        minus_three = {1'b0, shifted} - {1'b0, triple};
        if (minus_three[13:11] == 3'd0) begin
            digit = 2'd3;
            rest  = minus_three[10:0];
        end else if (minus_two[13:11] == 3'd0) begin
            digit = 2'd2;
            rest  = minus_two[10:0];
        end else if (minus_one[13:11] == 3'd0) begin
            digit = 2'd1;
            rest  = minus_one[10:0];
        end else begin
            digit = 2'd0;
            rest  = shifted[10:0];
        end
        return {digit, rest};
    endfunction

    // STAGE 1: DIVIDEND AND DIVISOR MULTIPLES
    logic [24:0] dividend1;
    logic [10:0] divisor1;
    logic [12:0] triple1;
    logic        zero1;

    always_ff @(posedge clk) begin
        dividend1 <= {sum, 5'd0} + {15'd0, charge};
        divisor1  <= {charge, 1'b0};
        triple1   <= {2'b00, charge, 1'b0} + {1'b0, charge, 2'b00};
        zero1     <= (charge == 10'd0);
    end

    // STAGE 2: OVERFLOW, BIT 12, BITS 11:10
    // With the top 12 dividend bits at or above the divisor the quotient has
    // more than 13 bits and is clamped. Otherwise they fit 11 bits.
    logic [11:0] top_bits;
    logic [12:0] first_minus;
    logic        first_digit;
    logic [10:0] first_rest;
    logic [12:0] step2;

    assign top_bits    = dividend1[24:13];
    assign first_minus = {top_bits[10:0], dividend1[12]} - {2'b00, divisor1};
    assign first_digit = (first_minus[12:11] == 2'd0);
    assign first_rest  = first_digit ? first_minus[10:0] : {top_bits[9:0], dividend1[12]};
    assign step2       = radix4_step(first_rest, dividend1[11:10], divisor1, triple1);

    logic [10:0] remainder2;
    logic [2:0]  quotient2;
    logic [9:0]  dividend2;
    logic [10:0] divisor2;
    logic [12:0] triple2;
    logic        clamp2;
    logic        zero2;

    always_ff @(posedge clk) begin
        remainder2 <= step2[10:0];
        quotient2  <= {first_digit, step2[12:11]};
        dividend2  <= dividend1[9:0];
        divisor2   <= divisor1;
        triple2    <= triple1;
        clamp2     <= (top_bits >= {1'b0, divisor1});
        zero2      <= zero1;
    end

    // STAGE 3: BITS 9:6
    logic [12:0] step3a;
    logic [12:0] step3b;

    assign step3a = radix4_step(remainder2, dividend2[9:8], divisor2, triple2);
    assign step3b = radix4_step(step3a[10:0], dividend2[7:6], divisor2, triple2);

    logic [10:0] remainder3;
    logic [6:0]  quotient3;
    logic [5:0]  dividend3;
    logic [10:0] divisor3;
    logic [12:0] triple3;
    logic        clamp3;
    logic        zero3;

    always_ff @(posedge clk) begin
        remainder3 <= step3b[10:0];
        quotient3  <= {quotient2, step3a[12:11], step3b[12:11]};
        dividend3  <= dividend2[5:0];
        divisor3   <= divisor2;
        triple3    <= triple2;
        clamp3     <= clamp2;
        zero3      <= zero2;
    end

    // STAGE 4: BITS 5:2
    logic [12:0] step4a;
    logic [12:0] step4b;

    assign step4a = radix4_step(remainder3, dividend3[5:4], divisor3, triple3);
    assign step4b = radix4_step(step4a[10:0], dividend3[3:2], divisor3, triple3);

    logic [10:0] remainder4;
    logic [10:0] quotient4;
    logic [1:0]  dividend4;
    logic [10:0] divisor4;
    logic [12:0] triple4;
    logic        clamp4;
    logic        zero4;

    always_ff @(posedge clk) begin
        remainder4 <= step4b[10:0];
        quotient4  <= {quotient3, step4a[12:11], step4b[12:11]};
        dividend4  <= dividend3[1:0];
        divisor4   <= divisor3;
        triple4    <= triple3;
        clamp4     <= clamp3;
        zero4      <= zero3;
    end

    // STAGE 5: BITS 1:0, CLAMP
    logic [12:0] last_shifted;
    logic [1:0]  last_digit;
    logic [12:0] quotient5;

    assign last_shifted = {remainder4, dividend4};

    always_comb begin
        if (last_shifted >= triple4) begin
            last_digit = 2'd3;
        end else if (last_shifted >= {1'b0, divisor4, 1'b0}) begin
            last_digit = 2'd2;
        end else if (last_shifted >= {2'b00, divisor4}) begin
            last_digit = 2'd1;
        end else begin
            last_digit = 2'd0;
        end
    end

    assign quotient5 = {quotient4, last_digit};

    always_ff @(posedge clk) begin
        if (zero4) begin
            centroid <= 13'd0;
        end else if (clamp4) begin
            centroid <= 13'h1FFF;
        end else begin
            centroid <= quotient5;
        end
    end

endmodule
