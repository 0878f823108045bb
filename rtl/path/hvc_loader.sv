// ============================================================================
// hvc_loader.sv
// Header loader from packet store into thread windows
// ============================================================================

module hvc_loader (
    input  logic         clock,
    input  logic         reset,
    input  logic [7:0]   header_depth,

    // frame queue of the packet store
    input  logic         frame_valid,
    input  logic [12:0]  frame_address,
    input  logic [10:0]  frame_length,
    output logic         frame_take,

    // store read port
    output logic         store_read_valid,
    output logic [12:0]  store_read_address,
    input  logic         store_read_ready,
    input  logic         store_read_data_valid,
    input  logic [31:0]  store_read_data,

    // window writes
    output logic         load_valid,
    output logic [3:0]   load_buffer,
    output logic [4:0]   load_word,
    output logic [63:0]  load_data,
    input  logic         load_ready,
    output logic         load_done_valid,
    output logic [3:0]   load_done_buffer,
    output logic [8:0]   load_done_length,

    // handoff to the engine and the rewriter
    output logic         packet_valid,
    output logic [2:0]   packet_thread,
    output logic [31:0]  packet_descriptor,
    output logic         descriptor_push,
    output logic [32:0]  descriptor_data,
    input  logic         descriptor_full,

    // windows returned by the rewriter
    input  logic         window_free_valid,
    input  logic [3:0]   window_free_buffer
);

    typedef enum logic [1:0] {
        LOADER_IDLE,
        LOADER_COPY
    } loader_state_t;

    loader_state_t state;

    // ------------------------------------------------------------------------
    // Rotation and free windows
    // ------------------------------------------------------------------------

    // Frame k goes to thread k mod 8, buffer (k div 8) mod 2.
    logic [3:0]  frame_index;
    logic [3:0]  buffer;
    logic [15:0] window_free;

    assign buffer = {frame_index[2:0], frame_index[3]};

    // ------------------------------------------------------------------------
    // Frame in progress
    // ------------------------------------------------------------------------

    logic [12:0] frame_start;
    logic [10:0] length;
    logic [8:0]  header_length;
    logic [8:0]  depth_or_length;

    assign depth_or_length = ({3'b0, header_depth} < frame_length) ? {1'b0, header_depth}
                                                                   : frame_length[8:0];

    assign frame_take = !reset && state == LOADER_IDLE && frame_valid && window_free[buffer] && !descriptor_full;

    // ------------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------------

    // Store word i lands in staging lane i mod 8, so window word m uses the
    // lanes of slot m mod 4.  A read is issued only while its word has a free
    // slot, because store data cannot be held off.
    logic [6:0] request_left;
    logic [3:0] ahead;
    logic [3:0] landed;
    logic [1:0] outstanding;
    logic [2:0] arrival_lane;
    logic [5:0] stage_left;
    logic [5:0] write_left;
    logic [1:0] staging_slot;
    logic       store_fetch;
    logic       store_request;
    logic       store_return;
    logic       stage;

    assign store_fetch   = state == LOADER_COPY && request_left != 7'd0 && !ahead[3];
    assign store_request = (!store_read_valid || store_read_ready) && store_fetch;
    assign store_return  = store_read_data_valid;

    always_ff @(posedge clock)
        if (reset) begin
            store_read_valid   <= 1'b0;
            store_read_address <= '0;
            request_left       <= '0;
        end else if (frame_take) begin
            store_read_valid   <= 1'b0;
            store_read_address <= frame_address;
            request_left       <= 7'((depth_or_length + 9'd3) >> 2);
        end else if (!store_read_valid || store_read_ready) begin
            store_read_valid <= store_fetch;
            if (store_fetch)
                request_left <= request_left - 1'b1;
            if (store_read_valid)
                store_read_address <= store_read_address + 1'b1;
        end

    // ------------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------------

    // Four slots of two lanes, lane 2s + l is bits 63 - 32l of slot s.
    // A slot is read in its stage cycle and the RAM output stands in for the
    // load_data register.  Words landing meanwhile go to later slots, so the
    // read never meets a write of its own address.
    logic [63:0] staged;

    hvc_ram_sdp #(
        .WIDTH     (64),
        .DEPTH     (4),
        .MASK_BITS (2)
    ) staging (
        .clock         (clock),
        .write_enable  (store_return),
        .write_address (arrival_lane[2:1]),
        .write_data    ({2{store_read_data}}),
        .write_mask    (2'b10 >> arrival_lane[0]),
        .read_enable   (stage),
        .read_address  (staging_slot),
        .read_data     (staged)
    );

    always_ff @(posedge clock)
        if (reset || frame_take) begin
            ahead        <= '0;
            landed       <= '0;
            outstanding  <= '0;
            arrival_lane <= '0;
        end else begin
            ahead        <= ahead  + {3'b0, store_request} - (stage ? 4'd2 : 4'd0);
            landed       <= landed + {3'b0, store_return}  - (stage ? 4'd2 : 4'd0);
            outstanding  <= outstanding + {1'b0, store_request} - {1'b0, store_return};
            if (store_return)
                arrival_lane <= arrival_lane + 1'b1;
        end

    // ------------------------------------------------------------------------
    // Window writes
    // ------------------------------------------------------------------------

    // A window word is complete with two store words landed, or when the
    // last store word of the header has landed.
    logic         word_complete;
    logic         last_staged;
    logic [3:0]   tail_count;
    logic [7:0]   tail_bytes;
    logic [7:0]   byte_keep;

    assign word_complete = landed > 4'd1
                        || (request_left == 7'd0 && outstanding == 2'd0 && landed != 4'd0);
    assign stage         = state == LOADER_COPY && (!load_valid || load_ready)
                        && stage_left != 6'd0 && word_complete;

    // Bytes at or beyond H' in the last word are written as zero.
    assign last_staged = stage_left == 6'd1;
    assign tail_count  = {header_length[2:0] == 3'd0, header_length[2:0]};
    assign tail_bytes  = 8'(~(9'h1FF << tail_count));

    always_ff @(posedge clock)
        if (stage)
            byte_keep <= {8{!last_staged}} | tail_bytes;

    for (genvar b = 0; b < 8; b++) begin : tail
        assign load_data[63 - 8 * b -: 8] = staged[63 - 8 * b -: 8] & {8{byte_keep[b]}};
    end

    always_ff @(posedge clock)
        if (reset) begin
            load_valid   <= 1'b0;
            load_word    <= '0;
            staging_slot <= '0;
            stage_left   <= '0;
            write_left   <= '0;
        end else if (frame_take) begin
            load_word    <= 5'd3;
            staging_slot <= 2'd0;
            stage_left   <= 6'((depth_or_length + 9'd7) >> 3);
            write_left   <= 6'((depth_or_length + 9'd7) >> 3);
        end else begin
            if (!load_valid || load_ready)
                load_valid <= stage;
            if (stage) begin
                load_word    <= load_word + 1'b1;
                staging_slot <= staging_slot + 1'b1;
                stage_left   <= stage_left - 1'b1;
            end
            if (load_valid && load_ready)
                write_left <= write_left - 1'b1;
        end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    logic finished;
    assign finished = state == LOADER_COPY && write_left == 6'd0;

    always_ff @(posedge clock)
        if (reset) begin
            state         <= LOADER_IDLE;
            frame_index   <= '0;
            window_free   <= '1;
            frame_start   <= '0;
            length        <= '0;
            header_length <= '0;
            load_buffer   <= '0;
        end else begin
            if (window_free_valid)
                window_free[window_free_buffer] <= 1'b1;

            case (state)
                LOADER_IDLE:
                    if (frame_take) begin
                        window_free[buffer] <= 1'b0;
                        frame_start         <= frame_address;
                        length              <= frame_length;
                        header_length       <= depth_or_length;
                        load_buffer         <= buffer;
                        state               <= LOADER_COPY;
                    end
                LOADER_COPY:
                    if (finished) begin
                        frame_index <= frame_index + 1'b1;
                        state       <= LOADER_IDLE;
                    end
                default:
                    state <= LOADER_IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Handoff
    // ------------------------------------------------------------------------

    // The strobes follow the cycle in which the last write was taken, so the
    // window is complete in its banks before the thread can see it.
    always_ff @(posedge clock)
        if (reset) begin
            load_done_valid   <= 1'b0;
            load_done_buffer  <= '0;
            load_done_length  <= '0;
            packet_valid      <= 1'b0;
            packet_thread     <= '0;
            packet_descriptor <= '0;
            descriptor_push   <= 1'b0;
            descriptor_data   <= '0;
        end else begin
            load_done_valid <= finished;
            packet_valid    <= finished;
            descriptor_push <= finished;
            if (finished) begin
                load_done_buffer  <= load_buffer;
                load_done_length  <= header_length;
                packet_thread     <= frame_index[2:0];
                packet_descriptor <= {7'b0, header_length, 5'b0, length};
                descriptor_data   <= {frame_start, length, header_length};
            end
        end

endmodule
