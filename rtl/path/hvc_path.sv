// ============================================================================
// hvc_path.sv
// Header loader and egress rewriter of one port
// ============================================================================

module hvc_path (
    input  logic             clock,
    input  logic             reset,
    input  logic [7:0]       header_depth,

    // packet store and transmit FIFO of the port
    input  logic             frame_valid,
    input  logic [12:0]      frame_address,
    input  logic [10:0]      frame_length,
    output logic             frame_take,
    output logic [1:0]       store_read_valid,
    output logic [1:0][12:0] store_read_address,
    input  logic [1:0]       store_read_ready,
    input  logic [1:0]       store_read_data_valid,
    input  logic [31:0]      store_read_data,
    output logic             store_free_valid,
    output logic             tx_valid,
    output logic [31:0]      tx_data,
    output logic [2:0]       tx_bytes,
    output logic             tx_last,
    input  logic             tx_ready,
    input  logic [12:0]      tx_free_bytes,
    input  logic             tx_cut,
    input  logic             link_up,

    // coprocessor port of this engine
    output logic             load_valid,
    output logic [3:0]       load_buffer,
    output logic [4:0]       load_word,
    output logic [63:0]      load_data,
    input  logic             load_ready,
    output logic             load_done_valid,
    output logic [3:0]       load_done_buffer,
    output logic [8:0]       load_done_length,
    input  logic             release_valid,
    input  logic [3:0]       release_buffer,
    input  logic [7:0]       release_start,
    input  logic [8:0]       release_length,
    input  logic [2:0]       release_status,
    input  logic [1:0]       release_action,
    output logic             read_valid,
    output logic [3:0]       read_buffer,
    output logic [4:0]       read_word,
    input  logic             read_ready,
    input  logic             read_data_valid,
    input  logic [63:0]      read_data,
    input  logic             read_error,

    // engine
    output logic             packet_valid,
    output logic [2:0]       packet_thread,
    output logic [31:0]      packet_descriptor,

    // register slave
    input  logic             register_select,
    input  logic             register_write,
    input  logic [15:0]      register_address,
    input  logic [31:0]      register_write_data,
    output logic             register_ready,
    output logic [31:0]      register_read_data,
    output logic             register_error,

    // trace fields
    output logic             trace_valid,
    output logic [2:0]       trace_thread,
    output logic [1:0]       trace_action,
    output logic [8:0]       trace_header_loaded,
    output logic [8:0]       trace_header_released,
    output logic [10:0]      trace_frame_length,
    output logic [15:0]      trace_sequence
);

    // While the link is down the port discards whole frames from its FIFO,
    // so room keeps appearing and the rewriter needs no link state.
    logic unused_link;
    assign unused_link = link_up;

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------

    logic        descriptor_push;
    logic [32:0] descriptor_in;
    logic        descriptor_pop;
    logic [32:0] descriptor_out;
    logic        descriptor_empty;
    logic        descriptor_full;
    logic        window_free_valid;
    logic [3:0]  window_free_buffer;

    hvc_loader loader (
        .clock                 (clock),
        .reset                 (reset),
        .header_depth          (header_depth),
        .frame_valid           (frame_valid),
        .frame_address         (frame_address),
        .frame_length          (frame_length),
        .frame_take            (frame_take),
        .store_read_valid      (store_read_valid[0]),
        .store_read_address    (store_read_address[0]),
        .store_read_ready      (store_read_ready[0]),
        .store_read_data_valid (store_read_data_valid[0]),
        .store_read_data       (store_read_data),
        .load_valid            (load_valid),
        .load_buffer           (load_buffer),
        .load_word             (load_word),
        .load_data             (load_data),
        .load_ready            (load_ready),
        .load_done_valid       (load_done_valid),
        .load_done_buffer      (load_done_buffer),
        .load_done_length      (load_done_length),
        .packet_valid          (packet_valid),
        .packet_thread         (packet_thread),
        .packet_descriptor     (packet_descriptor),
        .descriptor_push       (descriptor_push),
        .descriptor_data       (descriptor_in),
        .descriptor_full       (descriptor_full),
        .window_free_valid     (window_free_valid),
        .window_free_buffer    (window_free_buffer)
    );

    // ------------------------------------------------------------------------
    // Descriptor FIFO
    // ------------------------------------------------------------------------

    hvc_path_fifo #(
        .WIDTH (33),
        .DEPTH (16)
    ) descriptors (
        .clock     (clock),
        .reset     (reset),
        .push      (descriptor_push),
        .push_data (descriptor_in),
        .pop       (descriptor_pop),
        .empty     (descriptor_empty),
        .full      (descriptor_full),
        .head      (descriptor_out)
    );

    // ------------------------------------------------------------------------
    // Rewriter
    // ------------------------------------------------------------------------

    logic [7:0] count_event;

    hvc_rewriter rewriter (
        .clock                 (clock),
        .reset                 (reset),
        .descriptor_empty      (descriptor_empty),
        .descriptor_data       (descriptor_out),
        .descriptor_pop        (descriptor_pop),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .release_start         (release_start),
        .release_length        (release_length),
        .release_status        (release_status),
        .release_action        (release_action),
        .read_valid            (read_valid),
        .read_buffer           (read_buffer),
        .read_word             (read_word),
        .read_ready            (read_ready),
        .read_data_valid       (read_data_valid),
        .read_data             (read_data),
        .read_error            (read_error),
        .store_read_valid      (store_read_valid[1]),
        .store_read_address    (store_read_address[1]),
        .store_read_ready      (store_read_ready[1]),
        .store_read_data_valid (store_read_data_valid[1]),
        .store_read_data       (store_read_data),
        .store_free_valid      (store_free_valid),
        .tx_valid              (tx_valid),
        .tx_data               (tx_data),
        .tx_bytes              (tx_bytes),
        .tx_last               (tx_last),
        .tx_ready              (tx_ready),
        .tx_free_bytes         (tx_free_bytes),
        .tx_cut                (tx_cut),
        .window_free_valid     (window_free_valid),
        .window_free_buffer    (window_free_buffer),
        .count_sent            (count_event[1]),
        .count_drop_program    (count_event[2]),
        .count_drop_ecc        (count_event[3]),
        .count_drop_range      (count_event[4]),
        .count_drop_length     (count_event[5]),
        .count_wait            (count_event[6]),
        .count_drop_cut        (count_event[7]),
        .trace_valid           (trace_valid),
        .trace_thread          (trace_thread),
        .trace_action          (trace_action),
        .trace_header_loaded   (trace_header_loaded),
        .trace_header_released (trace_header_released),
        .trace_frame_length    (trace_frame_length),
        .trace_sequence        (trace_sequence)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    assign count_event[0] = descriptor_push;

    hvc_path_registers registers (
        .clock               (clock),
        .reset               (reset),
        .count_event         (count_event),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

endmodule
