// ============================================================================
// hvc_coproc_ecc_check.sv
// Syndrome and overall parity of a stored window word
// ============================================================================

module hvc_coproc_ecc_check
    import hvc_coproc_pkg::*;
(
    input  logic [136:0] stored,
    output logic [7:0]   syndrome,
    output logic         parity
);

    logic [8:0] sums;

    assign sums     = ecc_data_sums(stored[127:0]);
    assign syndrome = sums[7:0] ^ stored[135:128];
    assign parity   = sums[8] ^ (^stored[136:128]);

endmodule
