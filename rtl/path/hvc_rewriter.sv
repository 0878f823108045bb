// ============================================================================
// hvc_rewriter.sv
// Egress rewriter joining window header and stored payload
// ============================================================================

module hvc_rewriter (
    input  logic         clock,
    input  logic         reset,

    // descriptors from the loader
    input  logic         descriptor_empty,
    input  logic [32:0]  descriptor_data,
    output logic         descriptor_pop,

    // releases from the coprocessor
    input  logic         release_valid,
    input  logic [3:0]   release_buffer,
    input  logic [7:0]   release_start,
    input  logic [8:0]   release_length,
    input  logic [2:0]   release_status,
    input  logic [1:0]   release_action,

    // window reads
    output logic         read_valid,
    output logic [3:0]   read_buffer,
    output logic [4:0]   read_word,
    input  logic         read_ready,
    input  logic         read_data_valid,
    input  logic [63:0]  read_data,
    input  logic         read_error,

    // store read port and frame release
    output logic         store_read_valid,
    output logic [12:0]  store_read_address,
    input  logic         store_read_ready,
    input  logic         store_read_data_valid,
    input  logic [31:0]  store_read_data,
    output logic         store_free_valid,

    // transmit FIFO
    output logic         tx_valid,
    output logic [31:0]  tx_data,
    output logic [2:0]   tx_bytes,
    output logic         tx_last,
    input  logic         tx_ready,
    input  logic [12:0]  tx_free_bytes,
    input  logic         tx_cut,

    // window returned to the loader
    output logic         window_free_valid,
    output logic [3:0]   window_free_buffer,

    // counter strobes
    output logic         count_sent,
    output logic         count_drop_program,
    output logic         count_drop_ecc,
    output logic         count_drop_range,
    output logic         count_drop_length,
    output logic         count_wait,
    output logic         count_drop_cut,

    // deterministic trace fields
    output logic         trace_valid,
    output logic [2:0]   trace_thread,
    output logic [1:0]   trace_action,
    output logic [8:0]   trace_header_loaded,
    output logic [8:0]   trace_header_released,
    output logic [10:0]  trace_frame_length,
    output logic [15:0]  trace_sequence
);

    localparam logic [11:0] MAX_EGRESS = 12'd1518;

    typedef enum logic [2:0] {
        REWRITER_IDLE,
        REWRITER_DECIDE,
        REWRITER_ROOM,
        REWRITER_STREAM,
        REWRITER_DRAIN,
        REWRITER_FINISH
    } rewriter_state_t;

    typedef enum logic [2:0] {
        OUTCOME_SENT,
        OUTCOME_PROGRAM,
        OUTCOME_ECC,
        OUTCOME_RANGE,
        OUTCOME_LENGTH,
        OUTCOME_CUT
    } outcome_t;

    rewriter_state_t state;
    outcome_t        outcome;

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------

    logic [15:0] frame_index;
    logic [3:0]  buffer;

    assign buffer = {frame_index[2:0], frame_index[3]};

    // ------------------------------------------------------------------------
    // Release table
    // ------------------------------------------------------------------------

    // Releases arrive in any buffer order and wait here for their turn.  The
    // corrected-error bit of the status does not affect the frame.
    logic        unused_status;
    logic [15:0] release_pending;
    logic [19:0] release_table [16];
    logic [19:0] release_entry;

    always_ff @(posedge clock)
        if (release_valid)
            release_table[release_buffer] <= {release_start, release_length, release_status[1:0],
                                              release_action != 2'd0};

    assign release_entry = release_table[buffer];
    assign unused_status = release_status[2];

    always_ff @(posedge clock)
        if (reset) begin
            release_pending <= '0;
        end else begin
            if (state == REWRITER_FINISH)
                release_pending[buffer] <= 1'b0;
            if (release_valid)
                release_pending[release_buffer] <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Frame parameters
    // ------------------------------------------------------------------------

    logic [12:0] frame_start;
    logic [10:0] frame_length;
    logic [8:0]  header_loaded;
    logic [7:0]  window_start;
    logic [8:0]  window_length;
    logic        flag_double;
    logic        flag_range;
    logic        flag_drop;

    // The header is window bytes start to header_end of the ring unrolled
    // to 10 bits, so its lanes and words can be counted without a wrap.
    logic [11:0] output_length;
    logic [9:0]  header_end;
    logic [10:0] payload_end;
    logic [7:0]  header_lanes;
    logic [5:0]  header_words;
    logic [9:0]  payload_words;

    assign output_length = {3'b0, window_length} + {1'b0, frame_length} - {3'b0, header_loaded};
    assign header_end    = {2'b0, window_start} + {1'b0, window_length} - 10'd1;
    assign payload_end   = frame_length - 11'd1;
    assign header_lanes  = (window_length == 9'd0) ? 8'd0
                         : 8'(header_end[9:2] - {2'b0, window_start[7:2]} + 8'd1);
    assign header_words  = (window_length == 9'd0) ? 6'd0
                         : 6'(header_end[9:3] - {2'b0, window_start[7:3]} + 7'd1);
    assign payload_words = (frame_length == {2'b0, header_loaded}) ? 10'd0
                         : 10'({1'b0, payload_end[10:2]} - {3'b0, header_loaded[8:2]} + 10'd1);

    logic [9:0]  output_words;
    logic [1:0]  header_last_byte;
    logic [1:0]  payload_last_byte;

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------

    logic fetching;
    logic streaming;
    logic stopping;
    logic frame_started;
    logic error_found;
    logic new_frame;

    assign new_frame = state == REWRITER_DECIDE;
    assign fetching  = (state == REWRITER_ROOM || state == REWRITER_STREAM) && !stopping;
    assign streaming = state == REWRITER_STREAM && !stopping;

    // ------------------------------------------------------------------------
    // Header reads
    // ------------------------------------------------------------------------

    // A read is issued only while its data has a buffer to land in, because
    // the window read data cannot be held off.  An emptied buffer is full
    // again six or seven cycles later, so four buffers of two chunks each are
    // kept to stream one chunk per cycle while reads wait for busy banks.
    // Once a frame is abandoned the rest of its header span is still read and
    // discarded, so the coprocessor sees every word of the span exactly once.
    logic [5:0]       header_request_left;
    logic [2:0]       header_held;
    logic [2:0]       header_outstanding;
    logic [2:0]       header_landed;
    logic [1:0]       header_write;
    logic [1:0]       header_read;
    logic [3:0][63:0] header_word;
    logic [3:0]       header_error;
    logic             header_fetch;
    logic             header_request;
    logic             header_return;
    logic             header_done;

    assign header_fetch   = (fetching || stopping) && header_request_left != 6'd0
                         && (header_held != 3'd4 || stopping);
    assign header_request = (!read_valid || read_ready) && header_fetch && !new_frame;
    assign header_return  = read_data_valid;

    always_ff @(posedge clock)
        if (reset) begin
            read_valid          <= 1'b0;
            read_buffer         <= '0;
            read_word           <= '0;
            header_request_left <= '0;
        end else if (new_frame) begin
            read_buffer         <= buffer;
            read_word           <= window_start[7:3];
            header_request_left <= header_words;
        end else if (!read_valid || read_ready) begin
            read_valid <= header_fetch;
            if (header_fetch)
                header_request_left <= header_request_left - 1'b1;
            if (read_valid)
                read_word <= read_word + 1'b1;
        end

    // An uncorrectable word read after a cut still decides the drop reason.
    logic error_seen;

    always_ff @(posedge clock)
        if (header_return) begin
            header_word[header_write]  <= read_data;
            header_error[header_write] <= read_error;
        end

    always_ff @(posedge clock)
        if (reset || new_frame) begin
            header_held        <= '0;
            header_outstanding <= '0;
            header_landed      <= '0;
            header_write       <= '0;
            header_read        <= '0;
            error_seen         <= 1'b0;
        end else begin
            header_held        <= header_held + {2'b0, header_request && !stopping} - {2'b0, header_done};
            header_outstanding <= header_outstanding + {2'b0, header_request} - {2'b0, header_return};
            header_landed      <= header_landed + {2'b0, header_return} - {2'b0, header_done};
            if (header_return) begin
                header_write <= header_write + 1'b1;
                error_seen   <= error_seen | read_error;
            end
            if (header_done)
                header_read <= header_read + 1'b1;
        end

    // ------------------------------------------------------------------------
    // Payload reads
    // ------------------------------------------------------------------------

    logic [9:0]       payload_request_left;
    logic [2:0]       payload_held;
    logic [1:0]       payload_outstanding;
    logic [2:0]       payload_landed;
    logic [1:0]       payload_write;
    logic [1:0]       payload_read;
    logic [3:0][31:0] payload_word;
    logic             payload_fetch;
    logic             payload_request;
    logic             payload_return;
    logic             payload_done;

    assign payload_fetch   = fetching && payload_request_left != 10'd0 && payload_held != 3'd4;
    assign payload_request = (!store_read_valid || store_read_ready) && payload_fetch && !new_frame;
    assign payload_return  = store_read_data_valid;

    always_ff @(posedge clock)
        if (reset) begin
            store_read_valid     <= 1'b0;
            store_read_address   <= '0;
            payload_request_left <= '0;
        end else if (new_frame) begin
            store_read_address   <= frame_start + {6'b0, header_loaded[8:2]};
            payload_request_left <= payload_words;
        end else if (!store_read_valid || store_read_ready) begin
            store_read_valid <= payload_fetch;
            if (payload_fetch)
                payload_request_left <= payload_request_left - 1'b1;
            if (store_read_valid)
                store_read_address <= store_read_address + 1'b1;
        end

    always_ff @(posedge clock)
        if (payload_return)
            payload_word[payload_write] <= store_read_data;

    always_ff @(posedge clock)
        if (reset || new_frame) begin
            payload_held        <= '0;
            payload_outstanding <= '0;
            payload_landed      <= '0;
            payload_write       <= '0;
            payload_read        <= '0;
        end else begin
            payload_held        <= payload_held + {2'b0, payload_request} - {2'b0, payload_done};
            payload_outstanding <= payload_outstanding + {1'b0, payload_request} - {1'b0, payload_return};
            payload_landed      <= payload_landed + {2'b0, payload_return} - {2'b0, payload_done};
            if (payload_return)
                payload_write <= payload_write + 1'b1;
            if (payload_done)
                payload_read <= payload_read + 1'b1;
        end

    // ------------------------------------------------------------------------
    // Chunk selection
    // ------------------------------------------------------------------------

    // Header chunks are the 32-bit lanes of each window word that hold header
    // bytes, then payload chunks are whole store words.  Only the first and
    // last chunk of each part can be partial.
    logic [7:0]   lanes_left;
    logic         lane;
    logic         lane_first;
    logic [9:0]   payload_left;
    logic         payload_first;

    logic         header_phase;
    logic         header_last;
    logic         payload_last;
    logic [63:0]  header_current;
    logic [31:0]  header_lane;
    logic [1:0]   first_byte;
    logic [1:0]   last_byte;

    logic         chunk_valid;
    logic [31:0]  chunk_data;
    logic [2:0]   chunk_count;
    logic         chunk_last;
    logic         chunk_abort;
    logic         chunk_ready;
    logic         chunk_taken;

    assign header_phase   = lanes_left != 8'd0;
    assign header_last    = lanes_left == 8'd1;
    assign payload_last   = payload_left == 10'd1;
    assign header_current = header_word[header_read];
    assign header_lane    = lane ? header_current[31:0] : header_current[63:32];

    assign chunk_valid = header_phase ? header_landed != 3'd0 : payload_landed != 3'd0;
    assign chunk_data  = header_phase ? header_lane : payload_word[payload_read];
    assign first_byte  = header_phase ? (lane_first ? window_start[1:0] : 2'd0)
                                      : (payload_first ? header_loaded[1:0] : 2'd0);
    assign last_byte   = header_phase ? (header_last ? header_last_byte : 2'd3)
                                      : (payload_last ? payload_last_byte : 2'd3);
    assign chunk_last  = header_phase ? header_last && payload_left == 10'd0 : payload_last;
    assign chunk_abort = header_phase && header_error[header_read];
    assign chunk_count = {1'b0, last_byte} - {1'b0, first_byte} + 3'd1;

    assign chunk_taken  = streaming && chunk_valid && chunk_ready;
    assign header_done  = chunk_taken && header_phase && (lane || header_last);
    assign payload_done = chunk_taken && !header_phase;

    always_ff @(posedge clock)
        if (reset) begin
            lanes_left    <= '0;
            lane          <= '0;
            lane_first    <= 1'b0;
            payload_left  <= '0;
            payload_first <= 1'b0;
        end else if (new_frame) begin
            lanes_left    <= header_lanes;
            lane          <= window_start[2];
            lane_first    <= 1'b1;
            payload_left  <= payload_words;
            payload_first <= 1'b1;
        end else if (chunk_taken) begin
            if (header_phase) begin
                lanes_left <= lanes_left - 1'b1;
                lane       <= !lane;
                lane_first <= 1'b0;
            end else begin
                payload_left  <= payload_left - 1'b1;
                payload_first <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------

    logic packer_clear;
    logic word_accepted;
    logic frame_ended;
    logic cut_now;

    assign word_accepted = tx_valid && tx_ready;
    assign frame_ended   = word_accepted && tx_last;

    // Once a word of the frame has been taken, a cut leaves the reset FIFO
    // without the start of the frame, so the rest of it is skipped.  Before
    // that the frame is still whole and carries on.
    assign cut_now = state == REWRITER_STREAM && tx_cut && (frame_started || word_accepted);

    assign packer_clear = state == REWRITER_FINISH || cut_now;

    hvc_path_packer packer (
        .clock       (clock),
        .reset       (reset),
        .clear       (packer_clear),
        .chunk_valid (streaming && chunk_valid),
        .chunk_data  (chunk_data),
        .chunk_first (first_byte),
        .chunk_count (chunk_count),
        .chunk_last  (chunk_last),
        .chunk_abort (chunk_abort),
        .chunk_ready (chunk_ready),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .tx_bytes    (tx_bytes),
        .tx_last     (tx_last),
        .tx_ready    (tx_ready)
    );

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    logic       reads_idle;
    logic       room;
    logic [1:0] unused_free_bytes;

    assign reads_idle = !read_valid && !store_read_valid && header_request_left == 6'd0
                     && header_outstanding == 3'd0 && payload_outstanding == 2'd0;

    // tx_free_bytes is first sampled four cycles after the previous frame's
    // last word was taken, so a room count registered up to two cycles late
    // already includes that frame.
    assign room              = {2'b0, tx_free_bytes[12:2]} >= {3'b0, output_words};
    assign unused_free_bytes = tx_free_bytes[1:0];

    always_ff @(posedge clock)
        if (reset) begin
            state             <= REWRITER_IDLE;
            outcome           <= OUTCOME_SENT;
            frame_index       <= '0;
            frame_start       <= '0;
            frame_length      <= '0;
            header_loaded     <= '0;
            window_start      <= '0;
            window_length     <= '0;
            flag_double       <= 1'b0;
            flag_range        <= 1'b0;
            flag_drop         <= 1'b0;
            output_words      <= '0;
            header_last_byte  <= '0;
            payload_last_byte <= '0;
            stopping          <= 1'b0;
            frame_started     <= 1'b0;
            error_found       <= 1'b0;
        end else begin
            case (state)
                REWRITER_IDLE:
                    if (!descriptor_empty && release_pending[buffer]) begin
                        {frame_start, frame_length, header_loaded}                       <= descriptor_data;
                        {window_start, window_length, flag_range, flag_double, flag_drop} <= release_entry;
                        state <= REWRITER_DECIDE;
                    end

                REWRITER_DECIDE: begin
                    output_words      <= 10'((output_length + 12'd3) >> 2);
                    header_last_byte  <= header_end[1:0];
                    payload_last_byte <= payload_end[1:0];
                    stopping          <= 1'b0;
                    frame_started     <= 1'b0;
                    error_found       <= 1'b0;

                    // Drop order: program action, double flag, range flag, output length.
                    if (flag_drop) begin
                        outcome <= OUTCOME_PROGRAM;
                        state   <= REWRITER_FINISH;
                    end else if (flag_double) begin
                        outcome <= OUTCOME_ECC;
                        state   <= REWRITER_FINISH;
                    end else if (flag_range) begin
                        outcome <= OUTCOME_RANGE;
                        state   <= REWRITER_FINISH;
                    end else if (output_length > MAX_EGRESS || output_length == 12'd0) begin
                        outcome <= OUTCOME_LENGTH;
                        state   <= REWRITER_FINISH;
                    end else begin
                        outcome <= OUTCOME_SENT;
                        state   <= REWRITER_ROOM;
                    end
                end

                REWRITER_ROOM:
                    if (room)
                        state <= REWRITER_STREAM;

                REWRITER_STREAM: begin
                    if (word_accepted)
                        frame_started <= 1'b1;
                    if (chunk_taken && chunk_abort) begin
                        error_found <= 1'b1;
                        stopping    <= 1'b1;
                    end

                    if (cut_now) begin
                        stopping <= 1'b1;
                        state    <= REWRITER_DRAIN;
                        if (error_found) outcome <= OUTCOME_ECC;
                        else             outcome <= OUTCOME_CUT;
                    end else if (frame_ended) begin
                        if (error_found) begin
                            outcome <= OUTCOME_ECC;
                            state   <= REWRITER_DRAIN;
                        end else begin
                            state   <= REWRITER_FINISH;
                        end
                    end
                end

                REWRITER_DRAIN:
                    if (reads_idle) begin
                        if (error_seen)
                            outcome <= OUTCOME_ECC;
                        state <= REWRITER_FINISH;
                    end

                REWRITER_FINISH: begin
                    frame_index <= frame_index + 1'b1;
                    state       <= REWRITER_IDLE;
                end

                default:
                    state <= REWRITER_IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Frame end strobes
    // ------------------------------------------------------------------------

    logic finishing;
    assign finishing = state == REWRITER_FINISH;

    assign descriptor_pop     = finishing;
    assign store_free_valid   = finishing;
    assign window_free_valid  = finishing;
    assign window_free_buffer = buffer;

    assign count_sent         = finishing && outcome == OUTCOME_SENT;
    assign count_drop_program = finishing && outcome == OUTCOME_PROGRAM;
    assign count_drop_ecc     = finishing && outcome == OUTCOME_ECC;
    assign count_drop_range   = finishing && outcome == OUTCOME_RANGE;
    assign count_drop_length  = finishing && outcome == OUTCOME_LENGTH;
    assign count_drop_cut     = finishing && outcome == OUTCOME_CUT;
    assign count_wait         = state == REWRITER_ROOM && !room;

    always_ff @(posedge clock)
        if (reset) begin
            trace_valid           <= 1'b0;
            trace_thread          <= '0;
            trace_action          <= '0;
            trace_header_loaded   <= '0;
            trace_header_released <= '0;
            trace_frame_length    <= '0;
            trace_sequence        <= '0;
        end else begin
            trace_valid <= finishing;
            if (finishing) begin
                trace_thread          <= frame_index[2:0];
                trace_header_loaded   <= header_loaded;
                trace_header_released <= window_length;
                trace_frame_length    <= frame_length;
                trace_sequence        <= frame_index;
                case (outcome)
                    OUTCOME_PROGRAM: trace_action <= 2'd1;
                    OUTCOME_ECC:     trace_action <= 2'd2;
                    OUTCOME_RANGE,
                    OUTCOME_LENGTH:  trace_action <= 2'd3;
                    default:         trace_action <= 2'd0;
                endcase
            end
        end

endmodule
