// ============================================================================
// hvc_top.sv
// Prototype shell: pins, clocks, resets, ports, subsystem
// ============================================================================

module hvc_top #(
    parameter IMEM_INIT = "build/firmware/reference.imem.hex",
    parameter DMEM_INIT = "build/firmware/reference.dmem.hex"
) (
    input  logic        clk25,
    input  logic        reset_n,
    output logic [3:0]  led,
    output logic        trigger_out,

    input  logic        eth0_rxc,
    input  logic        eth0_rx_ctl,
    input  logic [3:0]  eth0_rxd,
    output logic        eth0_txc,
    output logic        eth0_tx_ctl,
    output logic [3:0]  eth0_txd,
    output logic        eth0_phy_reset_n,
    input  logic        eth0_phy_int_n,
    input  logic        eth1_rxc,
    input  logic        eth1_rx_ctl,
    input  logic [3:0]  eth1_rxd,
    output logic        eth1_txc,
    output logic        eth1_tx_ctl,
    output logic [3:0]  eth1_txd,
    output logic        eth1_phy_reset_n,
    input  logic        eth1_phy_int_n,
    input  logic        eth2_rxc,
    input  logic        eth2_rx_ctl,
    input  logic [3:0]  eth2_rxd,
    output logic        eth2_txc,
    output logic        eth2_tx_ctl,
    output logic [3:0]  eth2_txd,
    output logic        eth2_phy_reset_n,
    input  logic        eth2_phy_int_n,
    input  logic        eth3_rxc,
    input  logic        eth3_rx_ctl,
    input  logic [3:0]  eth3_rxd,
    output logic        eth3_txc,
    output logic        eth3_tx_ctl,
    output logic [3:0]  eth3_txd,
    output logic        eth3_phy_reset_n,
    input  logic        eth3_phy_int_n,
    output logic        mdc_left,
    inout  wire         mdio_left,
    output logic        mdc_right,
    inout  wire         mdio_right,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [15:0] sdram_dq,
    output logic [1:0]  sdram_dqm,

    input  logic        usb_clkout,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_core;
    logic clk_tx;
    logic clk_tx90;
    logic clk_mem;
    logic pll_locked;

    hvc_pll pll (
        .clock_25     (clk25),
        .clock_tx     (clk_tx),
        .clock_tx90   (clk_tx90),
        .clock_core   (clk_core),
        .clock_memory (clk_mem),
        .locked       (pll_locked)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       power_on_reset;
    logic       usb_power_on_reset;
    logic [6:0] reset_toggle;
    logic [6:0] domain_ready;
    logic       core_reset;
    logic       tx_reset;
    logic       mem_reset;
    logic       usb_reset;
    logic [3:0] rx_ready;

    assign power_on_reset     = ~reset_n | ~pll_locked;
    assign usb_power_on_reset = ~reset_n;

    hvc_reset_control core_reset_control (
        .clock          (clk_core),
        .power_on_reset (power_on_reset),
        .request_toggle (reset_toggle[0]),
        .reset          (core_reset),
        .ready          (domain_ready[0])
    );

    hvc_reset_control tx_reset_control (
        .clock          (clk_tx),
        .power_on_reset (power_on_reset),
        .request_toggle (reset_toggle[1]),
        .reset          (tx_reset),
        .ready          (domain_ready[1])
    );

    hvc_reset_control mem_reset_control (
        .clock          (clk_mem),
        .power_on_reset (power_on_reset),
        .request_toggle (reset_toggle[2]),
        .reset          (mem_reset),
        .ready          (domain_ready[2])
    );

    // The USB domain is reset only at power-on, so its toggle input is tied.
    hvc_reset_control usb_reset_control (
        .clock          (usb_clkout),
        .power_on_reset (usb_power_on_reset),
        .request_toggle (1'b0),
        .reset          (usb_reset),
        .ready          ()
    );

    assign domain_ready[6:3] = rx_ready;

    // ------------------------------------------------------------------------
    // Register fabric (slow configuration domain)
    // ------------------------------------------------------------------------

    localparam int UNITS = 26;

    // Unit 0 is the last entry of each list (packed arrays count down).
    localparam logic [UNITS*32-1:0] UNIT_BASE = {
        32'h0006_0000, 32'h0005_0000,
        32'h0007_0100, 32'h0007_0000,
        32'h0002_3000, 32'h0002_2000, 32'h0002_1000, 32'h0002_0000,
        32'h0004_3000, 32'h0004_2000, 32'h0004_1000, 32'h0004_0000,
        32'h0018_3000, 32'h0018_2000, 32'h0018_1000, 32'h0018_0000,
        32'h0010_6000, 32'h0010_4000, 32'h0010_2000, 32'h0010_0000,
        32'h0003_3000, 32'h0003_2000, 32'h0003_1000, 32'h0003_0000,
        32'h0001_0000, 32'h0000_0000
    };

    localparam logic [UNITS*32-1:0] UNIT_SIZE = {
        32'h1000, 32'h1000,
        32'h0100, 32'h0100,
        32'h1000, 32'h1000, 32'h1000, 32'h1000,
        32'h1000, 32'h1000, 32'h1000, 32'h1000,
        32'h1000, 32'h1000, 32'h1000, 32'h1000,
        32'h2000, 32'h2000, 32'h2000, 32'h2000,
        32'h1000, 32'h1000, 32'h1000, 32'h1000,
        32'h1000, 32'h1000
    };

    logic                    slow_clock;
    logic                    slow_enable;
    logic                    slow_phase;
    logic                    bus_request;
    logic                    bus_write;
    logic [31:0]             bus_address;
    logic [31:0]             bus_write_data;
    logic                    bus_acknowledge;
    logic [31:0]             bus_read_data;
    logic [3:0]              bus_code;
    logic [UNITS-1:0]        register_select;
    logic                    register_write;
    logic [15:0]             register_address;
    logic [31:0]             register_write_data;
    logic [UNITS-1:0]        register_ready;
    logic [UNITS-1:0][31:0]  register_read_data;
    logic [UNITS-1:0]        register_error;

    hvc_slow_divider slow_divider (
        .clock       (clk_core),
        .reset       (core_reset),
        .slow_clock  (slow_clock),
        .slow_enable (slow_enable),
        .slow_phase  (slow_phase)
    );

    hvc_register_fabric #(
        .UNITS (UNITS),
        .BASE  (UNIT_BASE),
        .SIZE  (UNIT_SIZE)
    ) fabric (
        .clock               (clk_core),
        .reset               (core_reset),
        .slow_clock          (slow_clock),
        .slow_enable         (slow_enable),
        .slow_phase          (slow_phase),
        .bus_request         (bus_request),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_acknowledge     (bus_acknowledge),
        .bus_read_data       (bus_read_data),
        .bus_code            (bus_code),
        .bus_ready           (),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

    // ------------------------------------------------------------------------
    // System registers and attention
    // ------------------------------------------------------------------------

    logic [3:0] attention_link;
    logic [3:0] attention_phy;
    logic [3:0] attention_trap;
    logic [3:0] attention_parity;
    logic       attention_ecc;
    logic       attention_trigger;
    logic       attention;

    hvc_system_registers system_registers (
        .clock               (clk_core),
        .reset               (core_reset),
        .attention_events    ({attention_phy, |attention_parity, |attention_trap, attention_trigger, attention_ecc,
                               attention_link}),
        .attention           (attention),
        .leds                (led),
        .register_select     (register_select[0]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready[0]),
        .register_read_data  (register_read_data[0]),
        .register_error      (register_error[0])
    );

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic [3:0]             port_rxc;
    logic [3:0]             port_rx_ctl;
    logic [3:0][3:0]        port_rxd;
    logic [3:0]             port_interrupt_n;
    logic [3:0]             port_txc;
    logic [3:0]             port_tx_ctl;
    logic [3:0][3:0]        port_txd;

    logic [3:0]             frame_valid;
    logic [3:0][12:0]       frame_address;
    logic [3:0][10:0]       frame_length;
    logic [3:0]             frame_take;
    logic [3:0][1:0]        store_read_valid;
    logic [3:0][1:0][12:0]  store_read_address;
    logic [3:0][1:0]        store_read_ready;
    logic [3:0][1:0]        store_read_data_valid;
    logic [3:0][31:0]       store_read_data;
    logic [3:0]             store_free_valid;
    logic [3:0]             tx_valid;
    logic [3:0][31:0]       tx_data;
    logic [3:0][2:0]        tx_bytes;
    logic [3:0]             tx_last;
    logic [3:0]             tx_ready;
    logic [3:0][12:0]       tx_free_bytes;
    logic [3:0]             tx_cut;
    logic [3:0]             link_up;

    assign port_rxc    = {eth3_rxc, eth2_rxc, eth1_rxc, eth0_rxc};
    assign port_rx_ctl = {eth3_rx_ctl, eth2_rx_ctl, eth1_rx_ctl, eth0_rx_ctl};
    assign port_rxd    = {eth3_rxd, eth2_rxd, eth1_rxd, eth0_rxd};
    assign {eth3_txc, eth2_txc, eth1_txc, eth0_txc}         = port_txc;
    assign {eth3_tx_ctl, eth2_tx_ctl, eth1_tx_ctl, eth0_tx_ctl} = port_tx_ctl;
    assign {eth3_txd, eth2_txd, eth1_txd, eth0_txd}         = port_txd;

    // PHYs follow power-on reset only, so a host reset of the core leaves the
    // links up.
    assign {eth3_phy_reset_n, eth2_phy_reset_n, eth1_phy_reset_n, eth0_phy_reset_n} = {4{~power_on_reset}};

    assign port_interrupt_n = {eth3_phy_int_n, eth2_phy_int_n, eth1_phy_int_n, eth0_phy_int_n};

    // Receive delays per port (DELAYG steps), from each port's receive budget,
    // port 0 in the low byte. The settings cover only the routed part of each
    // RXC insertion delay, because the primary clock network's part is open
    // (doc/budgets.rst, section 2).
    localparam logic [31:0] RX_DELAY = 32'h07_07_07_07;

    for (genvar port = 0; port < 4; port++) begin : ethernet
        hvc_port #(
            .PORT_INDEX (port),
            .RX_DELAY   (int'(RX_DELAY[port*8 +: 8]))
        ) mac (
            .power_on_reset        (power_on_reset),
            .clk_core              (clk_core),
            .core_reset            (core_reset),
            .clk_tx                (clk_tx),
            .clk_tx90              (clk_tx90),
            .tx_reset_request      (tx_reset),
            .rx_reset_request      (reset_toggle[3 + port]),
            .rx_ready              (rx_ready[port]),
            .rgmii_rxc             (port_rxc[port]),
            .rgmii_rxd             (port_rxd[port]),
            .rgmii_rx_ctl          (port_rx_ctl[port]),
            .rgmii_txc             (port_txc[port]),
            .rgmii_txd             (port_txd[port]),
            .rgmii_tx_ctl          (port_tx_ctl[port]),
            .phy_interrupt_n       (port_interrupt_n[port]),
            .frame_valid           (frame_valid[port]),
            .frame_address         (frame_address[port]),
            .frame_length          (frame_length[port]),
            .frame_take            (frame_take[port]),
            .store_read_valid      (store_read_valid[port]),
            .store_read_address    (store_read_address[port]),
            .store_read_ready      (store_read_ready[port]),
            .store_read_data_valid (store_read_data_valid[port]),
            .store_read_data       (store_read_data[port]),
            .store_free_valid      (store_free_valid[port]),
            .tx_valid              (tx_valid[port]),
            .tx_data               (tx_data[port]),
            .tx_bytes              (tx_bytes[port]),
            .tx_last               (tx_last[port]),
            .tx_ready              (tx_ready[port]),
            .tx_free_bytes         (tx_free_bytes[port]),
            .tx_cut                (tx_cut[port]),
            .link_up               (link_up[port]),
            .attention_link        (attention_link[port]),
            .attention_phy         (attention_phy[port]),
            .register_select       (register_select[18 + port]),
            .register_write        (register_write),
            .register_address      (register_address),
            .register_write_data   (register_write_data),
            .register_ready        (register_ready[18 + port]),
            .register_read_data    (register_read_data[18 + port]),
            .register_error        (register_error[18 + port])
        );
    end

    // ------------------------------------------------------------------------
    // Subsystem
    // ------------------------------------------------------------------------

    logic [3:0]             trace_valid;
    logic [3:0][2:0]        trace_thread;
    logic [3:0][1:0]        trace_action;
    logic [3:0][8:0]        trace_header_loaded;
    logic [3:0][8:0]        trace_header_released;
    logic [3:0][10:0]       trace_frame_length;
    logic [3:0][15:0]       trace_sequence;
    logic [3:0]             release_valid;
    logic [3:0][3:0]        release_buffer;
    logic [3:0][4:0]        release_requests;
    logic [3:0][6:0]        release_classes;
    logic [3:0][15:0]       release_stalls;
    logic [3:0][7:0]        release_conflicts;
    logic [3:0][7:0]        release_interlocks;

    hvc_subsystem #(
        .IMEM_INIT (IMEM_INIT),
        .DMEM_INIT (DMEM_INIT)
    ) subsystem (
        .clock                 (clk_core),
        .reset                 (core_reset),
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
        .tx_valid              (tx_valid),
        .tx_data               (tx_data),
        .tx_bytes              (tx_bytes),
        .tx_last               (tx_last),
        .tx_ready              (tx_ready),
        .tx_free_bytes         (tx_free_bytes),
        .tx_cut                (tx_cut),
        .link_up               (link_up),
        .register_select       (register_select[17:1]),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready[17:1]),
        .register_read_data    (register_read_data[17:1]),
        .register_error        (register_error[17:1]),
        .trace_valid           (trace_valid),
        .trace_thread          (trace_thread),
        .trace_action          (trace_action),
        .trace_header_loaded   (trace_header_loaded),
        .trace_header_released (trace_header_released),
        .trace_frame_length    (trace_frame_length),
        .trace_sequence        (trace_sequence),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .release_requests      (release_requests),
        .release_classes       (release_classes),
        .release_stalls        (release_stalls),
        .release_conflicts     (release_conflicts),
        .release_interlocks    (release_interlocks),
        .attention_trap        (attention_trap),
        .attention_parity      (attention_parity),
        .attention_ecc         (attention_ecc)
    );

    // ------------------------------------------------------------------------
    // MDIO masters, one per side
    // ------------------------------------------------------------------------

    logic [1:0] mdio_out;
    logic [1:0] mdio_drive;

    hvc_mdio mdio_master_left (
        .clock               (clk_core),
        .reset               (core_reset),
        .register_select     (register_select[22]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready[22]),
        .register_read_data  (register_read_data[22]),
        .register_error      (register_error[22]),
        .mdc                 (mdc_left),
        .mdio_out            (mdio_out[0]),
        .mdio_drive          (mdio_drive[0]),
        .mdio_in             (mdio_left)
    );

    hvc_mdio mdio_master_right (
        .clock               (clk_core),
        .reset               (core_reset),
        .register_select     (register_select[23]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready[23]),
        .register_read_data  (register_read_data[23]),
        .register_error      (register_error[23]),
        .mdc                 (mdc_right),
        .mdio_out            (mdio_out[1]),
        .mdio_drive          (mdio_drive[1]),
        .mdio_in             (mdio_right)
    );

    assign mdio_left  = mdio_drive[0] ? mdio_out[0] : 1'bz;
    assign mdio_right = mdio_drive[1] ? mdio_out[1] : 1'bz;

    // ------------------------------------------------------------------------
    // Host bridge
    // ------------------------------------------------------------------------

    logic [7:0]  usb_data_out;
    logic        usb_data_drive;
    logic        readout_request_valid;
    logic        readout_request_ready;
    logic [22:0] readout_request_word;
    logic [15:0] readout_request_count;
    logic        readout_word_valid;
    logic [31:0] readout_word_data;
    logic        readout_word_take;
    logic        readout_ready;
    logic        readout_written;

    hvc_host_bridge host_bridge (
        .usb_clock             (usb_clkout),
        .usb_reset             (usb_reset),
        .usb_data_in           (usb_data),
        .usb_data_out          (usb_data_out),
        .usb_data_drive        (usb_data_drive),
        .usb_rxf_n             (usb_rxf_n),
        .usb_txe_n             (usb_txe_n),
        .usb_rd_n              (usb_rd_n),
        .usb_wr_n              (usb_wr_n),
        .usb_oe_n              (usb_oe_n),
        .usb_siwu_n            (usb_siwu_n),
        .bus_request           (bus_request),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_acknowledge       (bus_acknowledge),
        .bus_read_data         (bus_read_data),
        .bus_code              (bus_code),
        .readout_request_valid (readout_request_valid),
        .readout_request_ready (readout_request_ready),
        .readout_request_word  (readout_request_word),
        .readout_request_count (readout_request_count),
        .readout_word_valid    (readout_word_valid),
        .readout_word_data     (readout_word_data),
        .readout_word_take     (readout_word_take),
        .readout_ready         (readout_ready),
        .readout_written       (readout_written),
        .domain_ready          (domain_ready),
        .reset_toggle          (reset_toggle),
        .attention_in          (attention)
    );

    assign usb_data = usb_data_drive ? usb_data_out : 8'bz;

    // ------------------------------------------------------------------------
    // Trace capture and SDRAM
    // ------------------------------------------------------------------------

    logic         record_valid;
    logic [148:0] record_data;
    logic         record_take;

    hvc_trace trace (
        .power_on_reset        (power_on_reset),
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .clk_mem               (clk_mem),
        .mem_reset             (mem_reset),
        .trace_valid           (trace_valid),
        .trace_thread          (trace_thread),
        .trace_action          (trace_action),
        .trace_header_loaded   (trace_header_loaded),
        .trace_header_released (trace_header_released),
        .trace_frame_length    (trace_frame_length),
        .trace_sequence        (trace_sequence),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .release_requests      (release_requests),
        .release_classes       (release_classes),
        .release_stalls        (release_stalls),
        .release_conflicts     (release_conflicts),
        .release_interlocks    (release_interlocks),
        .trigger_out           (trigger_out),
        .attention_trigger     (attention_trigger),
        .register_select       (register_select[24]),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready[24]),
        .register_read_data    (register_read_data[24]),
        .register_error        (register_error[24]),
        .record_valid          (record_valid),
        .record_data           (record_data),
        .record_take           (record_take)
    );

    hvc_sdram sdram (
        .power_on_reset        (power_on_reset),
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .clk_mem               (clk_mem),
        .mem_reset             (mem_reset),
        .clk_usb               (usb_clkout),
        .usb_reset             (usb_reset),
        .record_valid          (record_valid),
        .record_data           (record_data),
        .record_take           (record_take),
        .readout_request_valid (readout_request_valid),
        .readout_request_ready (readout_request_ready),
        .readout_request_word  (readout_request_word),
        .readout_request_count (readout_request_count),
        .readout_word_valid    (readout_word_valid),
        .readout_word_data     (readout_word_data),
        .readout_word_take     (readout_word_take),
        .readout_ready         (readout_ready),
        .readout_written       (readout_written),
        .register_select       (register_select[25]),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready[25]),
        .register_read_data    (register_read_data[25]),
        .register_error        (register_error[25]),
        .sdram_clk             (sdram_clk),
        .sdram_cke             (sdram_cke),
        .sdram_cs_n            (sdram_cs_n),
        .sdram_ras_n           (sdram_ras_n),
        .sdram_cas_n           (sdram_cas_n),
        .sdram_we_n            (sdram_we_n),
        .sdram_ba              (sdram_ba),
        .sdram_a               (sdram_a),
        .sdram_dq              (sdram_dq),
        .sdram_dqm             (sdram_dqm)
    );

endmodule
