// ============================================================================
// hvc_trace_release_table.sv
// Release statistics of one engine, kept per window
// ============================================================================

module hvc_trace_release_table #(
    parameter int WIDTH = 76
) (
    input  logic             clock,

    input  logic             write_enable,
    input  logic [3:0]       write_window,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_enable,
    input  logic [3:0]       read_window,
    output logic [WIDTH-1:0] read_data
);

    // Threads release in any order, so the fields wait by window until the
    // rewriter reaches that window in its rotation.  A window is written again
    // only after the rewriter has freed it, which is after its trace record.
    // The rewriter sends a frame only after its release, so the read of a
    // window never falls in the cycle of its write.
    hvc_ram_sdp #(
        .WIDTH     (WIDTH),
        .DEPTH     (16),
        .MASK_BITS (1)
    ) entry (
        .clock         (clock),
        .write_enable  (write_enable),
        .write_address (write_window),
        .write_data    (write_data),
        .write_mask    (1'b1),
        .read_enable   (read_enable),
        .read_address  (read_window),
        .read_data     (read_data)
    );

endmodule
