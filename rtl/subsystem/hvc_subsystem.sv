// ============================================================================
// hvc_subsystem.sv
// Four threaded engines, the coprocessor and four packet paths
// ============================================================================

module hvc_subsystem #(
    parameter IMEM_INIT = "",
    parameter DMEM_INIT = ""
) (
    input  logic                    clock,
    input  logic                    reset,

    // ------------------------------------------------------------------------
    // Packet stores and transmit FIFOs of the four ports
    // ------------------------------------------------------------------------
    input  logic [3:0]              frame_valid,
    input  logic [3:0][12:0]        frame_address,
    input  logic [3:0][10:0]        frame_length,
    output logic [3:0]              frame_take,
    output logic [3:0][1:0]         store_read_valid,
    output logic [3:0][1:0][12:0]   store_read_address,
    input  logic [3:0][1:0]         store_read_ready,
    input  logic [3:0][1:0]         store_read_data_valid,
    input  logic [3:0][31:0]        store_read_data,
    output logic [3:0]              store_free_valid,
    output logic [3:0]              tx_valid,
    output logic [3:0][31:0]        tx_data,
    output logic [3:0][2:0]         tx_bytes,
    output logic [3:0]              tx_last,
    input  logic [3:0]              tx_ready,
    input  logic [3:0][12:0]        tx_free_bytes,
    input  logic [3:0]              tx_cut,
    input  logic [3:0]              link_up,

    // ------------------------------------------------------------------------
    // Register slaves: 0 coprocessor, 1-4 engines, 5-8 engine instruction
    // memories, 9-12 engine data memories, 13-16 paths
    // ------------------------------------------------------------------------
    input  logic [16:0]             register_select,
    input  logic                    register_write,
    input  logic [15:0]             register_address,
    input  logic [31:0]             register_write_data,
    output logic [16:0]             register_ready,
    output logic [16:0][31:0]       register_read_data,
    output logic [16:0]             register_error,

    // ------------------------------------------------------------------------
    // Trace fields per path and per coprocessor release
    // ------------------------------------------------------------------------
    output logic [3:0]              trace_valid,
    output logic [3:0][2:0]         trace_thread,
    output logic [3:0][1:0]         trace_action,
    output logic [3:0][8:0]         trace_header_loaded,
    output logic [3:0][8:0]         trace_header_released,
    output logic [3:0][10:0]        trace_frame_length,
    output logic [3:0][15:0]        trace_sequence,
    output logic [3:0]              release_valid,
    output logic [3:0][3:0]         release_buffer,
    output logic [3:0][4:0]         release_requests,
    output logic [3:0][6:0]         release_classes,
    output logic [3:0][15:0]        release_stalls,
    output logic [3:0][7:0]         release_conflicts,
    output logic [3:0][7:0]         release_interlocks,

    output logic [3:0]              attention_trap,
    output logic [3:0]              attention_parity,
    output logic                    attention_ecc
);

    // ------------------------------------------------------------------------
    // Coprocessor port signals
    // ------------------------------------------------------------------------

    logic [3:0]              engine_enable;
    logic [3:0]              request_valid;
    logic [3:0][2:0]         request_thread;
    logic [3:0][2:0]         request_code;
    logic [3:0][10:0]        request_offset;
    logic [3:0][4:0]         request_size;
    logic [3:0][31:0]        request_value;
    logic [3:0][7:0]         request_space;
    logic [3:0]              response_valid;
    logic [3:0][2:0]         response_thread;
    logic [3:0][31:0]        response_data;

    logic [3:0]              load_valid;
    logic [3:0][3:0]         load_buffer;
    logic [3:0][4:0]         load_word;
    logic [3:0][63:0]        load_data;
    logic [3:0]              load_ready;
    logic [3:0]              load_done_valid;
    logic [3:0][3:0]         load_done_buffer;
    logic [3:0][8:0]         load_done_length;
    logic [3:0][7:0]         release_start;
    logic [3:0][8:0]         release_length;
    logic [3:0][2:0]         release_status;
    logic [3:0][1:0]         release_action;
    logic [3:0]              read_valid;
    logic [3:0][3:0]         read_buffer;
    logic [3:0][4:0]         read_word;
    logic [3:0]              read_ready;
    logic [3:0]              read_data_valid;
    logic [3:0][63:0]        read_data;
    logic [3:0]              read_error;

    logic [3:0]              packet_valid;
    logic [3:0][2:0]         packet_thread;
    logic [3:0][31:0]        packet_descriptor;

    logic [7:0]              header_depth;

    // ------------------------------------------------------------------------
    // Coprocessor
    // ------------------------------------------------------------------------

    hvc_coproc coproc (
        .clock               (clock),
        .reset               (reset),
        .engine_enable       (engine_enable),
        .request_valid       (request_valid),
        .request_thread      (request_thread),
        .request_code        (request_code),
        .request_offset      (request_offset),
        .request_size        (request_size),
        .request_value       (request_value),
        .request_space       (request_space),
        .response_valid      (response_valid),
        .response_thread     (response_thread),
        .response_data       (response_data),
        .load_valid          (load_valid),
        .load_buffer         (load_buffer),
        .load_word           (load_word),
        .load_data           (load_data),
        .load_ready          (load_ready),
        .load_done_valid     (load_done_valid),
        .load_done_buffer    (load_done_buffer),
        .load_done_length    (load_done_length),
        .release_valid       (release_valid),
        .release_buffer      (release_buffer),
        .release_start       (release_start),
        .release_length      (release_length),
        .release_status      (release_status),
        .release_action      (release_action),
        .release_requests    (release_requests),
        .release_classes     (release_classes),
        .release_stalls      (release_stalls),
        .release_conflicts   (release_conflicts),
        .release_interlocks  (release_interlocks),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_word           (read_word),
        .read_ready          (read_ready),
        .read_data_valid     (read_data_valid),
        .read_data           (read_data),
        .read_error          (read_error),
        .header_depth        (header_depth),
        .attention_ecc       (attention_ecc),
        .slot_grant          (),
        .slot_thread         (),
        .slot_empty          (),
        .register_select     (register_select[0]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready[0]),
        .register_read_data  (register_read_data[0]),
        .register_error      (register_error[0])
    );

    // ------------------------------------------------------------------------
    // Engines, their clock gates and paths
    // ------------------------------------------------------------------------

    for (genvar engine = 0; engine < 4; engine++) begin : lane

        logic gate_request;
        logic gate_enable;
        logic gated_clock;

        // A pending coprocessor response opens the gate, so the engine takes it
        // in its first cycle. Host accesses are served outside the gate.
        assign gate_enable = ~gate_request | response_valid[engine];

        hvc_clock_gate gate (
            .clock        (clock),
            .enable       (gate_enable),
            .test_enable  (1'b0),
            .gated_clock  (gated_clock),
            .clock_enable (engine_enable[engine])
        );

        hvc_engine #(
            .IMEM_INIT    (IMEM_INIT),
            .DMEM_INIT    (DMEM_INIT),
            .IMEM_PLUSARG ({"imem", 8'(8'd48 + engine)}),
            .DMEM_PLUSARG ({"dmem", 8'(8'd48 + engine)})
        ) core (
            .clock               (clock),
            .gated_clock         (gated_clock),
            .reset               (reset),
            .engine_index        (2'(engine)),
            .clock_enable        (engine_enable[engine]),
            .gate_enable         (gate_enable),
            .gate_request        (gate_request),
            .request_valid       (request_valid[engine]),
            .request_thread      (request_thread[engine]),
            .request_code        (request_code[engine]),
            .request_offset      (request_offset[engine]),
            .request_size        (request_size[engine]),
            .request_value       (request_value[engine]),
            .request_space       (request_space[engine]),
            .response_valid      (response_valid[engine]),
            .response_thread     (response_thread[engine]),
            .response_data       (response_data[engine]),
            .packet_valid        (packet_valid[engine]),
            .packet_thread       (packet_thread[engine]),
            .packet_descriptor   (packet_descriptor[engine]),
            .register_select     (register_select[1 + engine]),
            .imem_select         (register_select[5 + engine]),
            .dmem_select         (register_select[9 + engine]),
            .register_write      (register_write),
            .register_address    (register_address),
            .register_write_data (register_write_data),
            .register_ready      (register_ready[1 + engine]),
            .register_read_data  (register_read_data[1 + engine]),
            .register_error      (register_error[1 + engine]),
            .attention_trap      (attention_trap[engine]),
            .attention_parity    (attention_parity[engine])
        );

        // The engine answers for all three of its ranges on one response.
        assign register_ready[5 + engine]     = 1'b0;
        assign register_read_data[5 + engine] = '0;
        assign register_error[5 + engine]     = 1'b0;
        assign register_ready[9 + engine]     = 1'b0;
        assign register_read_data[9 + engine] = '0;
        assign register_error[9 + engine]     = 1'b0;

        hvc_path path (
            .clock                 (clock),
            .reset                 (reset),
            .header_depth          (header_depth),
            .frame_valid           (frame_valid[engine]),
            .frame_address         (frame_address[engine]),
            .frame_length          (frame_length[engine]),
            .frame_take            (frame_take[engine]),
            .store_read_valid      (store_read_valid[engine]),
            .store_read_address    (store_read_address[engine]),
            .store_read_ready      (store_read_ready[engine]),
            .store_read_data_valid (store_read_data_valid[engine]),
            .store_read_data       (store_read_data[engine]),
            .store_free_valid      (store_free_valid[engine]),
            .tx_valid              (tx_valid[engine]),
            .tx_data               (tx_data[engine]),
            .tx_bytes              (tx_bytes[engine]),
            .tx_last               (tx_last[engine]),
            .tx_ready              (tx_ready[engine]),
            .tx_free_bytes         (tx_free_bytes[engine]),
            .tx_cut                (tx_cut[engine]),
            .link_up               (link_up[engine]),
            .load_valid            (load_valid[engine]),
            .load_buffer           (load_buffer[engine]),
            .load_word             (load_word[engine]),
            .load_data             (load_data[engine]),
            .load_ready            (load_ready[engine]),
            .load_done_valid       (load_done_valid[engine]),
            .load_done_buffer      (load_done_buffer[engine]),
            .load_done_length      (load_done_length[engine]),
            .release_valid         (release_valid[engine]),
            .release_buffer        (release_buffer[engine]),
            .release_start         (release_start[engine]),
            .release_length        (release_length[engine]),
            .release_status        (release_status[engine]),
            .release_action        (release_action[engine]),
            .read_valid            (read_valid[engine]),
            .read_buffer           (read_buffer[engine]),
            .read_word             (read_word[engine]),
            .read_ready            (read_ready[engine]),
            .read_data_valid       (read_data_valid[engine]),
            .read_data             (read_data[engine]),
            .read_error            (read_error[engine]),
            .packet_valid          (packet_valid[engine]),
            .packet_thread         (packet_thread[engine]),
            .packet_descriptor     (packet_descriptor[engine]),
            .register_select       (register_select[13 + engine]),
            .register_write        (register_write),
            .register_address      (register_address),
            .register_write_data   (register_write_data),
            .register_ready        (register_ready[13 + engine]),
            .register_read_data    (register_read_data[13 + engine]),
            .register_error        (register_error[13 + engine]),
            .trace_valid           (trace_valid[engine]),
            .trace_thread          (trace_thread[engine]),
            .trace_action          (trace_action[engine]),
            .trace_header_loaded   (trace_header_loaded[engine]),
            .trace_header_released (trace_header_released[engine]),
            .trace_frame_length    (trace_frame_length[engine]),
            .trace_sequence        (trace_sequence[engine])
        );
    end

endmodule
