// ============================================================================
// hvc_port_handshake.sv
// Four-phase handshake carrying held data across clocks
// ============================================================================

module hvc_port_handshake #(
    parameter int               WIDTH       = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             source_clock,
    input  logic             source_reset_async,
    input  logic             source_reset_sync,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    input  logic             destination_clock,
    input  logic             destination_reset_async,
    input  logic             destination_reset_sync,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

    // ------------------------------------------------------------------------
    // Source: hold the data, raise the request, wait for the answer
    // ------------------------------------------------------------------------

    logic             request;
    logic             acknowledge;
    logic             acknowledge_synced;
    logic [WIDTH-1:0] held;

    hvc_sync acknowledge_sync (
        .clock    (source_clock),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // The held word has no reset and is not loaded during a source reset. A
    // reset drops the request without an answer, and the destination can
    // still be taking the word for a few cycles after that.
    logic source_in_reset;

    always_ff @(posedge source_clock or posedge source_reset_async)
        if (source_reset_async) source_in_reset <= 1'b1;
        else                    source_in_reset <= source_reset_sync;

    assign source_ready = !request && !acknowledge_synced && !source_in_reset;

    always_ff @(posedge source_clock or posedge source_reset_async)
        if (source_reset_async)                  request <= 1'b0;
        else if (source_reset_sync)              request <= 1'b0;
        else if (source_valid && source_ready)   request <= 1'b1;
        else if (request && acknowledge_synced)  request <= 1'b0;

    always_ff @(posedge source_clock)
        if (source_valid && source_ready && !source_reset_sync)
            held <= source_data;

    // ------------------------------------------------------------------------
    // Destination: take the held word once per request
    // ------------------------------------------------------------------------

    logic request_synced;

    hvc_sync request_sync (
        .clock    (destination_clock),
        .data_in  (request),
        .data_out (request_synced)
    );

    always_ff @(posedge destination_clock or posedge destination_reset_async)
        if (destination_reset_async) begin
            acknowledge       <= 1'b0;
            destination_valid <= 1'b0;
            destination_data  <= RESET_VALUE;
        end else if (destination_reset_sync) begin
            acknowledge       <= 1'b0;
            destination_valid <= 1'b0;
            destination_data  <= RESET_VALUE;
        end else begin
            destination_valid <= request_synced && !acknowledge;
            if (request_synced && !acknowledge) begin
                acknowledge      <= 1'b1;
                destination_data <= held;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end

endmodule
