// ============================================================================
// hvc_host_bridge.sv
// Host bridge: framed register protocol over the USB FIFO
// ============================================================================

module hvc_host_bridge (
    input  logic        usb_clock,
    input  logic        usb_reset,

    // USB FIFO pins, the tristate buffer is in the top level
    input  logic [7:0]  usb_data_in,
    output logic [7:0]  usb_data_out,
    output logic        usb_data_drive,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,

    // register bus master
    output logic        bus_request,
    output logic        bus_write,
    output logic [31:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_acknowledge,
    input  logic [31:0] bus_read_data,
    input  logic [3:0]  bus_code,

    // trace memory readout
    output logic        readout_request_valid,
    input  logic        readout_request_ready,
    output logic [22:0] readout_request_word,
    output logic [15:0] readout_request_count,
    input  logic        readout_word_valid,
    input  logic [31:0] readout_word_data,
    output logic        readout_word_take,
    input  logic        readout_ready,
    input  logic        readout_written,

    // domain resets
    input  logic [6:0]  domain_ready,
    output logic [6:0]  reset_toggle,

    input  logic        attention_in
);

    localparam logic [7:0] TYPE_RESPONSE      = 8'h00;
    localparam logic [7:0] TYPE_ATTENTION     = 8'h01;
    localparam logic [7:0] ATTENTION_SEQUENCE = 8'h00;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic [6:0] ready_synced;
    logic       acknowledge_synced;
    logic       attention_synced;

    hvc_sync #(
        .WIDTH (7)
    ) ready_sync (
        .clock    (usb_clock),
        .data_in  (domain_ready),
        .data_out (ready_synced)
    );

    hvc_sync acknowledge_sync (
        .clock    (usb_clock),
        .data_in  (bus_acknowledge),
        .data_out (acknowledge_synced)
    );

    hvc_sync attention_sync (
        .clock    (usb_clock),
        .data_in  (attention_in),
        .data_out (attention_synced)
    );

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic       receive_valid;
    logic [7:0] receive_data;
    logic       receive_pop;
    logic       transmit_push;
    logic [7:0] transmit_data;
    logic       transmit_room;
    logic       transmit_busy;
    logic       transmit_idle;

    hvc_bridge_usb usb (
        .clock           (usb_clock),
        .reset           (usb_reset),
        .usb_data_in     (usb_data_in),
        .usb_data_out    (usb_data_out),
        .usb_data_drive  (usb_data_drive),
        .usb_rxf_n       (usb_rxf_n),
        .usb_txe_n       (usb_txe_n),
        .usb_rd_n        (usb_rd_n),
        .usb_wr_n        (usb_wr_n),
        .usb_oe_n        (usb_oe_n),
        .usb_siwu_n      (usb_siwu_n),
        .receive_valid   (receive_valid),
        .receive_data    (receive_data),
        .receive_pop     (receive_pop),
        .transmit_push   (transmit_push),
        .transmit_data   (transmit_data),
        .transmit_room   (transmit_room),
        .transmit_active (transmit_busy),
        .transmit_idle   (transmit_idle)
    );

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {RECEIVE, EXECUTE, SEND} phase_t;

    phase_t phase;

    logic        frame_done;
    logic [3:0]  frame_code;
    logic [7:0]  frame_sequence;
    logic [10:0] frame_body_length;
    logic        in_frame;
    logic        crc_error;
    logic        framing_error;
    logic        first_trace_block;
    logic [22:0] first_word;
    logic [15:0] first_count;
    logic        execute_done;
    logic        attention_reported;
    logic        attention_previous;
    logic        attention_pending;
    logic        attention_start;
    logic        response_sent;
    logic        receive_enable;

    // An attention frame goes out only between frames.  It takes the place of
    // the next received byte, so it never splits a command frame.
    assign attention_start = phase == RECEIVE && attention_pending && !in_frame && !frame_done;
    assign receive_enable  = phase == RECEIVE && !attention_start;
    assign response_sent   = phase == SEND && !transmit_busy && transmit_idle;

    always_ff @(posedge usb_clock)
        if (usb_reset) begin
            phase <= RECEIVE;
        end else begin
            case (phase)
                RECEIVE:
                    if (frame_done)           phase <= EXECUTE;
                    else if (attention_start) phase <= SEND;
                EXECUTE:
                    if (execute_done)         phase <= SEND;
                SEND:
                    if (response_sent)        phase <= RECEIVE;
                default:
                    phase <= RECEIVE;
            endcase
        end

    // A rise that no status byte has reported yet is sent as an attention
    // frame once the link is idle.
    always_ff @(posedge usb_clock)
        if (usb_reset) begin
            attention_previous <= 1'b0;
            attention_pending  <= 1'b0;
        end else begin
            attention_previous <= attention_synced;
            if (!attention_synced)
                attention_pending <= 1'b0;
            else if (!attention_previous)
                attention_pending <= 1'b1;
            else if (attention_start || attention_reported)
                attention_pending <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Receiver and frame buffer
    // ------------------------------------------------------------------------

    logic        frame_write;
    logic [10:0] frame_write_address;
    logic [7:0]  frame_write_data;
    logic        frame_read;
    logic [10:0] frame_read_address;
    logic [7:0]  frame_read_data;

    hvc_bridge_receiver receiver (
        .clock             (usb_clock),
        .reset             (usb_reset),
        .byte_valid        (receive_valid),
        .byte_data         (receive_data),
        .byte_pop          (receive_pop),
        .enable            (receive_enable),
        .buffer_write      (frame_write),
        .buffer_address    (frame_write_address),
        .buffer_data       (frame_write_data),
        .in_frame          (in_frame),
        .frame_done        (frame_done),
        .frame_code        (frame_code),
        .frame_sequence    (frame_sequence),
        .frame_body_length (frame_body_length),
        .crc_error         (crc_error),
        .framing_error     (framing_error),
        .first_trace_block (first_trace_block),
        .first_word        (first_word),
        .first_count       (first_count)
    );

    hvc_ram_sdp #(
        .WIDTH     (8),
        .DEPTH     (2048),
        .MASK_BITS (1)
    ) frame_buffer (
        .clock         (usb_clock),
        .write_enable  (frame_write),
        .write_address (frame_write_address),
        .write_data    (frame_write_data),
        .write_mask    (1'b1),
        .read_enable   (frame_read),
        .read_address  (frame_read_address),
        .read_data     (frame_read_data)
    );

    // ------------------------------------------------------------------------
    // Executor, registers and bus master
    // ------------------------------------------------------------------------

    logic        response_write;
    logic [10:0] response_write_address;
    logic [7:0]  response_write_data;
    logic [10:0] response_written;
    logic        access_write;
    logic [31:0] access_address;
    logic [31:0] access_data;
    logic        local_select;
    logic [31:0] local_read_data;
    logic [3:0]  local_code;
    logic        access_start;
    logic        access_done;
    logic [3:0]  access_code;
    logic [31:0] access_read_data;
    logic        trace_start;
    logic [15:0] trace_count;
    logic        trace_stream;
    logic        trace_want;
    logic        trace_valid;
    logic [3:0]  trace_code;
    logic [31:0] trace_data;
    logic [31:0] timeout;

    // A frame that leads with a block read of trace memory starts its stream
    // as the frame is accepted, and the executor goes straight to streaming.
    // A count of 0 never starts a stream and is left to the executor.
    logic        trace_idle;
    logic        early_start;
    logic        stream_start;
    logic [22:0] stream_word;
    logic [15:0] stream_count;

    assign early_start  = frame_done && first_trace_block && trace_idle;
    assign stream_start = early_start || trace_start;
    assign stream_word  = early_start ? first_word : access_address[24:2];
    assign stream_count = early_start ? first_count : trace_count;

    hvc_bridge_executor executor (
        .clock              (usb_clock),
        .reset              (usb_reset),
        .start              (frame_done),
        .frame_code         (frame_code),
        .body_length        (frame_body_length),
        .first_streamed     (early_start),
        .first_count        (first_count),
        .attention          (attention_synced),
        .done               (execute_done),
        .attention_reported (attention_reported),
        .buffer_read        (frame_read),
        .buffer_address     (frame_read_address),
        .buffer_data        (frame_read_data),
        .response_write     (response_write),
        .response_address   (response_write_address),
        .response_data      (response_write_data),
        .response_count     (response_written),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .local_select       (local_select),
        .local_read_data    (local_read_data),
        .local_code         (local_code),
        .bus_start          (access_start),
        .bus_done           (access_done),
        .bus_code           (access_code),
        .bus_read_data      (access_read_data),
        .trace_start        (trace_start),
        .trace_count        (trace_count),
        .trace_stream       (trace_stream),
        .trace_want         (trace_want),
        .trace_valid        (trace_valid),
        .trace_code         (trace_code),
        .trace_data         (trace_data)
    );

    hvc_bridge_registers registers (
        .clock          (usb_clock),
        .reset          (usb_reset),
        .select         (local_select),
        .write          (access_write),
        .offset         (access_address[15:0]),
        .write_data     (access_data),
        .read_data      (local_read_data),
        .code           (local_code),
        .frame_received (frame_done),
        .crc_error      (crc_error),
        .framing_error  (framing_error),
        .response_sent  (response_sent),
        .domain_ready   (ready_synced),
        .timeout        (timeout),
        .reset_toggle   (reset_toggle)
    );

    hvc_bridge_bus bus (
        .clock          (usb_clock),
        .reset          (usb_reset),
        .start          (access_start),
        .write          (access_write),
        .address        (access_address),
        .write_data     (access_data),
        .timeout        (timeout),
        .done           (access_done),
        .code           (access_code),
        .read_data      (access_read_data),
        .core_ready     (ready_synced[0]),
        .acknowledge    (acknowledge_synced),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data),
        .bus_code       (bus_code)
    );

    hvc_bridge_trace trace (
        .clock         (usb_clock),
        .reset         (usb_reset),
        .idle          (trace_idle),
        .start         (stream_start),
        .word          (stream_word),
        .count         (stream_count),
        .stream        (early_start || trace_stream),
        .timeout       (timeout),
        .want          (trace_want),
        .result_valid  (trace_valid),
        .result_code   (trace_code),
        .result_data   (trace_data),
        .request_valid (readout_request_valid),
        .request_ready (readout_request_ready),
        .request_word  (readout_request_word),
        .request_count (readout_request_count),
        .word_valid    (readout_word_valid),
        .word_data     (readout_word_data),
        .word_take     (readout_word_take),
        .ready         (readout_ready),
        .written       (readout_written)
    );

    // ------------------------------------------------------------------------
    // Transmitter and response buffer
    // ------------------------------------------------------------------------

    logic        response_read;
    logic [10:0] response_read_address;
    logic [7:0]  response_read_data;

    hvc_ram_sdp #(
        .WIDTH     (8),
        .DEPTH     (2048),
        .MASK_BITS (1)
    ) response_buffer (
        .clock         (usb_clock),
        .write_enable  (response_write),
        .write_address (response_write_address),
        .write_data    (response_write_data),
        .write_mask    (1'b1),
        .read_enable   (response_read),
        .read_address  (response_read_address),
        .read_data     (response_read_data)
    );

    // A response frame opens as soon as execution starts and sends each byte
    // once the executor has written it, so long block reads leave at the
    // USB FIFO rate.
    hvc_bridge_transmitter transmitter (
        .clock          (usb_clock),
        .reset          (usb_reset),
        .start          (frame_done || attention_start),
        .frame_type     (attention_start ? TYPE_ATTENTION : TYPE_RESPONSE),
        .frame_sequence (attention_start ? ATTENTION_SEQUENCE : frame_sequence),
        .inline_body    (attention_start),
        .inline_byte    ({attention_synced, 7'h00}),
        .busy           (transmit_busy),
        .body_written   (response_written),
        .body_complete  (phase == SEND),
        .buffer_read    (response_read),
        .buffer_address (response_read_address),
        .buffer_data    (response_read_data),
        .push           (transmit_push),
        .push_data      (transmit_data),
        .room           (transmit_room)
    );

endmodule
