// ============================================================================
// hvc_port.sv
// Gigabit port: RGMII MAC, speed bridge and packet store
// ============================================================================

// Status outputs of the shared crossing blocks that this port does not use
// are left open.
/* verilator lint_off PINCONNECTEMPTY */

module hvc_port #(
    parameter int PORT_INDEX = 0,
    parameter int RX_DELAY   = 0
) (
    // clocks and resets
    input  logic             power_on_reset,
    input  logic             clk_core,
    input  logic             core_reset,
    input  logic             clk_tx,
    input  logic             clk_tx90,
    input  logic             tx_reset_request,
    input  logic             rx_reset_request,
    output logic             rx_ready,

    // RGMII
    input  logic             rgmii_rxc,
    input  logic [3:0]       rgmii_rxd,
    input  logic             rgmii_rx_ctl,
    output logic             rgmii_txc,
    output logic [3:0]       rgmii_txd,
    output logic             rgmii_tx_ctl,
    input  logic             phy_interrupt_n,

    // frame queue
    output logic             frame_valid,
    output logic [12:0]      frame_address,
    output logic [10:0]      frame_length,
    input  logic             frame_take,

    // store read ports, 0 loader and 1 rewriter
    input  logic [1:0]       store_read_valid,
    input  logic [1:0][12:0] store_read_address,
    output logic [1:0]       store_read_ready,
    output logic [1:0]       store_read_data_valid,
    output logic [31:0]      store_read_data,
    input  logic             store_free_valid,

    // transmit FIFO write port
    input  logic             tx_valid,
    input  logic [31:0]      tx_data,
    input  logic [2:0]       tx_bytes,
    input  logic             tx_last,
    output logic             tx_ready,
    output logic [12:0]      tx_free_bytes,
    output logic             tx_cut,

    output logic             link_up,
    output logic             attention_link,
    output logic             attention_phy,

    // register port
    input  logic             register_select,
    input  logic             register_write,
    input  logic [15:0]      register_address,
    input  logic [31:0]      register_write_data,
    output logic             register_ready,
    output logic [31:0]      register_read_data,
    output logic             register_error
);

    // ------------------------------------------------------------------------
    // Transmit reset
    // ------------------------------------------------------------------------

    // The top level's transmit reset flop is far from most ports, so each
    // port takes it through a flop of its own, one clk_tx cycle later on
    // assertion and release.  The domain's ready flop, which also follows
    // the top-level flop by a cycle, changes in the same cycle.  The flops of
    // the four ports are identical, so synthesis would merge them into one
    // and bring back the long route; keep holds one per port.
    logic tx_reset;

    (* keep *)
    always_ff @(posedge clk_tx or posedge power_on_reset)
        if (power_on_reset) tx_reset <= 1'b1;
        else                tx_reset <= tx_reset_request;

    // The transmit MAC takes a copy of its own, because the route of the
    // shared flop to its many FIFO and crossing loads was the longest clk_tx
    // path.  Both flops hold the same value in every cycle.
    logic tx_mac_reset;

    (* keep *)
    always_ff @(posedge clk_tx or posedge power_on_reset)
        if (power_on_reset) tx_mac_reset <= 1'b1;
        else                tx_mac_reset <= tx_reset_request;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic       rx_clock;
    logic [7:0] line_rx_data;
    logic       line_rx_valid;
    logic       line_rx_error;
    logic [7:0] line_tx_data;
    logic       line_tx_enable;
    logic       line_tx_error;

    hvc_rgmii_io #(
        .RX_DELAY (RX_DELAY)
    ) pins (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rx_clock     (rx_clock),
        .rx_data      (line_rx_data),
        .rx_valid     (line_rx_valid),
        .rx_error     (line_rx_error),
        .clk_tx       (clk_tx),
        .clk_tx90     (clk_tx90),
        .tx_data      (line_tx_data),
        .tx_enable    (line_tx_enable),
        .tx_error     (line_tx_error)
    );

    // ------------------------------------------------------------------------
    // Clock monitor and receive domain reset
    // ------------------------------------------------------------------------

    logic       rx_reset;
    logic       rx_cut_start;
    logic       rx_in_frame;
    logic       monitor_hold;
    logic       monitor_hold_stopped;
    logic [9:0] monitor_count;
    logic       lost_event;
    logic       lost_in_frame;

    hvc_port_monitor monitor (
        .rx_clock       (rx_clock),
        .power_on_reset (power_on_reset),
        .clock          (clk_core),
        .reset          (core_reset),
        .in_frame       (rx_in_frame),
        .hold           (monitor_hold),
        .hold_stopped   (monitor_hold_stopped),
        .link_up        (link_up),
        .last_count     (monitor_count),
        .lost_event     (lost_event),
        .lost_in_frame  (lost_in_frame),
        .attention      (attention_link)
    );

    hvc_port_rx_reset rx_reset_control (
        .clock          (rx_clock),
        .power_on_reset (power_on_reset),
        .hold           (monitor_hold),
        .hold_stopped   (monitor_hold_stopped),
        .request_toggle (rx_reset_request),
        .cut_start      (rx_cut_start),
        .reset          (rx_reset)
    );

    // ------------------------------------------------------------------------
    // PHY interrupt
    // ------------------------------------------------------------------------

    logic phy_interrupt_synced_n;
    logic phy_interrupt;
    logic phy_interrupt_seen;

    hvc_sync phy_interrupt_sync (
        .clock    (clk_core),
        .data_in  (phy_interrupt_n),
        .data_out (phy_interrupt_synced_n)
    );

    assign phy_interrupt = !phy_interrupt_synced_n;

    // The detector restarts at a core reset, so a pin still asserted then
    // raises attention again.
    always_ff @(posedge clk_core)
        if (core_reset) begin
            phy_interrupt_seen <= 1'b0;
            attention_phy      <= 1'b0;
        end else begin
            phy_interrupt_seen <= phy_interrupt;
            attention_phy      <= phy_interrupt && !phy_interrupt_seen;
        end

    // ------------------------------------------------------------------------
    // Level crossings from clk_core
    // ------------------------------------------------------------------------

    logic       receive_enable;
    logic       transmit_enable;
    logic       honour_pause;
    logic       pause_request;
    logic       rx_enable;
    logic       tx_link_up;
    logic       tx_enable;
    logic       tx_honour_pause;
    logic       tx_pause_request;

    hvc_sync rx_control_sync (
        .clock    (rx_clock),
        .data_in  (receive_enable),
        .data_out (rx_enable)
    );

    hvc_sync #(.WIDTH(4)) tx_control_sync (
        .clock    (clk_tx),
        .data_in  ({link_up, transmit_enable, honour_pause, pause_request}),
        .data_out ({tx_link_up, tx_enable, tx_honour_pause, tx_pause_request})
    );

    // ------------------------------------------------------------------------
    // Receive MAC and receive FIFO
    // ------------------------------------------------------------------------

    logic        rx_fifo_ready;
    logic        rx_fifo_clear;
    logic [10:0] rx_fifo_read_pointer;
    logic        rx_fifo_write;
    logic [9:0]  rx_fifo_address;
    logic [31:0] rx_fifo_data;
    logic        rx_fifo_publish;
    logic [10:0] rx_fifo_publish_pointer;
    logic        rx_pause_valid;
    logic        rx_pause_ready;
    logic [15:0] rx_pause_quanta;
    logic [31:0] rx_drop_not_ready;

    hvc_port_rx_mac rx_mac (
        .clock                (rx_clock),
        .reset                (rx_reset),
        .power_on_reset       (power_on_reset),
        .cut_start            (rx_cut_start),
        .rx_data              (line_rx_data),
        .rx_valid             (line_rx_valid),
        .rx_error             (line_rx_error),
        .receive_enable       (rx_enable),
        .fifo_ready           (rx_fifo_ready),
        .fifo_clear           (rx_fifo_clear),
        .fifo_read_pointer    (rx_fifo_read_pointer),
        .fifo_write           (rx_fifo_write),
        .fifo_address         (rx_fifo_address),
        .fifo_data            (rx_fifo_data),
        .fifo_publish         (rx_fifo_publish),
        .fifo_publish_pointer (rx_fifo_publish_pointer),
        .pause_valid          (rx_pause_valid),
        .pause_ready          (rx_pause_ready),
        .pause_quanta         (rx_pause_quanta),
        .in_frame             (rx_in_frame),
        .drop_not_ready       (rx_drop_not_ready)
    );

    logic        entry_valid;
    logic [31:0] entry_data;
    logic        entry_take;
    logic        mover_busy;

    // The core side drains frames that were whole before a receive reset, so
    // a receive reset loses only the frame on the wire.
    hvc_async_fifo #(
        .WIDTH        (32),
        .ADDRESS_BITS (10),
        .READ_DRAINS  (1'b1)
    ) rx_fifo (
        .power_on_reset        (power_on_reset),
        .write_clock           (rx_clock),
        .write_reset_async     (rx_reset),
        .write_reset_sync      (1'b0),
        .write_ready           (rx_fifo_ready),
        .write_clear           (rx_fifo_clear),
        .write_cut             (),
        .write_read_pointer    (rx_fifo_read_pointer),
        .write_enable          (rx_fifo_write),
        .write_address         (rx_fifo_address),
        .write_data            (rx_fifo_data),
        .write_publish         (rx_fifo_publish),
        .write_publish_pointer (rx_fifo_publish_pointer),
        .read_clock            (clk_core),
        .read_reset_async      (1'b0),
        .read_reset_sync       (core_reset),
        .read_busy             (mover_busy),
        .read_ready            (rx_ready),
        .read_active           (),
        .read_cut              (),
        .read_valid            (entry_valid),
        .read_data             (entry_data),
        .read_take             (entry_take)
    );

    // ------------------------------------------------------------------------
    // Packet store
    // ------------------------------------------------------------------------

    logic [15:0] store_level;
    logic        accepted;
    logic [10:0] accepted_length;
    logic        dropped;
    logic [2:0]  dropped_reason;
    logic        dropped_full;

    hvc_port_store store (
        .clock                 (clk_core),
        .reset                 (core_reset),
        .entry_valid           (entry_valid),
        .entry_data            (entry_data),
        .entry_take            (entry_take),
        .mover_busy            (mover_busy),
        .frame_valid           (frame_valid),
        .frame_address         (frame_address),
        .frame_length          (frame_length),
        .frame_take            (frame_take),
        .store_read_valid      (store_read_valid),
        .store_read_address    (store_read_address),
        .store_read_ready      (store_read_ready),
        .store_read_data_valid (store_read_data_valid),
        .store_read_data       (store_read_data),
        .store_free_valid      (store_free_valid),
        .level                 (store_level),
        .accepted              (accepted),
        .accepted_length       (accepted_length),
        .dropped               (dropped),
        .dropped_reason        (dropped_reason),
        .dropped_full          (dropped_full)
    );

    // ------------------------------------------------------------------------
    // Transmit FIFO
    // ------------------------------------------------------------------------

    logic        tx_fifo_ready;
    logic        tx_fifo_clear;
    logic        tx_fifo_cut;
    logic [10:0] tx_fifo_read_pointer;
    logic        tx_fifo_write;
    logic [9:0]  tx_fifo_address;
    logic [34:0] tx_fifo_data;
    logic        tx_fifo_publish;
    logic [10:0] tx_fifo_publish_pointer;

    hvc_port_tx_bridge tx_bridge (
        .clock                (clk_core),
        .reset                (core_reset),
        .tx_valid             (tx_valid),
        .tx_data              (tx_data),
        .tx_bytes             (tx_bytes),
        .tx_last              (tx_last),
        .tx_ready             (tx_ready),
        .tx_free_bytes        (tx_free_bytes),
        .tx_cut               (tx_cut),
        .fifo_ready           (tx_fifo_ready),
        .fifo_clear           (tx_fifo_clear),
        .fifo_cut             (tx_fifo_cut),
        .fifo_read_pointer    (tx_fifo_read_pointer),
        .fifo_write           (tx_fifo_write),
        .fifo_address         (tx_fifo_address),
        .fifo_data            (tx_fifo_data),
        .fifo_publish         (tx_fifo_publish),
        .fifo_publish_pointer (tx_fifo_publish_pointer)
    );

    logic        tx_entry_active;
    logic        tx_entry_valid;
    logic [34:0] tx_entry_data;
    logic        tx_entry_take;

    // The EBR output register keeps the block RAM's clock-to-output time off
    // the clk_tx paths, at the cost of one more cycle before a word is offered.
    hvc_async_fifo #(
        .WIDTH           (35),
        .ADDRESS_BITS    (10),
        .READ_DRAINS     (1'b0),
        .OUTPUT_REGISTER (1'b1)
    ) tx_fifo (
        .power_on_reset        (power_on_reset),
        .write_clock           (clk_core),
        .write_reset_async     (1'b0),
        .write_reset_sync      (core_reset),
        .write_ready           (tx_fifo_ready),
        .write_clear           (tx_fifo_clear),
        .write_cut             (tx_fifo_cut),
        .write_read_pointer    (tx_fifo_read_pointer),
        .write_enable          (tx_fifo_write),
        .write_address         (tx_fifo_address),
        .write_data            (tx_fifo_data),
        .write_publish         (tx_fifo_publish),
        .write_publish_pointer (tx_fifo_publish_pointer),
        .read_clock            (clk_tx),
        .read_reset_async      (tx_reset),
        .read_reset_sync       (1'b0),
        .read_busy             (1'b0),
        .read_ready            (),
        .read_active           (tx_entry_active),
        .read_cut              (),
        .read_valid            (tx_entry_valid),
        .read_data             (tx_entry_data),
        .read_take             (tx_entry_take)
    );

    // ------------------------------------------------------------------------
    // Transmit MAC
    // ------------------------------------------------------------------------

    logic [47:0]     mac_address;
    logic [47:0]     tx_mac_address;
    logic            tx_pause_received;
    logic [15:0]     tx_pause_quanta;
    logic [5:0][31:0] tx_counters;

    hvc_port_handshake #(
        .WIDTH (16)
    ) pause_crossing (
        .source_clock            (rx_clock),
        .source_reset_async      (rx_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (rx_pause_valid),
        .source_ready            (rx_pause_ready),
        .source_data             (rx_pause_quanta),
        .destination_clock       (clk_tx),
        .destination_reset_async (tx_reset),
        .destination_reset_sync  (1'b0),
        .destination_valid       (tx_pause_received),
        .destination_data        (tx_pause_quanta)
    );

    hvc_port_handshake #(
        .WIDTH       (48),
        .RESET_VALUE ({40'h02_0000_0000, 8'(PORT_INDEX)})
    ) address_crossing (
        .source_clock            (clk_core),
        .source_reset_async      (1'b0),
        .source_reset_sync       (core_reset),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             (mac_address),
        .destination_clock       (clk_tx),
        .destination_reset_async (tx_reset),
        .destination_reset_sync  (1'b0),
        .destination_valid       (),
        .destination_data        (tx_mac_address)
    );

    hvc_port_tx_mac tx_mac (
        .clock                 (clk_tx),
        .power_on_reset        (power_on_reset),
        .reset                 (tx_mac_reset),
        .fifo_active           (tx_entry_active),
        .entry_valid           (tx_entry_valid),
        .entry_data            (tx_entry_data),
        .entry_take            (tx_entry_take),
        .link_up               (tx_link_up),
        .transmit_enable       (tx_enable),
        .honour_pause          (tx_honour_pause),
        .pause_request         (tx_pause_request),
        .mac_address           (tx_mac_address),
        .pause_received        (tx_pause_received),
        .pause_received_quanta (tx_pause_quanta),
        .tx_data               (line_tx_data),
        .tx_enable             (line_tx_enable),
        .tx_error              (line_tx_error),
        .count_frames          (tx_counters[0]),
        .count_bytes           (tx_counters[1]),
        .count_pause           (tx_counters[2]),
        .count_paused_quanta   (tx_counters[3]),
        .count_drop_link_down  (tx_counters[4]),
        .count_drop_cut        (tx_counters[5])
    );

    // ------------------------------------------------------------------------
    // Counter snapshots to clk_core
    // ------------------------------------------------------------------------

    logic [31:0]      core_rx_drop_not_ready;
    logic [5:0][31:0] core_tx_counters;

    hvc_port_handshake #(
        .WIDTH (32)
    ) rx_counter_crossing (
        .source_clock            (rx_clock),
        .source_reset_async      (rx_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             (rx_drop_not_ready),
        .destination_clock       (clk_core),
        .destination_reset_async (1'b0),
        .destination_reset_sync  (core_reset),
        .destination_valid       (),
        .destination_data        (core_rx_drop_not_ready)
    );

    hvc_port_handshake #(
        .WIDTH (192)
    ) tx_counter_crossing (
        .source_clock            (clk_tx),
        .source_reset_async      (tx_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             (tx_counters),
        .destination_clock       (clk_core),
        .destination_reset_async (1'b0),
        .destination_reset_sync  (core_reset),
        .destination_valid       (),
        .destination_data        (core_tx_counters)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    hvc_port_registers #(
        .PORT_INDEX (PORT_INDEX)
    ) registers (
        .clock               (clk_core),
        .reset               (core_reset),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error),
        .receive_enable      (receive_enable),
        .transmit_enable     (transmit_enable),
        .honour_pause        (honour_pause),
        .mac_address         (mac_address),
        .pause_request       (pause_request),
        .monitor_count       (monitor_count),
        .link_up             (link_up),
        .lost_event          (lost_event),
        .lost_in_frame       (lost_in_frame),
        .phy_interrupt       (phy_interrupt),
        .store_level         (store_level),
        .accepted            (accepted),
        .accepted_length     (accepted_length),
        .dropped             (dropped),
        .dropped_reason      (dropped_reason),
        .dropped_full        (dropped_full),
        .rx_drop_not_ready   (core_rx_drop_not_ready),
        .tx_frames           (core_tx_counters[0]),
        .tx_bytes            (core_tx_counters[1]),
        .tx_pause            (core_tx_counters[2]),
        .tx_paused_quanta    (core_tx_counters[3]),
        .tx_drop_link_down   (core_tx_counters[4]),
        .tx_drop_cut         (core_tx_counters[5])
    );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
