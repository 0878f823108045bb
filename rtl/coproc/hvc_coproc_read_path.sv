// ============================================================================
// hvc_coproc_read_path.sv
// Rewriter codeword read from the serving lane
// ============================================================================

module hvc_coproc_read_path #(
    parameter logic PATH = 1'b0
) (
    input  logic                  clock,
    input  logic                  reset,

    // Bank reads taken this cycle
    input  logic [7:0]            access_read_enable,
    input  logic [7:0]            access_read_path,

    // Check flags of each lane two cycles later, codeword three cycles later
    input  logic [7:0]            served_corrected,
    input  logic [7:0]            served_uncorrectable,
    input  logic [7:0][63:0]      sent_words,

    // Lanes read for this path, one cycle after the read
    output logic [7:0]            serving,

    // Result, three cycles after the read
    output logic [63:0]           read_data,
    output logic                  read_corrected,
    output logic                  read_uncorrectable
);

    // ------------------------------------------------------------------------
    // Lane of this path
    // ------------------------------------------------------------------------

    logic [7:0] rd_serving;
    logic [7:0] ec_serving;
    logic [7:0] mv_serving;

    always_ff @(posedge clock)
        if (reset) begin
            rd_serving <= '0;
            ec_serving <= '0;
            mv_serving <= '0;
        end else begin
            rd_serving <= access_read_enable & (PATH ? access_read_path : ~access_read_path);
            ec_serving <= rd_serving;
            mv_serving <= ec_serving;
        end

    assign serving = rd_serving;

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // The serving lane has already registered the codeword.
    logic corrected;
    logic uncorrectable;

    always_comb begin
        read_data     = '0;
        corrected     = 1'b0;
        uncorrectable = 1'b0;
        for (int b = 0; b < 8; b++) begin
            read_data     = read_data | (mv_serving[b] ? sent_words[b] : 64'd0);
            corrected     = corrected | (ec_serving[b] && served_corrected[b]);
            uncorrectable = uncorrectable | (ec_serving[b] && served_uncorrectable[b]);
        end
    end

    always_ff @(posedge clock) begin
        read_corrected     <= corrected;
        read_uncorrectable <= uncorrectable;
    end

endmodule
