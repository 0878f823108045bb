// ============================================================================
// hvc_port_tx_mac.sv
// Transmit MAC: framing, PAUSE, padding and FCS
// ============================================================================

module hvc_port_tx_mac
    import hvc_port_pkg::*;
(
    input  logic        clock,
    input  logic        power_on_reset,
    input  logic        reset,

    // transmit FIFO read side
    input  logic        fifo_active,
    input  logic        entry_valid,
    input  logic [34:0] entry_data,
    output logic        entry_take,

    // controls from clk_core, synchronized
    input  logic        link_up,
    input  logic        transmit_enable,
    input  logic        honour_pause,
    input  logic        pause_request,
    input  logic [47:0] mac_address,

    // PAUSE received on this port
    input  logic        pause_received,
    input  logic [15:0] pause_received_quanta,

    output logic [7:0]  tx_data,
    output logic        tx_enable,
    output logic        tx_error,

    output logic [31:0] count_frames,
    output logic [31:0] count_bytes,
    output logic [31:0] count_pause,
    output logic [31:0] count_paused_quanta,
    output logic [31:0] count_drop_link_down,
    output logic [31:0] count_drop_cut
);

    localparam int          GAP_BYTES     = 12;
    localparam int          REPEAT_BITS   = 14;
    localparam logic [47:0] PAUSE_ADDRESS = 48'h0180_C200_0001;

    typedef enum logic [2:0] {
        IDLE,
        PREAMBLE,
        DATA,
        PAD,
        FCS,
        CUT,
        GAP,
        DISCARD
    } state_t;

    typedef enum logic [1:0] {
        CRC_HOLD,
        CRC_START,
        CRC_UPDATE
    } crc_op_t;

    state_t state;
    logic   line_enable;

    // ------------------------------------------------------------------------
    // Reset hold
    // ------------------------------------------------------------------------

    // A transmit reset reaches these flops only after a frame in progress has
    // been cut and its last byte has left the output register, because the
    // TX_ER byte and the inverted FCS come from this logic. The hold is at
    // most seven cycles of the 16-cycle pulse. Power-on reset clears at once.
    logic mac_reset;
    logic line_busy;

    assign line_busy = line_enable || !(state == IDLE || state == GAP || state == DISCARD);

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset) mac_reset <= 1'b1;
        else                mac_reset <= reset && !line_busy;

    // ------------------------------------------------------------------------
    // Received PAUSE: hold before the next frame start
    // ------------------------------------------------------------------------

    logic [21:0] pause_timer;
    logic        pause_running;
    logic        paused;

    // the running flag is kept beside the timer so no wide compare sits in
    // front of the frame start decision
    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            pause_timer   <= '0;
            pause_running <= 1'b0;
        end else if (pause_received && honour_pause) begin
            pause_timer   <= {pause_received_quanta, 6'b0};
            pause_running <= pause_received_quanta != 0;
        end else if (pause_running) begin
            pause_timer   <= pause_timer - 1'b1;
            pause_running <= pause_timer != 22'd1;
        end

    assign paused = honour_pause && pause_running;

    // ------------------------------------------------------------------------
    // PAUSE requests from the store level
    // ------------------------------------------------------------------------

    logic                   from_fifo;
    logic                   pause_start;
    logic                   request_seen;
    logic                   pause_pending;
    logic [15:0]            pending_quanta;
    logic [15:0]            frame_quanta;
    logic [REPEAT_BITS-1:0] repeat_count;

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            request_seen   <= 1'b0;
            pause_pending  <= 1'b0;
            pending_quanta <= '0;
            repeat_count   <= '0;
        end else begin
            request_seen <= pause_request;

            if (pause_start || !pause_request)
                repeat_count <= '0;
            else
                repeat_count <= repeat_count + 1'b1;

            if (pause_request && !request_seen) begin
                pause_pending  <= 1'b1;
                pending_quanta <= 16'hFFFF;
            end else if (!pause_request && request_seen) begin
                pause_pending  <= 1'b1;
                pending_quanta <= 16'h0000;
            end else if (pause_request && &repeat_count) begin
                pause_pending  <= 1'b1;
                pending_quanta <= 16'hFFFF;
            end else if (pause_start) begin
                pause_pending <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Byte sequencer
    // ------------------------------------------------------------------------

    logic [10:0] position;
    logic [5:0]  pause_index;
    logic [7:0]  pause_next;
    logic        short_data;
    logic [1:0]  lane;
    logic [1:0]  entry_last_lane;
    logic        entry_last;
    logic [31:0] entry_word;
    logic [7:0]  fifo_byte;
    logic [7:0]  pause_byte;
    logic        word_done;
    logic        data_done;
    logic        cut_now;
    logic        start_fifo;
    logic        start_discard;

    assign entry_last      = entry_data[34];
    assign entry_last_lane = entry_data[33:32];
    assign entry_word      = entry_data[31:0];
    assign fifo_byte       = entry_word[{~lane, 3'b000} +: 8];
    assign word_done       = lane == entry_last_lane;

    // The PAUSE frame byte is looked up one cycle ahead and registered, with
    // pause_index one byte ahead of position while the frame data is sent.
    always_comb begin
        case (pause_index[4:0])
            5'd0:    pause_byte = PAUSE_ADDRESS[47:40];
            5'd1:    pause_byte = PAUSE_ADDRESS[39:32];
            5'd2:    pause_byte = PAUSE_ADDRESS[31:24];
            5'd3:    pause_byte = PAUSE_ADDRESS[23:16];
            5'd4:    pause_byte = PAUSE_ADDRESS[15:8];
            5'd5:    pause_byte = PAUSE_ADDRESS[7:0];
            5'd6:    pause_byte = mac_address[47:40];
            5'd7:    pause_byte = mac_address[39:32];
            5'd8:    pause_byte = mac_address[31:24];
            5'd9:    pause_byte = mac_address[23:16];
            5'd10:   pause_byte = mac_address[15:8];
            5'd11:   pause_byte = mac_address[7:0];
            5'd12:   pause_byte = 8'h88;
            5'd13:   pause_byte = 8'h08;
            5'd14:   pause_byte = 8'h00;
            5'd15:   pause_byte = 8'h01;
            5'd16:   pause_byte = frame_quanta[15:8];
            5'd17:   pause_byte = frame_quanta[7:0];
            default: pause_byte = 8'h00;
        endcase
        if (pause_index > 6'd17)
            pause_byte = 8'h00;
    end

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            pause_index <= '0;
            pause_next  <= '0;
            short_data  <= 1'b1;
        end else begin
            if (state == DATA || (state == PREAMBLE && position[2:0] == 3'd7))
                pause_index <= pause_index + 1'b1;
            else
                pause_index <= '0;
            pause_next <= pause_byte;
            // Position < MINIMUM_DATA - 1 in the next DATA cycle. The position
            // steps by one through DATA, so a sticky flag replaces the compare.
            short_data <= state != DATA || (short_data && position[5:0] != 6'(MINIMUM_DATA - 2));
        end

    assign start_fifo    = state == IDLE && !pause_start && entry_valid && fifo_active
                           && link_up && transmit_enable && !paused;
    assign start_discard = state == IDLE && !pause_start && entry_valid && fifo_active && !link_up;
    assign pause_start   = state == IDLE && pause_pending && transmit_enable;

    // A transmit FIFO reset ends a frame that still needs FIFO words, and a
    // transmit reset ends any frame short of its FCS.
    assign cut_now   = (reset && (state == PREAMBLE || state == DATA || state == PAD))
                       || (from_fifo && (state == PREAMBLE || state == DATA)
                           && (!fifo_active || (state == DATA && !entry_valid)));
    assign data_done = from_fifo ? (word_done && entry_last) : position[5:0] == 6'(MINIMUM_DATA - 1);

    // A take without a valid entry, or during a clear, has no effect.
    assign entry_take = (state == DATA && from_fifo && word_done) || state == DISCARD;

    logic [7:0]  line_byte;
    logic        line_error;
    crc_op_t     line_crc;
    logic        line_fcs;
    logic        line_invert;
    logic [1:0]  line_index;
    logic [10:0] frame_bytes;

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            state        <= IDLE;
            from_fifo    <= 1'b0;
            frame_quanta <= '0;
            lane         <= '0;
            frame_bytes  <= '0;
            line_byte    <= '0;
            line_enable  <= 1'b0;
            line_error   <= 1'b0;
            line_crc     <= CRC_HOLD;
            line_fcs     <= 1'b0;
            line_invert  <= 1'b1;
            line_index   <= '0;
        end else begin
            line_byte   <= 8'h00;
            line_enable <= 1'b0;
            line_error  <= 1'b0;
            line_crc    <= CRC_HOLD;
            line_fcs    <= 1'b0;
            line_invert <= 1'b1;
            line_index  <= position[1:0];

            case (state)
                IDLE: begin
                    lane     <= '0;
                    if (pause_start) begin
                        state        <= PREAMBLE;
                        from_fifo    <= 1'b0;
                        frame_quanta <= pending_quanta;
                    end else if (start_fifo) begin
                        state     <= PREAMBLE;
                        from_fifo <= 1'b1;
                    end else if (start_discard) begin
                        state <= DISCARD;
                    end
                end

                PREAMBLE: begin
                    line_enable <= 1'b1;
                    if (cut_now) begin
                        line_error <= 1'b1;
                        state      <= CUT;
                    end else if (position[2:0] == 3'd7) begin
                        line_byte <= 8'hD5;
                        line_crc  <= CRC_START;
                        state     <= DATA;
                    end else begin
                        line_byte <= 8'h55;
                    end
                end

                DATA: begin
                    if (cut_now) begin
                        line_enable <= 1'b1;
                        line_error  <= 1'b1;
                        state       <= CUT;
                    end else begin
                        line_enable <= 1'b1;
                        line_byte   <= from_fifo ? fifo_byte : pause_next;
                        line_crc    <= CRC_UPDATE;
                        if (from_fifo)
                            lane <= word_done ? 2'd0 : lane + 1'b1;
                        if (data_done) begin
                            frame_bytes <= position + 1'b1;
                            if (short_data)
                                state <= PAD;
                            else
                                state <= FCS;
                        end
                    end
                end

                PAD: begin
                    line_enable <= 1'b1;
                    if (cut_now) begin
                        line_error <= 1'b1;
                        state      <= CUT;
                    end else begin
                        line_crc <= CRC_UPDATE;
                        if (position[5:0] == 6'(MINIMUM_DATA - 1)) begin
                            frame_bytes <= 11'(MINIMUM_DATA);
                            state       <= FCS;
                        end
                    end
                end

                FCS, CUT: begin
                    line_enable <= 1'b1;
                    line_error  <= state == CUT;
                    line_fcs    <= 1'b1;
                    line_invert <= state == FCS;
                    if (position[1:0] == 2'd3)
                        state <= GAP;
                end

                GAP:
                    if (position[3:0] == 4'(GAP_BYTES - 2))
                        state <= IDLE;

                default:
                    if (!fifo_active || (entry_valid && entry_last))
                        state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Byte position
    // ------------------------------------------------------------------------

    // The position counts in every cycle and restarts at each step of the
    // frame, so only one gate follows its adder.
    logic restart;

    assign restart = state == IDLE || cut_now
                     || (state == PREAMBLE && position[2:0] == 3'd7)
                     || (state == DATA && data_done && !short_data)
                     || (state == PAD && position[5:0] == 6'(MINIMUM_DATA - 1))
                     || ((state == FCS || state == CUT) && position[1:0] == 2'd3);

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset)    position <= '0;
        else if (restart) position <= '0;
        else              position <= position + 1'b1;

    // ------------------------------------------------------------------------
    // CRC and FCS insertion
    // ------------------------------------------------------------------------

    logic [31:0] crc;
    logic [31:0] fcs;

    assign fcs = line_invert ? ~crc : crc;

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            crc       <= CRC_INITIAL;
            tx_data   <= '0;
            tx_enable <= 1'b0;
            tx_error  <= 1'b0;
        end else begin
            case (line_crc)
                CRC_START:  crc <= CRC_INITIAL;
                CRC_UPDATE: crc <= crc32_byte(crc, line_byte);
                default:    crc <= crc;
            endcase
            tx_data   <= line_fcs ? fcs[8*line_index +: 8] : line_byte;
            tx_enable <= line_enable;
            tx_error  <= line_error;
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic frame_end;

    assign frame_end = state == FCS && position[1:0] == 2'd3;

    always_ff @(posedge clock or posedge mac_reset)
        if (mac_reset) begin
            count_frames         <= '0;
            count_bytes          <= '0;
            count_pause          <= '0;
            count_paused_quanta  <= '0;
            count_drop_link_down <= '0;
            count_drop_cut       <= '0;
        end else begin
            if (frame_end && from_fifo) begin
                count_frames <= count_frames + 1'b1;
                count_bytes  <= count_bytes + 32'(frame_bytes);
            end
            if (frame_end && !from_fifo)
                count_pause <= count_pause + 1'b1;
            if (pause_received && honour_pause)
                count_paused_quanta <= count_paused_quanta + 32'(pause_received_quanta);
            if (state == DISCARD && entry_valid && fifo_active && entry_last)
                count_drop_link_down <= count_drop_link_down + 1'b1;
            if (cut_now)
                count_drop_cut <= count_drop_cut + 1'b1;
        end

endmodule
