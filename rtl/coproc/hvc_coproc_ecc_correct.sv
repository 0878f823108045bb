// ============================================================================
// hvc_coproc_ecc_correct.sv
// Single-bit correction from syndrome and parity
// ============================================================================

module hvc_coproc_ecc_correct
    import hvc_coproc_pkg::*;
(
    input  logic [63:0] raw,
    input  logic [6:0]  syndrome,
    input  logic        parity,
    output logic [63:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    // The syndrome is decoded as a 16-way low and an 8-way high part, so each
    // data bit needs one AND of a low and a high line.
    logic [3:0]  syndrome_low;
    logic [2:0]  syndrome_high;
    logic [15:0] low_line;
    logic [7:0]  high_line;
    logic [63:0] flip;

    assign {syndrome_high, syndrome_low} = syndrome;
    assign low_line  = 16'd1 << syndrome_low;
    assign high_line = 8'd1 << syndrome_high;

    for (genvar k = 0; k < 64; k++) begin : data_bit
        assign flip[k] = parity && low_line[ECC_POSITIONS[8 * k +: 4]] && high_line[ECC_POSITIONS[8 * k + 4 +: 3]];
    end

    // A position above 71 is not a bit of the word, so that single-parity
    // case is uncorrectable.  Above 71 is bit 6 with any of bits 5:3, which
    // maps to LUTs where a magnitude compare would take a carry chain.
    logic outside;

    assign outside       = syndrome[6] && syndrome[5:3] != 3'd0;
    assign data          = raw ^ flip;
    assign corrected     = parity && !outside;
    assign uncorrectable = parity ? outside : syndrome != 7'd0;

endmodule
