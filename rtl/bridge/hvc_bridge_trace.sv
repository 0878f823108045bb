// ============================================================================
// hvc_bridge_trace.sv
// Trace memory word stream through the SDRAM readout port
// ============================================================================

module hvc_bridge_trace (
    input  logic        clock,
    input  logic        reset,

    // block from the command executor
    output logic        idle,
    input  logic        start,
    input  logic [22:0] word,
    input  logic [15:0] count,
    input  logic        stream,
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
    input  logic        ready,
    input  logic        written
);

    localparam logic [3:0] CODE_OK         = 4'd0;
    localparam logic [3:0] CODE_NO_ADDRESS = 4'd3;
    localparam logic [3:0] CODE_TIMEOUT    = 4'd4;
    localparam logic [3:0] CODE_IN_RESET   = 4'd5;

    localparam logic [23:0] MEMORY_WORDS = 24'h80_0000;

    typedef enum logic [1:0] {IDLE, REQUEST, SETTLE, STREAM} state_t;

    state_t      state;
    logic [31:0] remaining;
    logic [15:0] left;
    logic        beyond;

    logic        expired;
    logic [23:0] words_to_end;
    logic        clipped;
    logic        take;
    logic        finished;

    // request left open for the next block
    logic        open_ended;
    logic        open;
    logic        clean;
    logic [22:0] next_word;
    logic [15:0] request_left;
    logic        continues;
    logic        spoiled;

    assign expired      = remaining == 0;
    assign words_to_end = MEMORY_WORDS - {1'b0, word};
    assign clipped      = {8'h00, count} > words_to_end;

    assign idle          = state == IDLE;
    assign request_valid = state == REQUEST;
    assign word_take     = state == STREAM && left != 0 && word_valid && want;
    assign take          = result_valid && want;
    assign result_data   = word_data;
    assign finished      = take && (result_code != CODE_OK || (left == 16'd1 && !beyond));

    assign continues = open && clean && !written && ready && word == next_word && count != 16'd0
                       && count <= request_left;
    assign spoiled   = written || !ready;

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

    // A block read asks for the rest of trace memory, up to 65,535 words,
    // while no trace write has been seen since the previous request. The
    // controller then fills the readout FIFO beyond the block, and the next
    // block continues the same request if it starts at the next word and no
    // trace write has been issued since. Any other block sends a request of
    // its own, and the readout port drops the words of the old one. The
    // timeout restarts with every word and runs only while the executor waits
    // for one.
    //
    // A write issued before the closing flag of a frame is read shows on
    // written at most three edges later (a missed setup and two synchronizer
    // flops). The frame is accepted two edges after that flag, so a continued
    // block checks written for one more cycle before it takes a word.
    always_ff @(posedge clock)
        if (reset) begin
            state         <= IDLE;
            remaining     <= '0;
            left          <= '0;
            beyond        <= 1'b0;
            request_word  <= '0;
            request_count <= '0;
            open_ended    <= 1'b0;
            open          <= 1'b0;
            clean         <= 1'b1;
            next_word     <= '0;
            request_left  <= '0;
        end else begin
            if (word_take || state == SETTLE)
                remaining <= timeout;
            else if (state != IDLE && want && !expired)
                remaining <= remaining - 1'b1;

            if (written)
                clean <= 1'b0;
            if (!ready)
                open <= 1'b0;

            if (word_take) begin
                next_word    <= next_word + 1'b1;
                request_left <= request_left - 1'b1;
            end

            case (state)
                IDLE:
                    if (start) begin
                        remaining    <= timeout;
                        request_word <= word;
                        left         <= clipped ? words_to_end[15:0] : count;
                        beyond       <= clipped;
                        open         <= 1'b0;
                        if (continues) begin
                            request_count <= count;
                            state         <= SETTLE;
                        end else begin
                            if (stream && clean && !written) begin
                                request_count <= |words_to_end[23:16] ? 16'hFFFF : words_to_end[15:0];
                                open_ended    <= 1'b1;
                            end else begin
                                request_count <= clipped ? words_to_end[15:0] : count;
                                open_ended    <= 1'b0;
                            end
                            state <= REQUEST;
                        end
                    end

                // a write seen here sends a request of the block's own size
                SETTLE:
                    if (spoiled) begin
                        open_ended <= 1'b0;
                        state      <= REQUEST;
                    end else begin
                        state <= STREAM;
                    end

                REQUEST:
                    if (take) begin
                        state <= IDLE;
                    end else if (ready && request_ready) begin
                        clean        <= 1'b1;
                        next_word    <= request_word;
                        request_left <= request_count;
                        state        <= STREAM;
                    end

                STREAM: begin
                    if (word_take)
                        left <= left - 1'b1;
                    if (finished) begin
                        open  <= result_code == CODE_OK && open_ended && request_left != 16'd1 && ready;
                        state <= IDLE;
                    end
                end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
