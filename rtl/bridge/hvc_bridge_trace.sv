// ============================================================================
// hvc_bridge_trace.sv
// Trace memory reads through the SDRAM readout port
// ============================================================================

module hvc_bridge_trace (
    input  logic        clock,
    input  logic        reset,

    // word access from the command executor, operands held until done
    input  logic        start,
    input  logic        first,
    input  logic [22:0] word,
    input  logic [15:0] count,
    input  logic [31:0] timeout,
    output logic        done,
    output logic [3:0]  code,
    output logic [31:0] read_data,

    // SDRAM readout port
    output logic        request_valid,
    input  logic        request_ready,
    output logic [22:0] request_word,
    output logic [15:0] request_count,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    output logic        word_take,
    input  logic        ready
);

    localparam logic [3:0] CODE_OK       = 4'd0;
    localparam logic [3:0] CODE_TIMEOUT  = 4'd4;
    localparam logic [3:0] CODE_IN_RESET = 4'd5;

    typedef enum logic [1:0] {IDLE, REQUEST, WAIT} state_t;

    state_t      state;
    logic [31:0] remaining;
    logic        expired;

    assign expired       = remaining == 0;
    assign request_valid = state == REQUEST;
    assign word_take     = state == WAIT && word_valid;

    // ------------------------------------------------------------------------
    // Request and word sequencer
    // ------------------------------------------------------------------------

    // The first word of a command sends one request for the whole block, and
    // every later word is taken from the words already streaming in.  Each
    // word has its own timeout.
    always_ff @(posedge clock)
        if (reset) begin
            state         <= IDLE;
            remaining     <= '0;
            request_word  <= '0;
            request_count <= '0;
            done          <= 1'b0;
            code          <= CODE_OK;
            read_data     <= '0;
        end else begin
            done <= 1'b0;
            if (state != IDLE && !expired)
                remaining <= remaining - 1'b1;

            case (state)
                IDLE:
                    if (start) begin
                        remaining     <= timeout;
                        request_word  <= word;
                        request_count <= count;
                        if (first) state <= REQUEST;
                        else       state <= WAIT;
                    end

                REQUEST:
                    if (!ready) begin
                        done  <= 1'b1;
                        code  <= CODE_IN_RESET;
                        state <= IDLE;
                    end else if (request_ready) begin
                        state <= WAIT;
                    end else if (expired) begin
                        done  <= 1'b1;
                        code  <= CODE_TIMEOUT;
                        state <= IDLE;
                    end

                WAIT:
                    if (word_valid) begin
                        done      <= 1'b1;
                        code      <= CODE_OK;
                        read_data <= word_data;
                        state     <= IDLE;
                    end else if (!ready) begin
                        done  <= 1'b1;
                        code  <= CODE_IN_RESET;
                        state <= IDLE;
                    end else if (expired) begin
                        done  <= 1'b1;
                        code  <= CODE_TIMEOUT;
                        state <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
