// ============================================================================
// hvc_coproc_read_path.sv
// Rewriter codeword read with check and correction
// ============================================================================

module hvc_coproc_read_path #(
    parameter logic PATH = 1'b0
) (
    input  logic                  clock,
    input  logic                  reset,

    // Bank reads taken this cycle
    input  logic [7:0]            access_read_enable,
    input  logic [7:0]            access_read_path,

    // Codeword of each serving lane, a cycle later
    input  logic [7:0][71:0]      served_codewords,

    // Result, two cycles after the read
    output logic [63:0]           read_data,
    output logic                  read_corrected,
    output logic                  read_uncorrectable
);

    // ------------------------------------------------------------------------
    // Lane of this path
    // ------------------------------------------------------------------------

    logic [7:0]  serving;
    logic [71:0] stored;

    always_ff @(posedge clock)
        if (reset) serving <= '0;
        else       serving <= access_read_enable & (PATH ? access_read_path : ~access_read_path);

    always_comb begin
        stored = '0;
        for (int b = 0; b < 8; b++)
            stored = stored | (serving[b] ? served_codewords[b] : 72'd0);
    end

    // ------------------------------------------------------------------------
    // Check and correction
    // ------------------------------------------------------------------------

    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;

    hvc_coproc_ecc_check check_bits (
        .stored   (stored),
        .syndrome (syndrome),
        .parity   (parity)
    );

    hvc_coproc_ecc_correct correction (
        .raw           (stored[63:0]),
        .syndrome      (syndrome),
        .parity        (parity),
        .data          (data),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    always_ff @(posedge clock) begin
        read_data          <= data;
        read_corrected     <= corrected;
        read_uncorrectable <= uncorrectable;
    end

endmodule
