// ============================================================================
// hvc_coproc_ecc_check.sv
// Syndrome and overall parity of a stored window word
// ============================================================================

module hvc_coproc_ecc_check
    import hvc_coproc_pkg::*;
(
    input  logic [71:0] stored,
    output logic [6:0]  syndrome,
    output logic        parity
);

    logic [7:0] sums;

    assign sums     = ecc_data_sums(stored[63:0]);
    assign syndrome = sums[6:0] ^ stored[70:64];
    assign parity   = sums[7] ^ (^stored[71:64]);

endmodule
