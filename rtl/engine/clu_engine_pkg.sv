// Sizes, slot kinds and record arithmetic of the engine partition.
package clu_engine_pkg;

    // SIZES
    localparam int OPEN_LABELS = 80;
    localparam int LABEL_BITS  = 7;
    localparam int KEY_BITS    = LABEL_BITS + 1;   // event page, label
    localparam int STREAMS     = 4;
    localparam int GROUPS      = 128;              // four-row groups per stream
    localparam int BATCHES     = 4;                // close batches in flight
    localparam int FOLD_DEPTH  = 8;
    localparam int OUT_DEPTH   = 4;

    // PIPELINE SLOTS
    typedef enum logic [1:0] {
        SLOT_HIT    = 2'd0,
        SLOT_CHANGE = 2'd1,   // first lost cycle of a change, carries the close action
        SLOT_GAP    = 2'd2,   // second lost cycle of a change
        SLOT_END    = 2'd3    // marker, after its two lost cycles
    } slot_t;

    // Column action of a change for its stream
    typedef enum logic [1:0] {
        STEP_NONE = 2'd0,     // stream switch into the stream's own column
        STEP_NEXT = 2'd1,     // next column
        STEP_JUMP = 2'd2,     // any other column, or the stream's first hit
        STEP_END  = 2'd3      // end of event, every stream
    } step_t;

    // A read misses the writes of its own edge and the next one, so its data
    // may come from the accumulator or a write register instead of the bank.
    typedef enum logic [1:0] {
        FETCH_BANK   = 2'd0,
        FETCH_ACC    = 2'd1,
        FETCH_WRITE1 = 2'd2,
        FETCH_WRITE2 = 2'd3
    } fetch_t;

    // ROOT RECORD
    typedef struct packed {
        logic [9:0]  charge;
        logic [5:0]  count;
        logic [18:0] sum_row;
        logic [18:0] sum_col;
        logic [8:0]  first_col;
        logic        sat;
    } record_t;

    // Neutral record: nothing to add, and no first column
    localparam record_t RECORD_EMPTY = '{charge: '0, count: '0, sum_row: '0, sum_col: '0, first_col: '1, sat: 1'b0};

    // Newest copy of a record from its source
    function automatic record_t record_pick(fetch_t source, record_t bank, record_t acc, record_t write1, record_t write2);
        record_t result;
        case (source)
            FETCH_ACC:    result = acc;
            FETCH_WRITE1: result = write1;
            FETCH_WRITE2: result = write2;
            default:      result = bank;
        endcase
        return result;
    endfunction

    // Saturating sum of two partial records of one cluster
    function automatic record_t record_add(record_t a, record_t b);
        record_t     result;
        logic [10:0] charge;
        logic [6:0]  count;
        logic [19:0] sum_row;
        logic [19:0] sum_col;

        charge  = {1'b0, a.charge} + {1'b0, b.charge};
        count   = {1'b0, a.count} + {1'b0, b.count};
        sum_row = {1'b0, a.sum_row} + {1'b0, b.sum_row};
        sum_col = {1'b0, a.sum_col} + {1'b0, b.sum_col};

        result.charge    = charge[10] ? '1 : charge[9:0];
        result.count     = count[6] ? '1 : count[5:0];
        result.sum_row   = sum_row[19] ? '1 : sum_row[18:0];
        result.sum_col   = sum_col[19] ? '1 : sum_col[18:0];
        result.first_col = (b.first_col < a.first_col) ? b.first_col : a.first_col;
        result.sat       = a.sat | b.sat | charge[10] | count[6];
        return result;
    endfunction

    // Saturating sum of three partial records of one cluster, equal to two
    // saturating sums in a row because every field is a magnitude
    function automatic record_t record_add3(record_t a, record_t b, record_t c);
        record_t     result;
        logic [11:0] charge;
        logic [7:0]  count;
        logic [20:0] sum_row;
        logic [20:0] sum_col;
        logic [8:0]  first_col;

        charge  = {2'b0, a.charge} + {2'b0, b.charge} + {2'b0, c.charge};
        count   = {2'b0, a.count} + {2'b0, b.count} + {2'b0, c.count};
        sum_row = {2'b0, a.sum_row} + {2'b0, b.sum_row} + {2'b0, c.sum_row};
        sum_col = {2'b0, a.sum_col} + {2'b0, b.sum_col} + {2'b0, c.sum_col};

        first_col = (b.first_col < a.first_col) ? b.first_col : a.first_col;
        if (c.first_col < first_col) begin
            first_col = c.first_col;
        end

        result.charge    = (charge > 12'd1023) ? '1 : charge[9:0];
        result.count     = (count > 8'd63) ? '1 : count[5:0];
        result.sum_row   = (sum_row > 21'h7FFFF) ? '1 : sum_row[18:0];
        result.sum_col   = (sum_col > 21'h7FFFF) ? '1 : sum_col[18:0];
        result.first_col = first_col;
        result.sat       = a.sat | b.sat | c.sat | (charge > 12'd1023) | (count > 8'd63);
        return result;
    endfunction

endpackage
