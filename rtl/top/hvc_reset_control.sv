// ============================================================================
// hvc_reset_control.sv
// Per-domain reset synchronizer and host reset pulse
// ============================================================================

module hvc_reset_control #(
    parameter int PULSE_CYCLES = 16
) (
    input  logic clock,
    input  logic power_on_reset,
    input  logic request_toggle,
    output logic reset,
    output logic ready
);

    // ------------------------------------------------------------------------
    // Power-on reset: asynchronous assertion, release on this clock
    // ------------------------------------------------------------------------

    logic [1:0] release_chain;

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) release_chain <= 2'b00;
        else                release_chain <= {release_chain[0], 1'b1};

    logic power_on_held;
    assign power_on_held = ~release_chain[1];

    // ------------------------------------------------------------------------
    // Host pulse from a toggle in another domain
    // ------------------------------------------------------------------------

    logic request_synced;
    logic request_seen;
    logic [$clog2(PULSE_CYCLES+1)-1:0] pulse_count;

    hvc_sync toggle_sync (
        .clock    (clock),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) begin
            request_seen <= 1'b0;
            pulse_count  <= '0;
        end else if (power_on_held) begin
            request_seen <= request_synced;
        end else begin
            request_seen <= request_synced;
            if (request_synced != request_seen)
                pulse_count <= PULSE_CYCLES[$bits(pulse_count)-1:0];
            else if (pulse_count != 0)
                pulse_count <= pulse_count - 1'b1;
        end

    // ------------------------------------------------------------------------
    // Combined reset and ready
    // ------------------------------------------------------------------------

    // One flop drives the domain's reset so that the two sources never glitch it.
    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) reset <= 1'b1;
        else                reset <= power_on_held | (pulse_count != 0);

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) ready <= 1'b0;
        else                ready <= ~reset;

endmodule
