// ============================================================================
// hvc_bridge_trace.sv
// Trace memory word stream through the SDRAM readout port
// ============================================================================

module hvc_bridge_trace (
    input  logic        clock,
    input  logic        reset,

    // block from the command executor
    input  logic        start,
    input  logic [22:0] word,
    input  logic [15:0] count,
    input  logic [31:0] timeout,

    // one result per word, taken while the executor wants one
    input  logic        want,
    output logic        result_valid,
    output logic [3:0]  result_code,
    output logic [31:0] result_data,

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

    localparam logic [3:0] CODE_OK         = 4'd0;
    localparam logic [3:0] CODE_NO_ADDRESS = 4'd3;
    localparam logic [3:0] CODE_TIMEOUT    = 4'd4;
    localparam logic [3:0] CODE_IN_RESET   = 4'd5;

    localparam logic [23:0] MEMORY_WORDS = 24'h80_0000;

    typedef enum logic [1:0] {IDLE, REQUEST, STREAM} state_t;

    state_t      state;
    logic [31:0] remaining;
    logic [15:0] left;
    logic        beyond;

    logic        expired;
    logic [23:0] words_to_end;
    logic        clipped;
    logic        take;

    assign expired      = remaining == 0;
    assign words_to_end = MEMORY_WORDS - {1'b0, word};
    assign clipped      = {8'h00, count} > words_to_end;

    assign request_valid = state == REQUEST;
    assign word_take     = state == STREAM && left != 0 && word_valid && want;
    assign take          = result_valid && want;
    assign result_data   = word_data;

    // ------------------------------------------------------------------------
    // Result of the word due
    // ------------------------------------------------------------------------

    // A word that is there wins over an abort raised in the same cycle.
    always_comb begin
        result_valid = 1'b0;
        result_code  = CODE_OK;
        case (state)
            REQUEST:
                if (!ready) begin
                    result_valid = 1'b1;
                    result_code  = CODE_IN_RESET;
                end else if (!request_ready && expired) begin
                    result_valid = 1'b1;
                    result_code  = CODE_TIMEOUT;
                end
            STREAM:
                if (left == 0) begin
                    result_valid = 1'b1;
                    result_code  = CODE_NO_ADDRESS;
                end else if (word_valid) begin
                    result_valid = 1'b1;
                end else if (!ready) begin
                    result_valid = 1'b1;
                    result_code  = CODE_IN_RESET;
                end else if (expired) begin
                    result_valid = 1'b1;
                    result_code  = CODE_TIMEOUT;
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Request and word sequencer
    // ------------------------------------------------------------------------

    // One request covers the whole block up to the end of trace memory. The
    // timeout restarts with every word and runs only while the executor waits
    // for one.
    always_ff @(posedge clock)
        if (reset) begin
            state         <= IDLE;
            remaining     <= '0;
            left          <= '0;
            beyond        <= 1'b0;
            request_word  <= '0;
            request_count <= '0;
        end else begin
            if (word_take)
                remaining <= timeout;
            else if (state != IDLE && want && !expired)
                remaining <= remaining - 1'b1;

            case (state)
                IDLE:
                    if (start) begin
                        remaining     <= timeout;
                        request_word  <= word;
                        request_count <= clipped ? words_to_end[15:0] : count;
                        left          <= clipped ? words_to_end[15:0] : count;
                        beyond        <= clipped;
                        state         <= REQUEST;
                    end

                REQUEST:
                    if (take)
                        state <= IDLE;
                    else if (ready && request_ready)
                        state <= STREAM;

                STREAM: begin
                    if (word_take)
                        left <= left - 1'b1;
                    if (take && (result_code != CODE_OK || (left == 16'd1 && !beyond)))
                        state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
