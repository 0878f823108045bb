// ============================================================================
// hvc_coproc_ecc_correct.sv
// Single-bit correction from syndrome and parity
// ============================================================================

module hvc_coproc_ecc_correct
    import hvc_coproc_pkg::*;
(
    input  logic [127:0] raw,
    input  logic [7:0]   syndrome,
    input  logic         parity,
    output logic [127:0] data,
    output logic         corrected,
    output logic         uncorrectable
);

    // The syndrome is decoded as two 16-way halves, so each data bit needs one
    // AND of a low and a high line.
    logic [3:0]   syndrome_low;
    logic [3:0]   syndrome_high;
    logic [15:0]  low_line;
    logic [15:0]  high_line;
    logic [127:0] flip;

    assign {syndrome_high, syndrome_low} = syndrome;
    assign low_line  = 16'd1 << syndrome_low;
    assign high_line = 16'd1 << syndrome_high;

    for (genvar k = 0; k < 128; k++) begin : data_bit
        assign flip[k] = parity && low_line[ECC_POSITIONS[8 * k +: 4]] && high_line[ECC_POSITIONS[8 * k + 4 +: 4]];
    end

    // A position above 136 is not a bit of the word, so that single-parity
    // case is uncorrectable.
    assign data          = raw ^ flip;
    assign corrected     = parity && syndrome <= 8'd136;
    assign uncorrectable = parity ? syndrome > 8'd136 : syndrome != 8'd0;

endmodule
