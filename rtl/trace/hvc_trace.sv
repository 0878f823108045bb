// ============================================================================
// hvc_trace.sv
// Trace capture, trigger and record FIFO to the memory clock
// ============================================================================

// The record FIFO's status outputs that a write-only side does not need are
// left open.
/* verilator lint_off PINCONNECTEMPTY */

module hvc_trace #(
    parameter int RELEASE_LATENCY = 2
) (
    input  logic                   power_on_reset,
    input  logic                   clk_core,
    input  logic                   core_reset,
    input  logic                   clk_mem,
    input  logic                   mem_reset,

    // path records at the rewriter's frame end
    input  logic [3:0]             trace_valid,
    input  logic [3:0][2:0]        trace_thread,
    input  logic [3:0][1:0]        trace_action,
    input  logic [3:0][8:0]        trace_header_loaded,
    input  logic [3:0][8:0]        trace_header_released,
    input  logic [3:0][10:0]       trace_frame_length,
    input  logic [3:0][15:0]       trace_sequence,

    // coprocessor releases
    input  logic [3:0]             release_valid,
    input  logic [3:0][3:0]        release_buffer,
    input  logic [3:0][4:0]        release_requests,
    input  logic [3:0][6:0]        release_classes,
    input  logic [3:0][15:0]       release_stalls,
    input  logic [3:0][7:0]        release_conflicts,
    input  logic [3:0][7:0]        release_interlocks,

    output logic                   trigger_out,
    output logic                   attention_trigger,

    // register port
    input  logic                   register_select,
    input  logic                   register_write,
    input  logic [15:0]            register_address,
    input  logic [31:0]            register_write_data,
    output logic                   register_ready,
    output logic [31:0]            register_read_data,
    output logic                   register_error,

    // record FIFO read side, clk_mem
    output logic                   record_valid,
    output logic [148:0]           record_data,
    input  logic                   record_take
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic [3:0]        path_valid;
    logic [3:0][2:0]   path_thread;
    logic [3:0][1:0]   path_action;
    logic [3:0][8:0]   path_loaded;
    logic [3:0][8:0]   path_released;
    logic [3:0][10:0]  path_length;
    logic [3:0][15:0]  path_sequence;

    always_ff @(posedge clk_core)
        if (core_reset) path_valid <= '0;
        else            path_valid <= trace_valid;

    always_ff @(posedge clk_core) begin
        path_thread   <= trace_thread;
        path_action   <= trace_action;
        path_loaded   <= trace_header_loaded;
        path_released <= trace_header_released;
        path_length   <= trace_frame_length;
        path_sequence <= trace_sequence;
    end

    // ------------------------------------------------------------------------
    // Grant time
    // ------------------------------------------------------------------------

    // Counts like the system cycle counter, less the coprocessor's latency
    // from the RELEASE grant to its release strobe, so its value when a
    // release arrives is the cycle of the grant.
    localparam logic [31:0] GRANT_OFFSET = 32'(-RELEASE_LATENCY);

    logic [31:0] grant_time;

    always_ff @(posedge clk_core)
        if (core_reset) grant_time <= GRANT_OFFSET;
        else            grant_time <= grant_time + 32'd1;

    // ------------------------------------------------------------------------
    // Per-path record assembly and holding queues
    // ------------------------------------------------------------------------

    logic [3:0]         queue_valid;
    logic [3:0][127:0]  queue_data;
    logic [3:0]         queue_pop;
    logic [3:0]         queue_full;
    logic [3:0]         refused;

    for (genvar port = 0; port < 4; port++) begin : path
        logic [75:0]  released;
        logic [127:0] assembled;

        // Frame k of a port used buffer (k div 8) mod 2 of thread k mod 8.
        // Releases are written as they arrive and the window is read with the
        // input register of the path fields, so the table stands in for both
        // input registers.
        hvc_trace_release_table window_table (
            .clock        (clk_core),
            .write_enable (release_valid[port] && !core_reset),
            .write_window (release_buffer[port]),
            .write_data   ({grant_time, release_requests[port], release_classes[port],
                            release_stalls[port], release_conflicts[port], release_interlocks[port]}),
            .read_enable  (trace_valid[port]),
            .read_window  ({trace_thread[port], trace_sequence[port][3]}),
            .read_data    (released)
        );

        assign assembled = {released[75:44], 2'(port), path_thread[port], path_action[port],
                            path_loaded[port], path_released[port], path_length[port],
                            released[43:0], path_sequence[port]};

        hvc_trace_queue #(
            .WIDTH (128)
        ) holding (
            .clock     (clk_core),
            .reset     (core_reset),
            .push      (path_valid[port]),
            .push_data (assembled),
            .full      (queue_full[port]),
            .valid     (queue_valid[port]),
            .data      (queue_data[port]),
            .pop       (queue_pop[port])
        );

        assign refused[port] = path_valid[port] && queue_full[port];
    end

    // ------------------------------------------------------------------------
    // Round robin, one record per cycle
    // ------------------------------------------------------------------------

    logic [1:0]   last_port;
    logic [1:0]   next_port;
    logic         any_waiting;
    logic         merged_valid;
    logic [127:0] merged;

    always_comb begin
        next_port   = last_port;
        any_waiting = 1'b0;
        for (int step = 1; step <= 4; step++)
            if (!any_waiting && queue_valid[2'(last_port + 2'(step))]) begin
                next_port   = 2'(last_port + 2'(step));
                any_waiting = 1'b1;
            end
    end

    always_comb begin
        queue_pop = '0;
        if (any_waiting)
            queue_pop[next_port] = 1'b1;
    end

    always_ff @(posedge clk_core)
        if (core_reset) begin
            last_port    <= '0;
            merged_valid <= 1'b0;
        end else begin
            merged_valid <= any_waiting;
            if (any_waiting)
                last_port <= next_port;
        end

    always_ff @(posedge clk_core)
        if (any_waiting)
            merged <= queue_data[next_port];

    // ------------------------------------------------------------------------
    // Capture, trigger and registers
    // ------------------------------------------------------------------------

    logic         fifo_ready;
    logic         fifo_clear;
    logic [9:0]   fifo_read_pointer;
    logic         fifo_write;
    logic [8:0]   fifo_address;
    logic [148:0] fifo_data;
    logic [9:0]   fifo_publish_pointer;

    hvc_trace_capture recorder (
        .clock                (clk_core),
        .reset                (core_reset),
        .record_valid         (merged_valid),
        .record               (merged),
        .refused              (refused),
        .fifo_ready           (fifo_ready),
        .fifo_clear           (fifo_clear),
        .fifo_read_pointer    (fifo_read_pointer),
        .fifo_write           (fifo_write),
        .fifo_address         (fifo_address),
        .fifo_data            (fifo_data),
        .fifo_publish_pointer (fifo_publish_pointer),
        .trigger_out          (trigger_out),
        .attention_trigger    (attention_trigger),
        .register_select      (register_select),
        .register_write       (register_write),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_ready       (register_ready),
        .register_read_data   (register_read_data),
        .register_error       (register_error)
    );

    // ------------------------------------------------------------------------
    // Record FIFO to clk_mem
    // ------------------------------------------------------------------------

    hvc_async_fifo #(
        .WIDTH        (149),
        .ADDRESS_BITS (9),
        .READ_DRAINS  (1'b0)
    ) record_fifo (
        .power_on_reset        (power_on_reset),
        .write_clock           (clk_core),
        .write_reset_async     (1'b0),
        .write_reset_sync      (core_reset),
        .write_ready           (fifo_ready),
        .write_clear           (fifo_clear),
        .write_cut             (),
        .write_read_pointer    (fifo_read_pointer),
        .write_enable          (fifo_write),
        .write_address         (fifo_address),
        .write_data            (fifo_data),
        .write_publish         (fifo_write),
        .write_publish_pointer (fifo_publish_pointer),
        .read_clock            (clk_mem),
        .read_reset_async      (mem_reset),
        .read_reset_sync       (1'b0),
        .read_busy             (1'b0),
        .read_ready            (),
        .read_active           (),
        .read_cut              (),
        .read_valid            (record_valid),
        .read_data             (record_data),
        .read_take             (record_take)
    );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
