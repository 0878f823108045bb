// ============================================================================
// hvc_coproc_span.sv
// Range check and word span of one request
// ============================================================================

module hvc_coproc_span
    import hvc_coproc_pkg::*;
(
    input  logic [2:0]  code,
    input  logic [2:0]  less_one,
    input  logic        high,
    input  logic [7:0]  place,
    input  logic [8:0]  last_offset,
    input  logic [8:0]  limit,
    input  logic [9:0]  double_place,
    input  logic [7:0]  start,
    input  logic [8:0]  length,
    input  logic [8:0]  end_byte,

    output logic        refused,
    output logic        reads,
    output logic        writes,
    output logic        up,
    output logic [7:0]  field_byte,
    output logic [7:0]  span_byte,
    output logic [7:0]  last_byte,
    output logic [4:0]  first_word,
    output logic [4:0]  last_word,
    output logic        wraps,
    output logic [31:0] from_first,
    output logic [31:0] to_last,
    output logic [1:0]  slots,
    output logic [31:0] word_mask,
    output logic [7:0]  new_start,
    output logic [8:0]  new_length,
    output logic [8:0]  new_end
);

    logic       field;
    logic       insert;
    logic       delete;
    logic       move;
    logic [3:0] count;

    assign field  = code == CODE_EXTRACT || code == CODE_MODIFY;
    assign insert = code == CODE_INSERT;
    assign delete = code == CODE_DELETE;
    assign move   = insert || delete;
    assign count  = {1'b0, less_one} + 4'd1;

    // ------------------------------------------------------------------------
    // Range checks and the moved side
    // ------------------------------------------------------------------------

    logic beyond;
    logic overflow;
    logic front;

    assign beyond   = limit > length;
    assign overflow = length[8] || (&length[7:3] && {1'b0, length[2:0]} + {1'b0, less_one} >= 4'd8);
    assign front    = double_place <= {1'b0, length};
    assign refused  = field ? beyond : move && (high || beyond || (insert && overflow));
    assign reads    = (field || move) && !refused;
    assign writes   = reads && code != CODE_EXTRACT;
    assign up       = insert ? !front : front;

    // ------------------------------------------------------------------------
    // Window bytes of the span
    // ------------------------------------------------------------------------

    // front insert  [start - n, start + p)      back insert  [start + p, end + n)
    // front delete  [start, start + p + n)      back delete  [start + p, end)
    // Every candidate is one nine-bit addition to the start (the end register
    // is start plus length, unwrapped).  Bit 8 of a sum is set for positions
    // below 0 or above 255, so the span crosses the top of the window exactly
    // when its two ends differ in that bit.
    logic [8:0] moved_start;
    logic [8:0] field_sum;
    logic [8:0] front_last;
    logic [8:0] back_last;
    logic [8:0] front_first;
    logic [8:0] first_sum;
    logic [8:0] last_sum;

    assign moved_start = {1'b0, start} + (insert ? {6'b111111, ~less_one} : {5'b0, count});
    assign field_sum   = {1'b0, start} + {1'b0, place};
    assign front_last  = {1'b0, start} + last_offset;
    assign back_last   = end_byte + (insert ? {6'b0, less_one} : 9'h1FF);
    assign front_first = insert ? moved_start : {1'b0, start};

    assign first_sum  = move && front ? front_first : field_sum;
    assign last_sum   = move && !front ? back_last : front_last;
    assign field_byte = field_sum[7:0];
    assign span_byte  = first_sum[7:0];
    assign last_byte  = last_sum[7:0];

    // ------------------------------------------------------------------------
    // Words of the span
    // ------------------------------------------------------------------------

    // An edit takes one slot for every eight words of its span or part
    // thereof, and every other request one slot.
    logic [4:0] word_span;

    assign first_word = first_sum[7:3];
    assign last_word  = last_sum[7:3];
    assign wraps      = first_sum[8] ^ last_sum[8];
    assign word_span  = last_word - first_word;
    assign slots      = !move || refused ? 2'd1 : word_span < 5'd8 ? 2'd1 : word_span < 5'd16 ? 2'd2 : 2'd3;

    always_comb
        for (int w = 0; w < 32; w++) begin
            from_first[w] = 5'(w) >= first_word;
            to_last[w]    = 5'(w) <= last_word;
        end

    assign word_mask = reads ? (wraps ? from_first | to_last : from_first & to_last) : 32'd0;

    // ------------------------------------------------------------------------
    // Start, length and end after an edit
    // ------------------------------------------------------------------------

    assign new_start  = front ? moved_start[7:0] : start;
    assign new_length = length + (insert ? {5'b0, count} : {6'b111111, ~less_one});
    assign new_end    = {1'b0, new_start} + new_length;

endmodule
