// ============================================================================
// hvc_coproc_pkg.sv
// Coprocessor request codes, ECC positions and word ranges
// ============================================================================

package hvc_coproc_pkg;

    // ------------------------------------------------------------------------
    // Request codes
    // ------------------------------------------------------------------------

    localparam logic [2:0] CODE_EXTRACT = 3'd0;
    localparam logic [2:0] CODE_MODIFY  = 3'd1;
    localparam logic [2:0] CODE_INSERT  = 3'd2;
    localparam logic [2:0] CODE_DELETE  = 3'd3;
    localparam logic [2:0] CODE_LENGTH  = 3'd4;
    localparam logic [2:0] CODE_RELEASE = 3'd5;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int ENGINES        = 4;
    localparam int THREADS        = 8;
    localparam int GLOBAL_THREADS = 32;
    localparam int BANKS          = 8;
    localparam int PATHS          = 2;
    localparam int PORTS          = 8;
    localparam int RESPONSES      = 8;

    localparam logic [7:0] LOAD_START = 8'd32;

    // ------------------------------------------------------------------------
    // Request sums
    // ------------------------------------------------------------------------

    // Sums of the request fields alone, formed before the queue so that the
    // describer adds only the window's start and length.
    typedef struct packed {
        logic [8:0] field_last;     // (o + w - 1) div 8
        logic [8:0] place_last;     // p + n - 1
        logic [9:0] front_limit;    // front moves when at most L
        logic [7:0] front_reach;    // front span end less start
    } request_sums_t;

    function automatic request_sums_t request_sums(input logic [2:0] code, input logic [10:0] offset,
                                                   input logic [4:0] size);
        request_sums_t sums;
        logic [7:0]    place;
        logic [3:0]    bytes;
        place             = offset[7:0];
        bytes             = 4'(size[2:0]) + 4'd1;
        sums.field_last   = 9'((12'(offset) + 12'(size)) >> 3);
        sums.place_last   = 9'(place) + 9'(size[2:0]);
        sums.front_limit  = code == CODE_INSERT ? {1'b0, place, 1'b0} : {1'b0, place, 1'b0} + 10'(bytes);
        sums.front_reach  = code == CODE_INSERT ? place - 8'd1 : sums.place_last[7:0];
        return sums;
    endfunction

    // Sum of three operands and a carry in, with a carry-save stage ahead of
    // a single carry chain.  Narrower sums take the low bits, which are exact.
    function automatic logic [9:0] sum_of_three(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                                input logic carry);
        logic [9:0] sum_bits;
        logic [8:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = 9'((a & b) | (a & c) | (b & c));
        return sum_bits + {carry_bits, carry};
    endfunction

    // ------------------------------------------------------------------------
    // Slot record, valid in AD
    // ------------------------------------------------------------------------

    // Start and length are the window's before the request, and the words of
    // a slot run from first_word upwards in ring order.
    typedef struct packed {
        logic        valid;
        logic [2:0]  code;
        logic [1:0]  engine;
        logic [2:0]  thread;
        logic        buffer;
        logic        second;
        logic        refused;
        logic [7:0]  start;
        logic [8:0]  length;
        logic [10:0] offset;
        logic [4:0]  size;
        logic [31:0] value;
        logic        front;
        logic [3:0]  first_word;
        logic [3:0]  word_count;
        logic [7:0]  read_lanes;
        logic [7:0]  write_lanes;
    } slot_record_t;

    // ------------------------------------------------------------------------
    // Slot results
    // ------------------------------------------------------------------------

    // Registered at the end of EC, so valid in MV
    typedef struct packed {
        logic        valid;
        logic [1:0]  engine;
        logic [2:0]  thread;
        logic        buffer;
        logic [4:0]  corrected_count;
        logic [4:0]  uncorrectable_count;
    } ecc_result_t;

    // Valid in MV, and 0 for a refused EXTRACT
    typedef struct packed {
        logic        valid;
        logic [1:0]  engine;
        logic [2:0]  thread;
        logic [31:0] data;
    } field_result_t;

    // ------------------------------------------------------------------------
    // ECC code
    // ------------------------------------------------------------------------

    // Hamming position of data bit k: the (k+1)-th integer from 3 upwards that
    // is not a power of two.
    function automatic logic [7:0] ecc_position(input int bit_index);
        int found;
        found = -1;
        for (int position = 3; position < 256; position++) begin
            if ((position & (position - 1)) != 0) begin
                found++;
                if (found == bit_index)
                    return 8'(position);
            end
        end
        return 8'd0;
    endfunction

    // The table is a flat vector, position of bit k in [8k +: 8], because
    // Icarus has no packed array parameters.
    function automatic logic [511:0] ecc_positions();
        logic [511:0] positions;
        for (int k = 0; k < 64; k++)
            positions[8 * k +: 8] = ecc_position(k);
        return positions;
    endfunction

    localparam logic [511:0] ECC_POSITIONS = ecc_positions();

    localparam logic [7:0] ECC_POISON = 8'h03;

    // Check bits 6:0 of the data alone (bits 6:0 of the result) and the
    // parity of the data (bit 7), from sums over the data bits that share the
    // low four or the high three bits of their position.  Each data bit
    // enters two sums only, and the mapper does not find that sharing in
    // per-bit masks.
    function automatic logic [7:0] ecc_data_sums(input logic [63:0] data);
        logic [15:0] low_sum;
        logic [4:0]  high_sum;
        logic [7:0]  sums;
        low_sum  = '0;
        high_sum = '0;
        for (int k = 0; k < 64; k++) begin
            low_sum[ECC_POSITIONS[8 * k +: 4]]      ^= data[k];
            high_sum[ECC_POSITIONS[8 * k + 4 +: 3]] ^= data[k];
        end
        sums = '0;
        for (int c = 0; c < 4; c++)
            for (int l = 0; l < 16; l++)
                if (l[c])
                    sums[c] ^= low_sum[l];
        for (int c = 0; c < 3; c++)
            for (int h = 0; h < 5; h++)
                if (h[c])
                    sums[c + 4] ^= high_sum[h];
        sums[7] = ^low_sum;
        return sums;
    endfunction

    // Check bit 7 covers the data and check bits 6:0.
    function automatic logic [7:0] ecc_encode(input logic [63:0] data);
        logic [7:0] sums;
        sums = ecc_data_sums(data);
        return {sums[7] ^ (^sums[6:0]), sums[6:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------

    // Bits at or above a bound, from a compare of the bound's byte and one of
    // its bit position, so each bit takes one LUT.
    function automatic logic [63:0] at_or_above(input logic [5:0] bound);
        logic [7:0] group_above;
        logic [7:0] group_equal;
        logic [7:0] bit_above;
        for (int g = 0; g < 8; g++) begin
            group_above[g] = 3'(g) > bound[5:3];
            group_equal[g] = 3'(g) == bound[5:3];
            bit_above[g]   = 3'(g) >= bound[2:0];
        end
        for (int i = 0; i < 64; i++)
            at_or_above[i] = group_above[i / 8] || group_equal[i / 8] && bit_above[i % 8];
    endfunction

endpackage
