// ============================================================================
// hvc_bridge_transmitter.sv
// Response and attention frame framing with CRC
// ============================================================================

module hvc_bridge_transmitter (
    input  logic        clock,
    input  logic        reset,

    input  logic        start,
    input  logic [7:0]  frame_type,
    input  logic [7:0]  frame_sequence,
    input  logic        inline_body,
    input  logic [7:0]  inline_byte,
    output logic        busy,

    // response bytes written so far, and no more to come
    input  logic [10:0] body_written,
    input  logic        body_complete,

    // response buffer read port
    output logic        buffer_read,
    output logic [10:0] buffer_address,
    input  logic [7:0]  buffer_data,

    // bytes to the pins
    output logic        push,
    output logic [7:0]  push_data,
    input  logic        room
);

    localparam logic [7:0] FLAG        = 8'h7E;
    localparam logic [7:0] ESCAPE      = 8'h7D;
    localparam logic [7:0] ESCAPE_MASK = 8'h20;

    typedef enum logic [2:0] {IDLE, OPEN_FLAG, TYPE, SEQUENCE, BODY, CRC_HIGH, CRC_LOW, CLOSE_FLAG} state_t;

    state_t      state;
    logic [7:0]  type_byte;
    logic [7:0]  sequence_byte;
    logic        use_inline;
    logic [7:0]  inline_value;
    logic [10:0] read_pointer;
    logic        body_held;
    logic [15:0] crc;
    logic [15:0] crc_next;
    logic        escape_pending;
    logic [7:0]  escape_byte;

    logic        step;
    logic        stall;
    logic        is_content;
    logic        consume;
    logic        consume_body;
    logic [7:0]  content;
    logic        special;
    logic [10:0] body_limit;
    logic        body_final;
    logic        body_fetch;
    logic        body_drained;

    assign busy = state != IDLE;

    // The body waits for bytes that the executor has not written yet.
    assign stall = state == BODY && !escape_pending && !body_held;
    assign step  = busy && room && !stall;

    logic [7:0] crc_high;
    logic [7:0] crc_low;

    assign crc_high = crc[15:8];
    assign crc_low  = crc[7:0];

    always_comb
        case (state)
            TYPE:     content = type_byte;
            SEQUENCE: content = sequence_byte;
            BODY:     content = use_inline ? inline_value : buffer_data;
            CRC_HIGH: content = crc_high;
            CRC_LOW:  content = crc_low;
            default:  content = FLAG;
        endcase

    assign is_content   = state == TYPE || state == SEQUENCE || state == BODY
                          || state == CRC_HIGH || state == CRC_LOW;
    assign consume      = step && is_content && !escape_pending;
    assign consume_body = consume && state == BODY;
    assign special      = content == FLAG || content == ESCAPE;

    assign push = step;
    always_comb
        if (escape_pending)                  push_data = escape_byte;
        else if (is_content && special)      push_data = ESCAPE;
        else                                 push_data = content;

    hvc_bridge_crc crc_update (
        .crc_in  (crc),
        .data    (content),
        .crc_out (crc_next)
    );

    // ------------------------------------------------------------------------
    // Body prefetch
    // ------------------------------------------------------------------------

    // A byte is read once the executor has written it, and the buffer output
    // holds it until it is sent.  The inline byte of an attention frame
    // counts as already read.
    assign body_limit   = use_inline ? 11'd1 : body_written;
    assign body_final   = use_inline || body_complete;
    assign body_fetch   = (state == OPEN_FLAG || state == TYPE || state == SEQUENCE || state == BODY)
                          && read_pointer != body_limit && (!body_held || consume_body);
    assign body_drained = body_final && read_pointer == body_limit;

    assign buffer_read    = body_fetch && !use_inline;
    assign buffer_address = read_pointer;

    always_ff @(posedge clock)
        if (reset) begin
            read_pointer <= '0;
            body_held    <= 1'b0;
        end else if (state == IDLE) begin
            read_pointer <= start && inline_body ? 11'd1 : 11'd0;
            body_held    <= start && inline_body;
        end else begin
            if (body_fetch)
                read_pointer <= read_pointer + 1'b1;
            if (body_fetch)
                body_held <= 1'b1;
            else if (consume_body)
                body_held <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) begin
            state          <= IDLE;
            type_byte      <= '0;
            sequence_byte  <= '0;
            use_inline     <= 1'b0;
            inline_value   <= '0;
            crc            <= 16'hFFFF;
            escape_pending <= 1'b0;
            escape_byte    <= '0;
        end else begin
            if (state == IDLE) begin
                if (start) begin
                    type_byte     <= frame_type;
                    sequence_byte <= frame_sequence;
                    use_inline    <= inline_body;
                    inline_value  <= inline_byte;
                    crc           <= 16'hFFFF;
                    state         <= OPEN_FLAG;
                end
            end else if (stall) begin
                if (body_drained)
                    state <= CRC_HIGH;
            end else if (step) begin
                if (escape_pending) begin
                    escape_pending <= 1'b0;
                end else begin
                    if (is_content && special) begin
                        escape_pending <= 1'b1;
                        escape_byte    <= content ^ ESCAPE_MASK;
                    end

                    case (state)
                        OPEN_FLAG:
                            state <= TYPE;
                        TYPE: begin
                            crc   <= crc_next;
                            state <= SEQUENCE;
                        end
                        SEQUENCE: begin
                            crc   <= crc_next;
                            state <= BODY;
                        end
                        BODY: begin
                            crc <= crc_next;
                            if (body_drained)
                                state <= CRC_HIGH;
                        end
                        CRC_HIGH:
                            state <= CRC_LOW;
                        CRC_LOW:
                            state <= CLOSE_FLAG;
                        default:
                            state <= IDLE;
                    endcase
                end
            end
        end

endmodule
