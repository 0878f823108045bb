// ============================================================================
// hvc_sdram.sv
// SDR SDRAM controller for trace writes and host readout
// ============================================================================

// Status outputs of the shared crossing blocks that this unit does not use
// are left open.
/* verilator lint_off PINCONNECTEMPTY */

module hvc_sdram #(
    parameter int INIT_CYCLES = 20000
) (
    input  logic         power_on_reset,
    input  logic         clk_core,
    input  logic         core_reset,
    input  logic         clk_mem,
    input  logic         mem_reset,
    input  logic         clk_usb,
    input  logic         usb_reset,

    // trace records, clk_mem
    input  logic         record_valid,
    input  logic [148:0] record_data,
    output logic         record_take,

    // trace readout, clk_usb
    input  logic         readout_request_valid,
    output logic         readout_request_ready,
    input  logic [22:0]  readout_request_word,
    input  logic [15:0]  readout_request_count,
    output logic         readout_word_valid,
    output logic [31:0]  readout_word_data,
    input  logic         readout_word_take,
    output logic         readout_ready,
    output logic         readout_written,

    // register port, clk_core
    input  logic         register_select,
    input  logic         register_write,
    input  logic [15:0]  register_address,
    input  logic [31:0]  register_write_data,
    output logic         register_ready,
    output logic [31:0]  register_read_data,
    output logic         register_error,

    // SDRAM pins
    output logic         sdram_clk,
    output logic         sdram_cke,
    output logic         sdram_cs_n,
    output logic         sdram_ras_n,
    output logic         sdram_cas_n,
    output logic         sdram_we_n,
    output logic [1:0]   sdram_ba,
    output logic [12:0]  sdram_a,
    inout  wire  [15:0]  sdram_dq,
    output logic [1:0]   sdram_dqm
);

    // ------------------------------------------------------------------------
    // Registers on clk_core and their crossings
    // ------------------------------------------------------------------------

    logic [11:0]  core_refresh_interval;
    logic [27:0]  core_timing;
    logic [129:0] core_snapshot;
    logic [11:0]  refresh_interval;
    logic [27:0]  timing;
    logic [129:0] snapshot;

    hvc_sdram_registers registers (
        .clock               (clk_core),
        .reset               (core_reset),
        .refresh_interval    (core_refresh_interval),
        .timing              (core_timing),
        .snapshot            (core_snapshot),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

    hvc_port_handshake #(
        .WIDTH       (40),
        .RESET_VALUE ({12'd780, 28'h277_5332})
    ) settings_crossing (
        .source_clock            (clk_core),
        .source_reset_async      (1'b0),
        .source_reset_sync       (core_reset),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             ({core_refresh_interval, core_timing}),
        .destination_clock       (clk_mem),
        .destination_reset_async (mem_reset),
        .destination_reset_sync  (1'b0),
        .destination_valid       (),
        .destination_data        ({refresh_interval, timing})
    );

    hvc_port_handshake #(
        .WIDTH (130)
    ) status_crossing (
        .source_clock            (clk_mem),
        .source_reset_async      (mem_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             (snapshot),
        .destination_clock       (clk_core),
        .destination_reset_async (1'b0),
        .destination_reset_sync  (core_reset),
        .destination_valid       (),
        .destination_data        (core_snapshot)
    );

    // ------------------------------------------------------------------------
    // Readout request and readout FIFO
    // ------------------------------------------------------------------------

    logic        usb_request_valid;
    logic        usb_request_ready;
    logic [42:0] usb_request_data;
    logic        request_valid;
    logic [42:0] request_data;

    logic        usb_fifo_ready;
    logic        usb_fifo_valid;
    logic [35:0] usb_fifo_data;
    logic        usb_fifo_take;
    logic        usb_initialized;
    logic        usb_write_parity;

    logic        fifo_ready;
    logic        fifo_clear;
    logic [5:0]  fifo_read_pointer;
    logic        fifo_write;
    logic [4:0]  fifo_address;
    logic [35:0] fifo_data;
    logic [5:0]  fifo_publish_pointer;
    logic        initialized;

    hvc_sdram_readout readout (
        .clock           (clk_usb),
        .reset           (usb_reset),
        .request_valid   (readout_request_valid),
        .request_ready   (readout_request_ready),
        .request_word    (readout_request_word),
        .request_count   (readout_request_count),
        .word_valid      (readout_word_valid),
        .word_data       (readout_word_data),
        .word_take       (readout_word_take),
        .ready           (readout_ready),
        .handshake_valid (usb_request_valid),
        .handshake_ready (usb_request_ready),
        .handshake_data  (usb_request_data),
        .fifo_ready      (usb_fifo_ready),
        .fifo_valid      (usb_fifo_valid),
        .fifo_data       (usb_fifo_data),
        .fifo_take       (usb_fifo_take),
        .initialized     (usb_initialized),
        .write_parity    (usb_write_parity),
        .written         (readout_written)
    );

    hvc_port_handshake #(
        .WIDTH (43)
    ) request_crossing (
        .source_clock            (clk_usb),
        .source_reset_async      (usb_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (usb_request_valid),
        .source_ready            (usb_request_ready),
        .source_data             (usb_request_data),
        .destination_clock       (clk_mem),
        .destination_reset_async (mem_reset),
        .destination_reset_sync  (1'b0),
        .destination_valid       (request_valid),
        .destination_data        (request_data)
    );

    hvc_async_fifo #(
        .WIDTH        (36),
        .ADDRESS_BITS (5),
        .READ_DRAINS  (1'b0)
    ) readout_fifo (
        .power_on_reset        (power_on_reset),
        .write_clock           (clk_mem),
        .write_reset_async     (mem_reset),
        .write_reset_sync      (1'b0),
        .write_ready           (fifo_ready),
        .write_clear           (fifo_clear),
        .write_cut             (),
        .write_read_pointer    (fifo_read_pointer),
        .write_enable          (fifo_write),
        .write_address         (fifo_address),
        .write_data            (fifo_data),
        .write_publish         (fifo_write),
        .write_publish_pointer (fifo_publish_pointer),
        .read_clock            (clk_usb),
        .read_reset_async      (usb_reset),
        .read_reset_sync       (1'b0),
        .read_busy             (1'b0),
        .read_ready            (usb_fifo_ready),
        .read_active           (),
        .read_cut              (),
        .read_valid            (usb_fifo_valid),
        .read_data             (usb_fifo_data),
        .read_take             (usb_fifo_take)
    );

    hvc_sync initialized_sync (
        .clock    (clk_usb),
        .data_in  (initialized),
        .data_out (usb_initialized)
    );

    // ------------------------------------------------------------------------
    // Sequencer and pins
    // ------------------------------------------------------------------------

    logic        pin_cke;
    logic [3:0]  pin_command;
    logic [1:0]  pin_bank;
    logic [12:0] pin_address;
    logic [15:0] pin_dq_out;
    logic        pin_dq_drive;
    logic [15:0] pin_dq_in;
    logic        readout_busy;
    logic [31:0] write_bursts;
    logic [31:0] read_bursts;
    logic [31:0] refreshes;
    logic [31:0] activates;

    hvc_sdram_sequencer #(
        .INIT_CYCLES (INIT_CYCLES)
    ) sequencer (
        .clock                (clk_mem),
        .reset                (mem_reset),
        .refresh_interval     (refresh_interval),
        .timing               (timing),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .record_take          (record_take),
        .request_valid        (request_valid),
        .request_tag          (request_data[42:39]),
        .request_word         (request_data[38:16]),
        .request_count        (request_data[15:0]),
        .fifo_ready           (fifo_ready),
        .fifo_clear           (fifo_clear),
        .fifo_read_pointer    (fifo_read_pointer),
        .fifo_write           (fifo_write),
        .fifo_address         (fifo_address),
        .fifo_data            (fifo_data),
        .fifo_publish_pointer (fifo_publish_pointer),
        .sdram_cke            (pin_cke),
        .sdram_command        (pin_command),
        .sdram_bank           (pin_bank),
        .sdram_address        (pin_address),
        .dq_out               (pin_dq_out),
        .dq_drive             (pin_dq_drive),
        .dq_in                (pin_dq_in),
        .initialized          (initialized),
        .readout_busy         (readout_busy),
        .write_bursts         (write_bursts),
        .read_bursts          (read_bursts),
        .refreshes            (refreshes),
        .activates            (activates)
    );

    assign snapshot = {readout_busy, initialized, write_bursts, read_bursts, refreshes, activates};

    // The counter's low bit toggles with every trace write burst, and bursts
    // are at least seven clk_mem cycles apart, so no toggle is missed.
    hvc_sync write_parity_sync (
        .clock    (clk_usb),
        .data_in  (write_bursts[0]),
        .data_out (usb_write_parity)
    );

    hvc_sdram_pins pins (
        .clock       (clk_mem),
        .cke         (pin_cke),
        .command     (pin_command),
        .bank        (pin_bank),
        .address     (pin_address),
        .dq_out      (pin_dq_out),
        .dq_drive    (pin_dq_drive),
        .dq_in       (pin_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dq    (sdram_dq),
        .sdram_dqm   (sdram_dqm)
    );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
