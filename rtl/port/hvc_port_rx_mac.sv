// ============================================================================
// hvc_port_rx_mac.sv
// Receive MAC: framing, checks and receive FIFO writes
// ============================================================================

module hvc_port_rx_mac
    import hvc_port_pkg::*;
(
    input  logic        clock,
    input  logic        reset,
    input  logic        power_on_reset,
    input  logic        cut_start,

    input  logic [7:0]  rx_data,
    input  logic        rx_valid,
    input  logic        rx_error,
    input  logic        receive_enable,

    input  logic        fifo_ready,
    input  logic        fifo_clear,
    input  logic [10:0] fifo_read_pointer,
    output logic        fifo_write,
    output logic [9:0]  fifo_address,
    output logic [31:0] fifo_data,
    output logic        fifo_publish,
    output logic [10:0] fifo_publish_pointer,

    output logic        pause_valid,
    input  logic        pause_ready,
    output logic [15:0] pause_quanta,

    output logic        in_frame,
    output logic [31:0] drop_not_ready
);

    localparam int          HEADER_BYTES  = 18;
    localparam logic [47:0] PAUSE_ADDRESS = 48'h0180_C200_0001;

    typedef enum logic [2:0] {
        IDLE,
        PREAMBLE,
        SKIP,
        FRAME,
        FLUSH,
        STATUS
    } state_t;

    // ------------------------------------------------------------------------
    // Input registers and byte decodes
    // ------------------------------------------------------------------------

    // The pin register stays free of logic. The decodes and the data half of
    // the CRC are taken from it into a second stage, so the frame logic below
    // starts from flops.
    logic [7:0]  line_data;
    logic        line_valid;
    logic        line_error;

    logic [7:0]  data;
    logic        valid;
    logic        error;
    logic        data_sfd;
    logic        data_preamble;
    logic [31:0] data_crc;
    logic [5:0]  data_address_match;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            line_data  <= '0;
            line_valid <= 1'b0;
            line_error <= 1'b0;
        end else begin
            line_data  <= rx_data;
            line_valid <= rx_valid;
            line_error <= rx_error;
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            data               <= '0;
            valid              <= 1'b0;
            error              <= 1'b0;
            data_sfd           <= 1'b0;
            data_preamble      <= 1'b0;
            data_crc           <= '0;
            data_address_match <= '0;
        end else begin
            data          <= line_data;
            valid         <= line_valid;
            error         <= line_error;
            data_sfd      <= line_data == 8'hD5;
            data_preamble <= line_data == 8'h55;
            data_crc      <= crc32_byte(32'h0, line_data);
            for (int i = 0; i < 6; i++)
                data_address_match[i] <= line_data == PAUSE_ADDRESS[8*(5 - i) +: 8];
        end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    state_t                  state;
    logic [11:0]             byte_count;
    logic [HEADER_BYTES-1:0] header;
    logic                    delay_full;
    logic [31:0]             crc;
    logic                    error_seen;
    logic                    address_match;
    logic                    type_match;
    logic                    opcode_match;
    logic [15:0]             quanta;
    logic [31:0]             delay_line;
    logic [23:0]             packer;
    logic [1:0]              lane;
    logic                    writing;
    logic                    overflow;
    logic [10:0]             write_pointer;
    logic [10:0]             frame_start;
    logic [10:0]             frame_next;
    logic [2:0]              reason;
    logic [10:0]             frame_length;
    logic                    cut_pending;

    logic                    start;
    logic                    take;
    logic                    accept;
    logic                    room;
    logic [10:0]             used;
    logic                    emit;
    logic                    word_full;
    logic                    word_write;
    logic                    partial_write;
    logic                    status_write;
    logic                    rollback;

    assign start      = valid && data_sfd && (state == IDLE || state == PREAMBLE);
    assign take       = state == FRAME && valid;
    assign accept     = fifo_ready && receive_enable && room;
    assign used       = write_pointer - fifo_read_pointer;
    assign emit       = take && delay_full;
    assign word_full  = emit && lane == 2'd3;
    assign word_write = word_full && writing && !overflow;

    // Room is registered and kept one entry short, so it still holds after a
    // write in the cycle it was computed.
    always_ff @(posedge clock or posedge reset)
        if (reset) room <= 1'b0;
        else       room <= used < 11'd1023;

    // ------------------------------------------------------------------------
    // Frame checks, registered
    // ------------------------------------------------------------------------

    // Each flag follows its source by one cycle. The sources are steady from
    // the FRAME cycle that sees RX_DV low, so the flags are final in FLUSH.
    logic crc_good;
    logic too_long;
    logic too_short;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            crc_good  <= 1'b0;
            too_long  <= 1'b0;
            too_short <= 1'b0;
        end else begin
            crc_good  <= crc == CRC_RESIDUE;
            too_long  <= byte_count > 12'(MAXIMUM_FRAME);
            too_short <= byte_count < 12'(MINIMUM_FRAME);
        end

    // frame reason, in order of precedence
    logic [2:0] frame_reason;

    always_comb begin
        if (error_seen)                                       frame_reason = REASON_ERROR;
        else if (too_long)                                    frame_reason = REASON_OVERSIZE;
        else if (too_short)                                   frame_reason = REASON_RUNT;
        else if (!crc_good)                                   frame_reason = REASON_FCS;
        else if (type_match && address_match && opcode_match) frame_reason = REASON_PAUSE;
        else if (type_match)                                  frame_reason = REASON_CONTROL;
        else                                                  frame_reason = REASON_ACCEPTED;
    end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state         <= IDLE;
            byte_count    <= '0;
            header        <= '0;
            delay_full    <= 1'b0;
            crc           <= CRC_INITIAL;
            error_seen    <= 1'b0;
            address_match <= 1'b0;
            type_match    <= 1'b0;
            opcode_match  <= 1'b0;
            quanta        <= '0;
            delay_line    <= '0;
            packer        <= '0;
            lane          <= '0;
            writing       <= 1'b0;
            overflow      <= 1'b0;
            frame_start   <= '0;
            frame_next    <= 11'd1;
            reason        <= REASON_ACCEPTED;
            frame_length  <= '0;
        end else begin
            case (state)
                IDLE, PREAMBLE, SKIP: begin
                    if (!valid)
                        state <= IDLE;
                    else if (start)
                        state <= FRAME;
                    else if (state == SKIP || !data_preamble)
                        state <= SKIP;
                    else
                        state <= PREAMBLE;
                end
                FRAME:   if (!valid) state <= FLUSH;
                FLUSH:   state <= STATUS;
                default: state <= IDLE;
            endcase

            // frame start: reserve the status entry
            if (start) begin
                byte_count    <= '0;
                header        <= HEADER_BYTES'(1);
                delay_full    <= 1'b0;
                crc           <= CRC_INITIAL;
                error_seen    <= 1'b0;
                address_match <= 1'b1;
                type_match    <= 1'b0;
                opcode_match  <= 1'b0;
                lane          <= '0;
                overflow      <= 1'b0;
                frame_start   <= write_pointer;
                frame_next    <= write_pointer + 1'b1;
                writing       <= accept;
            end

            // frame bytes; header bit i marks byte i of the frame
            if (take) begin
                if (byte_count != 12'hFFF)
                    byte_count <= byte_count + 1'b1;
                header     <= header << 1;
                crc        <= crc32_byte(crc, 8'h00) ^ data_crc;
                delay_line <= {delay_line[23:0], data};
                if (header[3])
                    delay_full <= 1'b1;
                if (error)
                    error_seen <= 1'b1;
                if ((header[5:0] & ~data_address_match) != '0)
                    address_match <= 1'b0;
                if (header[13])
                    type_match <= {delay_line[7:0], data} == 16'h8808;
                if (header[15])
                    opcode_match <= {delay_line[7:0], data} == 16'h0001;
                if (header[17])
                    quanta <= {delay_line[7:0], data};
            end

            // words into the FIFO, the FCS held back in the delay line
            if (emit) begin
                packer <= {packer[15:0], delay_line[31:24]};
                lane   <= lane + 1'b1;
            end
            if (word_write && !room)
                overflow <= 1'b1;

            // last partial word
            if (state == FLUSH) begin
                reason       <= frame_reason;
                frame_length <= 11'(byte_count - 12'd4);
                if (lane != 2'd0 && writing && !overflow && !room)
                    overflow <= 1'b1;
            end

            // status entry, or roll back
            if (state == STATUS)
                writing <= 1'b0;

            // a clear from the other side ends the frame here
            if (fifo_clear) begin
                writing       <= 1'b0;
                frame_start   <= '0;
                frame_next    <= 11'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    // A clear or a status entry loads the pointer, and every other step is an
    // increment of one, so the increment decode selects the adder output and
    // does not enter the carry chain.
    logic        advance;
    logic        load;
    logic [10:0] load_pointer;

    assign advance      = (start && accept) || (word_write && room) || partial_write;
    assign load         = fifo_clear || (state == STATUS && (rollback || reason != REASON_ACCEPTED));
    assign load_pointer = fifo_clear ? 11'd0 : rollback ? frame_start : frame_next;

    always_ff @(posedge clock or posedge reset)
        if (reset)        write_pointer <= '0;
        else if (load)    write_pointer <= load_pointer;
        else if (advance) write_pointer <= write_pointer + 1'b1;

    // ------------------------------------------------------------------------
    // FIFO write port, registered
    // ------------------------------------------------------------------------

    // The port is one cycle behind the sequencer. The publish moves with the
    // writes, and a clear level lasts more than one cycle, so a write or
    // publish still in the register when a clear starts is overridden.
    assign rollback      = !writing || (reason == REASON_ACCEPTED && overflow);
    assign status_write  = state == STATUS && !rollback;
    assign partial_write = state == FLUSH && lane != 2'd0 && writing && !overflow && room;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            fifo_write   <= 1'b0;
            fifo_publish <= 1'b0;
        end else begin
            fifo_write   <= (word_write && room || partial_write || status_write) && !fifo_clear;
            fifo_publish <= status_write && !fifo_clear;
        end

    always_ff @(posedge clock) begin
        fifo_address         <= state == STATUS ? frame_start[9:0] : write_pointer[9:0];
        fifo_publish_pointer <= reason != REASON_ACCEPTED ? frame_next : write_pointer;

        case (state)
            STATUS:  fifo_data <= {reason, 18'h0, frame_length};
            FLUSH:
                case (lane)
                    2'd1:    fifo_data <= {packer[7:0], 24'h0};
                    2'd2:    fifo_data <= {packer[15:0], 16'h0};
                    default: fifo_data <= {packer[23:0], 8'h0};
                endcase
            default: fifo_data <= {packer, delay_line[31:24]};
        endcase
    end

    // registered, because it crosses to clk_core through a synchronizer
    always_ff @(posedge clock or posedge reset)
        if (reset) in_frame <= 1'b0;
        else       in_frame <= start || (in_frame && state != STATUS);

    // ------------------------------------------------------------------------
    // Received PAUSE towards the transmitter
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            pause_valid  <= 1'b0;
            pause_quanta <= '0;
        end else if (state == STATUS && reason == REASON_PAUSE) begin
            pause_valid  <= 1'b1;
            pause_quanta <= quanta;
        end else if (pause_ready) begin
            pause_valid <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Frames dropped on this side
    // ------------------------------------------------------------------------

    // A host reset of this domain cuts the frame in progress.  The flag outlives
    // the reset, so the cut frame is counted once the domain runs again.
    logic running;
    logic count_drop;

    always_ff @(posedge clock or posedge reset)
        if (reset) running <= 1'b0;
        else       running <= 1'b1;

    always_ff @(posedge clock or posedge power_on_reset)
        if (power_on_reset)             cut_pending <= 1'b0;
        else if (cut_start && in_frame) cut_pending <= 1'b1;
        else if (running)               cut_pending <= 1'b0;

    // counted one cycle after the event, to keep the decode off the adder
    always_ff @(posedge clock or posedge reset)
        if (reset) count_drop <= 1'b0;
        else       count_drop <= (state == STATUS && (rollback || fifo_clear)) || (cut_pending && running);

    always_ff @(posedge clock or posedge reset)
        if (reset)           drop_not_ready <= '0;
        else if (count_drop) drop_not_ready <= drop_not_ready + 1'b1;

endmodule
