// ============================================================================
// hvc_coproc_ecc_encode.sv
// SECDED check bits of a 64-bit window word
// ============================================================================

module hvc_coproc_ecc_encode
    import hvc_coproc_pkg::*;
(
    input  logic [63:0] data,
    output logic [7:0]  check
);

    assign check = ecc_encode(data);

endmodule
