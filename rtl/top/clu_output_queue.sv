// Output queue control, with an SRAM body behind a four-entry prefetch ring and the output register.
module clu_output_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [63:0] in_data,

    output logic        cluster_valid,
    output logic [63:0] cluster_data,
    input  logic        cluster_ready,
    output logic        released,        // one entry left, a cycle later

    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data
);

    // The arbiter's credits keep the total at 256 entries, so the SRAM never
    // overflows and in_valid is never refused.

    // STATE
    logic [3:0][63:0] stage;
    logic [2:0]       stage_count;
    logic [1:0]       stage_read;
    logic [1:0]       stage_write;
    logic [8:0]       stored;
    logic [7:0]       write_pointer;
    logic [7:0]       read_pointer;
    logic             read_q1;
    logic             read_q2;

    // ROUTING
    // New words bypass the SRAM only while it is empty and no read is in
    // flight, which keeps the order.
    logic        to_flops;
    logic        to_sram;
    logic [2:0]  pending;
    logic        head_free;
    logic        fill;
    logic        take;
    logic [63:0] fill_data;

    assign to_flops = in_valid && (stored == 9'd0) && !read_q1 && !read_q2 && (stage_count != 3'd4);
    assign to_sram  = in_valid && !to_flops;
    assign pending  = stage_count + {2'b00, read_q1} + {2'b00, read_q2};

    assign write_enable  = to_sram;
    assign write_address = write_pointer;
    assign read_enable   = (stored != 9'd0) && (pending < 3'd4);
    assign read_address  = read_pointer;

    assign head_free = !cluster_valid || cluster_ready;
    assign fill      = to_flops || read_q2;
    assign fill_data = read_q2 ? read_data : in_data;
    assign take      = head_free && ((stage_count != 3'd0) || fill);

    // OUTPUT REGISTER
    // Every word is written into the ring, and one that finds the ring empty
    // and the output register free is also taken at once. So cluster_ready
    // reaches only the output register and the ring's counters.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
        end else if (head_free) begin
            cluster_valid <= (stage_count != 3'd0) || fill;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            if (stage_count != 3'd0) begin
                cluster_data <= stage[stage_read];
            end else begin
                cluster_data <= fill_data;
            end
        end
    end

    // PREFETCH STAGE
    always_ff @(posedge clk) begin
        if (fill) begin
            stage[stage_write] <= fill_data;
        end
    end

    // POINTERS AND COUNTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_count   <= 3'd0;
            stage_read    <= 2'd0;
            stage_write   <= 2'd0;
            stored        <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            read_q1       <= 1'b0;
            read_q2       <= 1'b0;
            released      <= 1'b0;
        end else begin
            stage_count   <= stage_count + {2'b00, fill} - {2'b00, take};
            stage_read    <= stage_read + {1'b0, take};
            stage_write   <= stage_write + {1'b0, fill};
            stored        <= stored + {8'd0, to_sram} - {8'd0, read_enable};
            write_pointer <= write_pointer + {7'd0, to_sram};
            read_pointer  <= read_pointer + {7'd0, read_enable};
            read_q1       <= read_enable;
            read_q2       <= read_q1;
            released      <= cluster_valid && cluster_ready;
            assert (!(to_sram && (stored == 9'd256)));
            assert (!(fill && (stage_count == 3'd4)));
        end
    end

endmodule
