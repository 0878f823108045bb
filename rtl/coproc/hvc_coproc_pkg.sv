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

endpackage
