// ============================================================================
// hvc_bridge_receiver.sv
// Command frame deframing, CRC check and command pre-parse
// ============================================================================

module hvc_bridge_receiver (
    input  logic        clock,
    input  logic        reset,

    // byte stream from the pins
    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    output logic        byte_pop,
    input  logic        enable,

    // frame buffer write port
    output logic        buffer_write,
    output logic [10:0] buffer_address,
    output logic [7:0]  buffer_data,

    // frame result
    output logic        in_frame,
    output logic        frame_done,
    output logic [3:0]  frame_code,
    output logic [7:0]  frame_sequence,
    output logic [10:0] frame_body_length,
    output logic        crc_error,
    output logic        framing_error,

    // leading READ_BLOCK of trace memory in an accepted frame
    output logic        first_trace_block,
    output logic [22:0] first_word,
    output logic [15:0] first_count
);

    localparam logic [7:0] FLAG        = 8'h7E;
    localparam logic [7:0] ESCAPE      = 8'h7D;
    localparam logic [7:0] ESCAPE_MASK = 8'h20;

    localparam int FRAME_BYTES = 2048;
    localparam int BODY_BYTES  = FRAME_BYTES - 4;
    localparam int COUNT_BITS  = 12;

    localparam logic [3:0] CODE_OK       = 4'd0;
    localparam logic [3:0] CODE_CRC      = 4'd1;
    localparam logic [3:0] CODE_FRAMING  = 4'd2;
    localparam logic [3:0] CODE_OVERFLOW = 4'd7;

    localparam logic [7:0] COMMAND_READ        = 8'h01;
    localparam logic [7:0] COMMAND_WRITE       = 8'h02;
    localparam logic [7:0] COMMAND_READ_BLOCK  = 8'h03;
    localparam logic [7:0] COMMAND_WRITE_BLOCK = 8'h04;
    localparam logic [7:0] COMMAND_POLL        = 8'h05;

    // A READ_BLOCK answer above 510 words and a WRITE_BLOCK above 509 words
    // cannot fit a frame, so only the low count bits are ever needed.
    localparam int MAX_READ_WORDS  = (BODY_BYTES - 4) / 4;
    localparam int MAX_WRITE_WORDS = (BODY_BYTES - 7) / 4;

    // ------------------------------------------------------------------------
    // Flag and escape decoding
    // ------------------------------------------------------------------------

    logic                  hunting;
    logic                  escape_next;
    logic                  escape_error;
    logic [COUNT_BITS-1:0] count;
    logic                  count_zero;
    logic                  count_one;
    logic                  count_parse;
    logic                  count_fits;
    logic                  count_over;
    logic [15:0]           crc;
    logic [15:0]           crc_next;
    logic [7:0]            frame_type;
    logic [7:0]            sequence_byte;
    logic [7:0]            previous_byte;
    logic [7:0]            older_byte;

    logic       is_flag;
    logic       content_valid;
    logic [7:0] content;
    logic       frame_end;

    assign byte_pop = byte_valid && enable && !frame_done;
    assign is_flag  = byte_data == FLAG;

    assign content_valid = byte_pop && !is_flag && !hunting && (escape_next || byte_data != ESCAPE);
    assign content       = escape_next ? byte_data ^ ESCAPE_MASK : byte_data;
    assign frame_end     = byte_pop && is_flag && !hunting && (!count_zero || escape_next || escape_error);

    assign buffer_write   = content_valid && count_fits;
    assign buffer_address = count[10:0];
    assign buffer_data    = content;
    assign in_frame       = !count_zero || escape_next;

    hvc_bridge_crc crc_update (
        .crc_in  (crc),
        .data    (content),
        .crc_out (crc_next)
    );

    // ------------------------------------------------------------------------
    // Command pre-parse
    // ------------------------------------------------------------------------

    // The parser runs two bytes behind the stream, so the CRC at the end of
    // the frame never reaches it.
    typedef enum logic [1:0] {PARSE_CODE, PARSE_FIELDS, PARSE_DATA} parse_t;

    parse_t      parse_state;
    logic [7:0]  parse_command;
    logic [3:0]  fields_left;
    logic [7:0]  count_high;
    logic [10:0] data_left;
    logic        parse_error;
    logic [11:0] response_total;
    logic        response_overflow;
    logic        field_last;
    logic [11:0] response_size;
    logic        parse_first;
    logic        first_is_read_block;
    logic [47:0] first_fields;

    logic        parse_step;
    logic [7:0]  parse_byte;
    logic [15:0] block_count;
    logic        add_response;
    logic [11:0] response_sum;
    logic        next_field_last;
    logic [9:0]  next_count_low;
    logic [11:0] next_response_size;

    assign parse_step  = content_valid && count_parse;
    assign parse_byte  = older_byte;
    assign block_count = {count_high, parse_byte};

    // The byte that the next step parses already waits in previous_byte, so
    // the size of the response it closes is registered one step ahead. The
    // adder in front of response_total then starts from flops only.
    assign next_field_last  = parse_state == PARSE_FIELDS && fields_left == 2;
    assign next_count_low   = {parse_byte[1:0], previous_byte};

    always_comb begin
        next_response_size = 12'd2;
        if (next_field_last)
            case (parse_command)
                COMMAND_READ:        next_response_size = 12'd6;
                COMMAND_WRITE:       next_response_size = 12'd2;
                COMMAND_READ_BLOCK:  next_response_size = 12'd4 + {next_count_low, 2'b00};
                default:             next_response_size = 12'd4;
            endcase
    end

    assign add_response = field_last || (parse_state == PARSE_CODE && parse_byte == COMMAND_POLL);
    assign response_sum = response_total + response_size;

    always_ff @(posedge clock)
        if (reset || (byte_pop && is_flag)) begin
            parse_state         <= PARSE_CODE;
            parse_command       <= '0;
            fields_left         <= '0;
            count_high          <= '0;
            data_left           <= '0;
            parse_error         <= 1'b0;
            response_total      <= '0;
            response_overflow   <= 1'b0;
            field_last          <= 1'b0;
            response_size       <= 12'd2;
            parse_first         <= 1'b1;
            first_is_read_block <= 1'b0;
        end else if (parse_step) begin
            count_high    <= parse_byte;
            field_last    <= next_field_last;
            response_size <= next_response_size;

            case (parse_state)
                PARSE_CODE: begin
                    parse_command <= parse_byte;
                    if (parse_first) begin
                        first_is_read_block <= parse_byte == COMMAND_READ_BLOCK;
                        parse_first         <= parse_byte == COMMAND_READ_BLOCK;
                    end
                    case (parse_byte)
                        COMMAND_READ:        begin fields_left <= 4'd4; parse_state <= PARSE_FIELDS; end
                        COMMAND_WRITE:       begin fields_left <= 4'd8; parse_state <= PARSE_FIELDS; end
                        COMMAND_READ_BLOCK,
                        COMMAND_WRITE_BLOCK: begin fields_left <= 4'd6; parse_state <= PARSE_FIELDS; end
                        COMMAND_POLL:        ;
                        default:             parse_error <= 1'b1;
                    endcase
                end

                PARSE_FIELDS: begin
                    fields_left <= fields_left - 1'b1;
                    if (fields_left == 1) begin
                        parse_state <= PARSE_CODE;
                        parse_first <= 1'b0;
                        if (parse_command == COMMAND_READ_BLOCK && block_count > 16'(MAX_READ_WORDS))
                            response_overflow <= 1'b1;
                        if (parse_command == COMMAND_WRITE_BLOCK) begin
                            if (block_count > 16'(MAX_WRITE_WORDS))
                                parse_error <= 1'b1;
                            else if (block_count != 0) begin
                                data_left   <= {block_count[8:0], 2'b00};
                                parse_state <= PARSE_DATA;
                            end
                        end
                    end
                end

                PARSE_DATA: begin
                    data_left <= data_left - 1'b1;
                    if (data_left == 1)
                        parse_state <= PARSE_CODE;
                end

                default:
                    parse_state <= PARSE_CODE;
            endcase

            if (add_response) begin
                if (response_sum > 12'(BODY_BYTES)) response_overflow <= 1'b1;
                else                                 response_total    <= response_sum;
            end
        end

    // fields of the first command
    always_ff @(posedge clock)
        if (parse_step && parse_first && parse_state == PARSE_FIELDS)
            first_fields <= {first_fields[39:0], parse_byte};

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) begin
            hunting       <= 1'b1;
            escape_next   <= 1'b0;
            escape_error  <= 1'b0;
            count         <= '0;
            count_zero    <= 1'b1;
            count_one     <= 1'b0;
            count_parse   <= 1'b0;
            count_fits    <= 1'b1;
            count_over    <= 1'b0;
            crc           <= 16'hFFFF;
            frame_type    <= '0;
            sequence_byte <= '0;
            previous_byte <= '0;
            older_byte    <= '0;
        end else if (byte_pop) begin
            if (is_flag) begin
                hunting       <= 1'b0;
                escape_next   <= 1'b0;
                escape_error  <= 1'b0;
                count         <= '0;
                count_zero    <= 1'b1;
                count_one     <= 1'b0;
                count_parse   <= 1'b0;
                count_fits    <= 1'b1;
                count_over    <= 1'b0;
                crc           <= 16'hFFFF;
                frame_type    <= '0;
                sequence_byte <= '0;
            end else if (!hunting) begin
                if (escape_next) begin
                    escape_next <= 1'b0;
                    if (byte_data != (FLAG ^ ESCAPE_MASK) && byte_data != (ESCAPE ^ ESCAPE_MASK))
                        escape_error <= 1'b1;
                end else if (byte_data == ESCAPE) begin
                    escape_next <= 1'b1;
                end

                // Each decode of count is a flag loaded with its value for the
                // new count, which keeps the count compares out of the pop path.
                if (content_valid) begin
                    if (!count_over) count <= count + 1'b1;
                    count_zero    <= 1'b0;
                    count_one     <= count_zero;
                    count_parse   <= count >= 3;
                    count_fits    <= count < COUNT_BITS'(FRAME_BYTES - 1);
                    count_over    <= count >= COUNT_BITS'(FRAME_BYTES);
                    crc           <= crc_next;
                    previous_byte <= content;
                    older_byte    <= previous_byte;
                    if (count_zero) frame_type    <= content;
                    if (count_one)  sequence_byte <= content;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Frame verdict
    // ------------------------------------------------------------------------

    logic [3:0] verdict;
    logic       verdict_crc;
    logic       verdict_framing;

    always_comb begin
        verdict         = CODE_OK;
        verdict_crc     = 1'b0;
        verdict_framing = 1'b0;
        if (count_over) begin
            verdict         = CODE_OVERFLOW;
            verdict_framing = 1'b1;
        end else if (escape_error || escape_next || !count_parse) begin
            verdict         = CODE_FRAMING;
            verdict_framing = 1'b1;
        end else if (crc != 16'h0000) begin
            verdict     = CODE_CRC;
            verdict_crc = 1'b1;
        end else if (frame_type != 8'h00 || parse_error || parse_state != PARSE_CODE) begin
            verdict         = CODE_FRAMING;
            verdict_framing = 1'b1;
        end else if (response_overflow) begin
            verdict = CODE_OVERFLOW;
        end
    end

    always_ff @(posedge clock)
        if (reset) begin
            frame_done        <= 1'b0;
            frame_code        <= CODE_OK;
            frame_sequence    <= '0;
            frame_body_length <= '0;
            crc_error         <= 1'b0;
            framing_error     <= 1'b0;
            first_trace_block <= 1'b0;
            first_word        <= '0;
            first_count       <= '0;
        end else begin
            frame_done    <= frame_end;
            crc_error     <= frame_end && verdict_crc;
            framing_error <= frame_end && verdict_framing;
            if (frame_end) begin
                frame_code        <= verdict;
                frame_sequence    <= sequence_byte;
                frame_body_length <= count[10:0] - 11'd4;
                first_trace_block <= first_is_read_block && !parse_first && verdict == CODE_OK
                                     && first_fields[47:41] == 7'b100_0000 && first_fields[17:16] == 2'b00
                                     && first_fields[15:0] != 16'd0;
                first_word        <= first_fields[40:18];
                first_count       <= first_fields[15:0];
            end
        end

endmodule
