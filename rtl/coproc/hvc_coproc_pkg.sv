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
    function automatic logic [1023:0] ecc_positions();
        logic [1023:0] positions;
        for (int k = 0; k < 128; k++)
            positions[8 * k +: 8] = ecc_position(k);
        return positions;
    endfunction

    localparam logic [1023:0] ECC_POSITIONS = ecc_positions();

    localparam logic [8:0] ECC_POISON = 9'h003;

    // Check bits 7:0 of the data alone (bits 7:0 of the result) and the
    // parity of the data (bit 8), from sums over the data bits that share the
    // low or the high four bits of their position.  Each data bit enters two
    // sums only, and the mapper does not find that sharing in per-bit masks.
    function automatic logic [8:0] ecc_data_sums(input logic [127:0] data);
        logic [15:0] low_sum;
        logic [8:0]  high_sum;
        logic [8:0]  sums;
        low_sum  = '0;
        high_sum = '0;
        for (int k = 0; k < 128; k++) begin
            low_sum[ECC_POSITIONS[8 * k +: 4]]      ^= data[k];
            high_sum[ECC_POSITIONS[8 * k + 4 +: 4]] ^= data[k];
        end
        sums = '0;
        for (int c = 0; c < 4; c++) begin
            for (int l = 0; l < 16; l++)
                if (l[c])
                    sums[c] ^= low_sum[l];
            for (int h = 0; h < 9; h++)
                if (h[c])
                    sums[c + 4] ^= high_sum[h];
        end
        sums[8] = ^low_sum;
        return sums;
    endfunction

    // Check bit 8 covers the data and check bits 7:0.
    function automatic logic [8:0] ecc_encode(input logic [127:0] data);
        logic [8:0] sums;
        sums = ecc_data_sums(data);
        return {sums[8] ^ (^sums[7:0]), sums[7:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Word ranges
    // ------------------------------------------------------------------------

    // Words first to last inclusive, modulo 16; never all sixteen.
    function automatic logic [15:0] word_range(input logic [3:0] first, input logic [3:0] last);
        logic [15:0] range;
        for (int w = 0; w < 16; w++) begin
            if (first <= last)
                range[w] = 4'(w) >= first && 4'(w) <= last;
            else
                range[w] = 4'(w) >= first || 4'(w) <= last;
        end
        return range;
    endfunction

endpackage
