// ============================================================================
// hvc_bridge_executor.sv
// Command execution and response assembly
// ============================================================================

module hvc_bridge_executor (
    input  logic        clock,
    input  logic        reset,

    // frame from the receiver
    input  logic        start,
    input  logic [3:0]  frame_code,
    input  logic [10:0] body_length,
    input  logic        first_streamed,
    input  logic [15:0] first_count,
    input  logic        attention,
    output logic        done,
    output logic        attention_reported,

    // frame buffer read port
    output logic        buffer_read,
    output logic [10:0] buffer_address,
    input  logic [7:0]  buffer_data,

    // response buffer write port, written in order from address 0
    output logic        response_write,
    output logic [10:0] response_address,
    output logic [7:0]  response_data,
    output logic [10:0] response_count,

    // word access, operands held until the answer
    output logic        access_write,
    output logic [31:0] access_address,
    output logic [31:0] access_data,

    output logic        local_select,
    input  logic [31:0] local_read_data,
    input  logic [3:0]  local_code,

    output logic        bus_start,
    input  logic        bus_done,
    input  logic [3:0]  bus_code,
    input  logic [31:0] bus_read_data,

    output logic        trace_start,
    output logic [15:0] trace_count,
    output logic        trace_stream,
    output logic        trace_want,
    input  logic        trace_valid,
    input  logic [3:0]  trace_code,
    input  logic [31:0] trace_data
);

    localparam logic [7:0] COMMAND_REFUSED     = 8'h00;
    localparam logic [7:0] COMMAND_READ        = 8'h01;
    localparam logic [7:0] COMMAND_WRITE       = 8'h02;
    localparam logic [7:0] COMMAND_READ_BLOCK  = 8'h03;
    localparam logic [7:0] COMMAND_WRITE_BLOCK = 8'h04;
    localparam logic [7:0] COMMAND_POLL        = 8'h05;

    localparam logic [3:0] CODE_OK           = 4'd0;
    localparam logic [3:0] CODE_NO_ADDRESS   = 4'd3;
    localparam logic [3:0] CODE_TARGET_ERROR = 4'd6;

    typedef enum logic [4:0] {
        IDLE,
        REFUSE,
        NEXT,
        DECODE,
        SINGLE_ACCESS,
        SINGLE_RESULT,
        BLOCK_SETUP,
        BLOCK_NEXT,
        BLOCK_WRITE_ACCESS,
        BLOCK_RESULT,
        BLOCK_STREAM,
        BLOCK_FILL,
        BLOCK_FINISH,
        FETCH,
        ACCESS,
        ACCESS_WAIT,
        EMIT,
        FINISH
    } state_t;

    state_t      state;
    state_t      return_state;

    logic [10:0] frame_pointer;
    logic [10:0] body_end;
    logic [10:0] command_end;
    logic [7:0]  command;
    logic [15:0] block_count;
    logic [15:0] block_done;
    logic [3:0]  result_code;
    logic [31:0] result_data;
    logic [3:0]  block_code;
    logic [10:0] fill_left;

    logic [63:0] field;
    logic [3:0]  fetch_left;
    logic        fetch_valid;

    logic [47:0] emit_shift;
    logic [2:0]  emit_left;
    logic [10:0] emit_address;

    logic [7:0]  status;
    logic [31:0] result_word;
    logic [15:0] block_left;

    assign status      = {attention, 3'b000, result_code};
    assign result_word = result_code == CODE_OK ? result_data : 32'h0;
    assign block_left  = block_count - block_done;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    // The bridge's own registers sit at 0xFFFF_0000 and trace memory at
    // 0x8000_0000.  The rest of the upper half is answered here.
    logic is_local;
    logic is_trace;
    logic is_trace_read;
    logic is_upper;

    assign is_local      = access_address[31:16] == 16'hFFFF;
    assign is_trace      = access_address[31:25] == 7'b100_0000;
    assign is_trace_read = is_trace && !access_write && access_address[1:0] == 2'b00;
    assign is_upper      = access_address[31];

    assign local_select = state == ACCESS && is_local;
    assign bus_start    = state == ACCESS && !is_upper;
    assign trace_start  = state == ACCESS && is_trace_read;

    // A block read streams the rest of its words from one trace request.
    assign trace_count  = command == COMMAND_READ_BLOCK ? block_left : 16'd1;
    assign trace_stream = command == COMMAND_READ_BLOCK;
    assign trace_want   = state == ACCESS_WAIT
                          || (state == BLOCK_STREAM && emit_left <= 3'd1 && block_done != block_count);

    // ------------------------------------------------------------------------
    // Buffer ports
    // ------------------------------------------------------------------------

    assign buffer_read    = state == FETCH && fetch_left != 0;
    assign buffer_address = frame_pointer;

    // Every byte is written at the next address, so the transmitter can send
    // each one as soon as its write has been done.
    assign response_write   = state == EMIT || state == BLOCK_FILL || (state == BLOCK_STREAM && emit_left != 0);
    assign response_address = emit_address;
    assign response_data    = emit_shift[47:40];
    assign response_count   = emit_address;

    assign attention_reported = attention && (state == REFUSE || state == SINGLE_RESULT || state == BLOCK_FINISH
                                              || (state == DECODE && field[7:0] == COMMAND_POLL));

    always_ff @(posedge clock)
        if (reset) begin
            fetch_valid <= 1'b0;
            field       <= '0;
        end else begin
            fetch_valid <= buffer_read;
            if (fetch_valid) field <= {field[55:0], buffer_data};
        end

    // ------------------------------------------------------------------------
    // Command sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) begin
            state          <= IDLE;
            return_state   <= IDLE;
            frame_pointer  <= '0;
            body_end       <= '0;
            command_end    <= '0;
            command        <= '0;
            block_count    <= '0;
            block_done     <= '0;
            block_code     <= CODE_OK;
            fill_left      <= '0;
            result_code    <= CODE_OK;
            result_data    <= '0;
            fetch_left     <= '0;
            emit_shift     <= '0;
            emit_left      <= '0;
            emit_address   <= '0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_data    <= '0;
            done           <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE:
                    if (start) begin
                        frame_pointer <= 11'd2;
                        body_end      <= 11'd2 + body_length;
                        emit_address  <= '0;
                        result_code   <= frame_code;
                        if (frame_code != CODE_OK) begin
                            state <= REFUSE;
                        end else if (first_streamed) begin
                            // A leading READ_BLOCK of trace memory already
                            // streams, so fetch, decode and access are skipped.
                            // access_address is not needed by the stream and
                            // is left as it is.
                            frame_pointer <= 11'd9;
                            command       <= COMMAND_READ_BLOCK;
                            access_write  <= 1'b0;
                            block_count   <= first_count;
                            block_done    <= '0;
                            block_code    <= CODE_OK;
                            command_end   <= 11'd9;
                            emit_shift    <= {COMMAND_READ_BLOCK, 40'h0};
                            emit_left     <= 3'd1;
                            state         <= BLOCK_STREAM;
                        end else begin
                            state <= NEXT;
                        end
                    end

                // whole frame refused: the single response 0x00 and its code
                REFUSE: begin
                    emit_shift   <= {COMMAND_REFUSED, status, 32'h0};
                    emit_left    <= 3'd2;
                    return_state <= FINISH;
                    state        <= EMIT;
                end

                NEXT:
                    if (frame_pointer == body_end) begin
                        state <= FINISH;
                    end else begin
                        fetch_left   <= 4'd1;
                        return_state <= DECODE;
                        state        <= FETCH;
                    end

                DECODE: begin
                    command      <= field[7:0];
                    access_write <= field[7:0] == COMMAND_WRITE || field[7:0] == COMMAND_WRITE_BLOCK;
                    case (field[7:0])
                        COMMAND_READ: begin
                            fetch_left   <= 4'd4;
                            return_state <= SINGLE_ACCESS;
                            state        <= FETCH;
                        end
                        COMMAND_WRITE: begin
                            fetch_left   <= 4'd8;
                            return_state <= SINGLE_ACCESS;
                            state        <= FETCH;
                        end
                        COMMAND_READ_BLOCK, COMMAND_WRITE_BLOCK: begin
                            fetch_left   <= 4'd6;
                            return_state <= BLOCK_SETUP;
                            state        <= FETCH;
                        end
                        COMMAND_POLL: begin
                            emit_shift   <= {COMMAND_POLL, attention, 3'b000, CODE_OK, 32'h0};
                            emit_left    <= 3'd2;
                            return_state <= NEXT;
                            state        <= EMIT;
                        end
                        // the receiver has already refused any other code
                        default:
                            state <= FINISH;
                    endcase
                end

                // READ and WRITE: operands fetched, access, then the answer
                SINGLE_ACCESS: begin
                    access_address <= command == COMMAND_WRITE ? field[63:32] : field[31:0];
                    access_data    <= field[31:0];
                    return_state   <= SINGLE_RESULT;
                    state          <= ACCESS;
                end

                SINGLE_RESULT: begin
                    emit_shift   <= {command, status, result_word};
                    emit_left    <= command == COMMAND_READ ? 3'd6 : 3'd2;
                    return_state <= NEXT;
                    state        <= EMIT;
                end

                // READ_BLOCK answers 0x03, the data, count done and status,
                // WRITE_BLOCK answers 0x04, status and count done at its end
                BLOCK_SETUP: begin
                    access_address <= field[47:16];
                    block_count    <= field[15:0];
                    block_done     <= '0;
                    block_code     <= CODE_OK;
                    command_end    <= command == COMMAND_WRITE_BLOCK ? frame_pointer + {field[8:0], 2'b00}
                                                                     : frame_pointer;
                    if (command == COMMAND_READ_BLOCK) begin
                        emit_shift   <= {COMMAND_READ_BLOCK, 40'h0};
                        emit_left    <= 3'd1;
                        return_state <= BLOCK_NEXT;
                        state        <= EMIT;
                    end else begin
                        state <= BLOCK_NEXT;
                    end
                end

                BLOCK_NEXT:
                    if (block_done == block_count) begin
                        state <= BLOCK_FINISH;
                    end else if (command == COMMAND_READ_BLOCK) begin
                        return_state <= BLOCK_RESULT;
                        state        <= ACCESS;
                    end else begin
                        fetch_left   <= 4'd4;
                        return_state <= BLOCK_WRITE_ACCESS;
                        state        <= FETCH;
                    end

                BLOCK_WRITE_ACCESS: begin
                    access_data  <= field[31:0];
                    return_state <= BLOCK_RESULT;
                    state        <= ACCESS;
                end

                BLOCK_RESULT:
                    if (result_code != CODE_OK) begin
                        block_code <= result_code;
                        if (command == COMMAND_READ_BLOCK) begin
                            emit_shift <= '0;
                            fill_left  <= {block_left[8:0], 2'b00};
                            state      <= BLOCK_FILL;
                        end else begin
                            state <= BLOCK_FINISH;
                        end
                    end else begin
                        block_done     <= block_done + 1'b1;
                        access_address <= access_address + 32'd4;
                        if (command == COMMAND_READ_BLOCK) begin
                            emit_shift   <= {result_data, 16'h0};
                            emit_left    <= 3'd4;
                            return_state <= BLOCK_NEXT;
                            state        <= EMIT;
                        end else begin
                            state <= BLOCK_NEXT;
                        end
                    end

                // Trace words: one byte written a cycle while the next word
                // is taken, so the buffer fills at the USB byte rate.
                BLOCK_STREAM: begin
                    if (emit_left != 0) begin
                        emit_shift   <= {emit_shift[39:0], 8'h00};
                        emit_address <= emit_address + 1'b1;
                        emit_left    <= emit_left - 1'b1;
                    end
                    if (trace_want && trace_valid) begin
                        if (trace_code == CODE_OK) begin
                            emit_shift <= {trace_data, 16'h0};
                            emit_left  <= 3'd4;
                            block_done <= block_done + 1'b1;
                        end else begin
                            block_code <= trace_code;
                            emit_shift <= '0;
                            fill_left  <= {block_left[8:0], 2'b00};
                            state      <= BLOCK_FILL;
                        end
                    end else if (block_done == block_count && emit_left <= 3'd1) begin
                        state <= BLOCK_FINISH;
                    end
                end

                // words from the first aborted one on are sent as zero
                BLOCK_FILL: begin
                    emit_address <= emit_address + 1'b1;
                    fill_left    <= fill_left - 1'b1;
                    if (fill_left == 11'd1)
                        state <= BLOCK_FINISH;
                end

                BLOCK_FINISH: begin
                    if (command == COMMAND_READ_BLOCK) begin
                        emit_shift <= {block_done, attention, 3'b000, block_code, 24'h0};
                        emit_left  <= 3'd3;
                    end else begin
                        emit_shift <= {command, attention, 3'b000, block_code, block_done, 16'h0};
                        emit_left  <= 3'd4;
                    end
                    frame_pointer <= command_end;
                    return_state  <= NEXT;
                    state         <= EMIT;
                end

                // ------------------------------------------------------------
                // Shared steps
                // ------------------------------------------------------------

                // one byte a cycle, the last arriving as the step returns
                FETCH: begin
                    if (fetch_left != 0) begin
                        frame_pointer <= frame_pointer + 1'b1;
                        fetch_left    <= fetch_left - 1'b1;
                    end
                    if (fetch_left == 0 && fetch_valid)
                        state <= return_state;
                end

                ACCESS:
                    if (is_local) begin
                        result_code <= local_code;
                        result_data <= local_read_data;
                        state       <= return_state;
                    end else if (is_trace_read) begin
                        if (command == COMMAND_READ_BLOCK) begin
                            emit_left <= '0;
                            state     <= BLOCK_STREAM;
                        end else begin
                            state <= ACCESS_WAIT;
                        end
                    end else if (is_upper) begin
                        result_code <= is_trace && access_write ? CODE_TARGET_ERROR : CODE_NO_ADDRESS;
                        result_data <= '0;
                        state       <= return_state;
                    end else begin
                        state <= ACCESS_WAIT;
                    end

                ACCESS_WAIT:
                    if (trace_valid) begin
                        result_code <= trace_code;
                        result_data <= trace_data;
                        state       <= return_state;
                    end else if (bus_done) begin
                        result_code <= bus_code;
                        result_data <= bus_read_data;
                        state       <= return_state;
                    end

                EMIT: begin
                    emit_shift   <= {emit_shift[39:0], 8'h00};
                    emit_address <= emit_address + 1'b1;
                    emit_left    <= emit_left - 1'b1;
                    if (emit_left == 1)
                        state <= return_state;
                end

                FINISH: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
