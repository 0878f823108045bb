// ============================================================================
// hvc_port_rx_reset.sv
// Receive domain reset: power-on, clock loss and host pulse
// ============================================================================

module hvc_port_rx_reset #(
    parameter int PULSE_CYCLES = 16
) (
    input  logic clock,
    input  logic power_on_reset,
    input  logic hold,
    input  logic hold_stopped,
    input  logic request_toggle,
    output logic cut_start,
    output logic reset
);

    // ------------------------------------------------------------------------
    // Host request: toggle to a pulse of PULSE_CYCLES
    // ------------------------------------------------------------------------

    // While the receive clock is absent the toggle simply waits in the
    // synchronizer and the pulse follows when the clock returns.
    logic                              request_synced;
    logic                              request_seen;
    logic [1:0]                        power_on_chain;
    logic [$clog2(PULSE_CYCLES+1)-1:0] pulse_count;
    logic                              pulse;
    logic                              request_edge;

    hvc_sync request_sync (
        .clock    (clock),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    assign request_edge = power_on_chain[1] && request_synced != request_seen;
    assign cut_start    = request_edge && !pulse;

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) begin
            power_on_chain <= '0;
            request_seen   <= 1'b0;
            pulse_count    <= '0;
            pulse          <= 1'b0;
        end else begin
            power_on_chain <= {power_on_chain[0], 1'b1};
            request_seen   <= request_synced;
            if (request_edge)
                pulse_count <= PULSE_CYCLES[$bits(pulse_count)-1:0];
            else if (pulse_count != 0)
                pulse_count <= pulse_count - 1'b1;
            // a flop of its own, because a decoded count could glitch the reset
            pulse <= request_edge || pulse_count > 1;
        end

    // ------------------------------------------------------------------------
    // Domain reset: asynchronous assertion, release on the receive clock
    // ------------------------------------------------------------------------

    // The monitor's hold is taken on RXC, so a running clock enters reset on
    // its own edge. A clear just ahead of an edge could tear flops that the
    // reset leaves alone, such as the published FIFO pointer.
    logic       hold_synced;
    logic       reset_source;
    logic [1:0] release_chain;

    hvc_sync hold_sync (
        .clock    (clock),
        .data_in  (hold),
        .data_out (hold_synced)
    );

    assign reset_source = power_on_reset || hold_stopped || pulse;

    always_ff @(posedge clock or posedge reset_source)
        if (reset_source)     release_chain <= 2'b11;
        else if (hold_synced) release_chain <= 2'b11;
        else                  release_chain <= {release_chain[0], 1'b0};

    assign reset = release_chain[1];

endmodule
