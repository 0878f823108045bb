// ============================================================================
// hvc_port_monitor.sv
// Receive clock monitor and link state
// ============================================================================

module hvc_port_monitor #(
    parameter int WINDOW_CYCLES = 4096,
    parameter int COUNT_LOW     = 634,
    parameter int COUNT_HIGH    = 646,
    parameter int STOP_CYCLES   = 256
) (
    input  logic       rx_clock,
    input  logic       power_on_reset,

    input  logic       clock,
    input  logic       reset,
    input  logic       in_frame,
    output logic       hold,
    output logic       hold_stopped,
    output logic       link_up,
    output logic [9:0] last_count,
    output logic       lost_event,
    output logic       lost_in_frame,
    output logic       attention
);

    // ------------------------------------------------------------------------
    // Prescaler on the receive clock
    // ------------------------------------------------------------------------

    // Reset only at power-on: the receive domain reset that the monitor itself
    // asserts must not stop it.
    logic [3:0] prescaler;

    always_ff @(posedge rx_clock or posedge power_on_reset)
        if (power_on_reset) prescaler <= '0;
        else                prescaler <= prescaler + 1'b1;

    // ------------------------------------------------------------------------
    // Edge count over a window of clk_core cycles
    // ------------------------------------------------------------------------

    logic                             top_synced;
    logic                             top_seen;
    logic                             in_frame_synced;
    logic [$clog2(WINDOW_CYCLES)-1:0] window;
    logic [10:0]                      edges;
    logic                             rising;
    logic                             window_end;
    logic                             in_range;
    logic                             lost;

    hvc_sync #(.WIDTH(2)) monitor_sync (
        .clock    (clock),
        .data_in  ({prescaler[3], in_frame}),
        .data_out ({top_synced, in_frame_synced})
    );

    assign rising     = top_synced && !top_seen;
    assign window_end = &window;
    assign in_range   = edges >= 11'(COUNT_LOW) && edges <= 11'(COUNT_HIGH);

    always_ff @(posedge clock)
        if (reset) begin
            top_seen      <= 1'b0;
            window        <= '0;
            edges         <= '0;
            last_count    <= '0;
            lost          <= 1'b0;
            hold          <= 1'b0;
            link_up       <= 1'b1;
            lost_event    <= 1'b0;
            lost_in_frame <= 1'b0;
            attention     <= 1'b0;
        end else begin
            top_seen      <= top_synced;
            window        <= window + 1'b1;
            lost_event    <= 1'b0;
            lost_in_frame <= 1'b0;

            if (window_end) begin
                edges      <= 11'(rising);
                last_count <= edges[10] ? 10'h3FF : edges[9:0];
                // a frame open when the clock stopped is frozen in place, so its
                // synchronized flag is still valid here, before the hold clears it
                if (!lost && !in_range) begin
                    lost          <= 1'b1;
                    lost_event    <= 1'b1;
                    lost_in_frame <= in_frame_synced;
                end else if (lost && in_range) begin
                    lost <= 1'b0;
                end
            end else if (rising && edges != 11'h7FF) begin
                edges <= edges + 1'b1;
            end

            hold      <= lost;
            link_up   <= !lost;
            attention <= link_up == lost;
        end

    // ------------------------------------------------------------------------
    // Hold for a stopped clock
    // ------------------------------------------------------------------------

    // This copy asserts the receive reset asynchronously for a stopped RXC. It
    // comes STOP_CYCLES after the loss, more than ten periods of a 2.5 MHz
    // RXC, so a running clock is already in reset through the synchronized hold.
    logic [$clog2(STOP_CYCLES+1)-1:0] stop_count;

    always_ff @(posedge clock)
        if (reset || !lost) begin
            stop_count   <= '0;
            hold_stopped <= 1'b0;
        end else if (stop_count != STOP_CYCLES[$bits(stop_count)-1:0]) begin
            stop_count   <= stop_count + 1'b1;
        end else begin
            hold_stopped <= 1'b1;
        end

endmodule
