// ============================================================================
// hvc_sdram_readout.sv
// Trace readout port of the host bridge on clk_usb
// ============================================================================

module hvc_sdram_readout (
    input  logic        clock,
    input  logic        reset,

    // host bridge side
    input  logic        request_valid,
    output logic        request_ready,
    input  logic [22:0] request_word,
    input  logic [15:0] request_count,
    output logic        word_valid,
    output logic [31:0] word_data,
    input  logic        word_take,
    output logic        ready,

    // request handshake towards clk_mem
    output logic        handshake_valid,
    input  logic        handshake_ready,
    output logic [42:0] handshake_data,

    // readout FIFO read side
    input  logic        fifo_ready,
    input  logic        fifo_valid,
    input  logic [35:0] fifo_data,
    output logic        fifo_take,

    input  logic        initialized,

    // a trace write burst was issued
    input  logic        write_parity,
    output logic        written
);

    // Each request carries a new tag, and words of an abandoned request,
    // which still carry an old one, are dropped here as they arrive.
    logic [3:0] tag;
    logic [3:0] next_tag;
    logic       stale;

    assign next_tag        = tag + 4'd1;
    assign ready           = fifo_ready && initialized;
    assign request_ready   = ready && handshake_ready;
    assign handshake_valid = request_valid && request_ready;
    assign handshake_data  = {next_tag, request_word, request_count};

    always_ff @(posedge clock or posedge reset)
        if (reset)                tag <= '0;
        else if (handshake_valid) tag <= next_tag;

    logic parity_seen;

    always_ff @(posedge clock or posedge reset)
        if (reset) parity_seen <= 1'b0;
        else       parity_seen <= write_parity;

    assign written = write_parity != parity_seen;

    assign stale      = fifo_data[35:32] != tag;
    assign word_valid = fifo_valid && !stale && ready;
    assign word_data  = fifo_data[31:0];
    assign fifo_take  = fifo_valid && (stale || (word_take && ready));

endmodule
