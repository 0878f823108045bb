// ============================================================================
// hvc_coproc_describe.sv
// Range check, span and slot words of one head request
// ============================================================================

module hvc_coproc_describe
    import hvc_coproc_pkg::*;
(
    input  logic [2:0]       code,
    input  logic [10:0]      offset,
    input  logic [4:0]       size,
    input  logic [7:0]       start,
    input  logic [8:0]       length,
    input  request_sums_t    sums,

    output logic             refused,
    output logic             responds,
    output logic             front,
    output logic             two_slots,
    output logic [1:0][3:0]  first_word,
    output logic [1:0][3:0]  word_count,
    output logic [1:0][7:0]  lanes,
    output logic [7:0]       start_after,
    output logic [8:0]       length_after
);

    // ------------------------------------------------------------------------
    // Request kind
    // ------------------------------------------------------------------------

    logic field;
    logic insert;
    logic edit;

    assign field    = code == CODE_EXTRACT || code == CODE_MODIFY;
    assign insert   = code == CODE_INSERT;
    assign edit     = code == CODE_INSERT || code == CODE_DELETE;
    assign responds = code == CODE_EXTRACT || code == CODE_LENGTH || code == CODE_RELEASE;

    // ------------------------------------------------------------------------
    // Range check
    // ------------------------------------------------------------------------

    logic [7:0] place;
    logic [2:0] bytes_less;
    logic [8:0] back_end;
    logic       field_refused;
    logic       edit_refused;
    logic       edit_front;

    assign place      = offset[7:0];
    assign bytes_less = size[2:0];

    // L + n - 1 for an insert and L - 1 for a delete.  Bit 8 of the insert
    // sum is the 9-bit overflow of L + n - 1 past 255.
    assign back_end = length + (insert ? 9'(bytes_less) : 9'h1FF);

    // o + w > 8L holds when the field's last byte is at or beyond L.  Offset
    // bits 10:8 are the upper bits of a byte offset, so an edit with any of
    // them set is refused.
    assign field_refused = sums.field_last >= length;
    assign edit_refused  = offset[10:8] != '0 ||
                           (insert ? 9'(place) > length || back_end[8] : sums.place_last >= length);
    assign edit_front    = sums.front_limit <= 10'(length);

    assign refused = field ? field_refused : edit && edit_refused;
    assign front   = edit && edit_front;

    // ------------------------------------------------------------------------
    // Span
    // ------------------------------------------------------------------------

    // Both ends are the start plus one selected distance.  A front insert
    // begins n bytes below the start, and a front delete at the start.
    logic [7:0] first_distance;
    logic [7:0] last_distance;
    logic [7:0] span_first_byte;
    logic [7:0] span_last_byte;

    always_comb begin
        if (field) begin
            first_distance = offset[10:3];
            last_distance  = sums.field_last[7:0];
        end else if (edit_front) begin
            first_distance = insert ? {5'h1F, ~bytes_less} : 8'd0;
            last_distance  = sums.front_reach;
        end else begin
            first_distance = place;
            last_distance  = back_end[7:0];
        end
    end

    assign span_first_byte = start + first_distance;
    assign span_last_byte  = start + last_distance;

    // ------------------------------------------------------------------------
    // Words of each slot
    // ------------------------------------------------------------------------

    logic [3:0] span_first;
    logic [3:0] span_last;
    logic [3:0] span_reach;
    logic       moves_up;
    logic       has_words;
    logic       wraps;

    assign span_first = span_first_byte[7:4];
    assign span_last  = span_last_byte[7:4];
    assign has_words  = (field || edit) && !refused;
    assign moves_up   = insert != edit_front;

    // A span covers ten words at most, so the word distance from its first
    // to its last word is below 10 and bit 3 marks nine or ten words.
    assign span_reach = span_last - span_first;
    assign two_slots  = has_words && span_reach[3];
    assign wraps      = span_last[2:0] < span_first[2:0];

    // The first slot takes the eight words at the moving end, the second
    // slot one or two words on banks span_first and span_first + 1.
    always_comb begin
        first_word[0] = two_slots && !moves_up ? span_last + 4'd9 : span_first;
        first_word[1] = {span_first[3] ^ moves_up, span_first[2:0]};
        word_count[0] = !has_words ? 4'd0 : two_slots ? 4'd8 : span_reach + 4'd1;
        word_count[1] = !two_slots ? 4'd0 : span_reach[0] ? 4'd2 : 4'd1;
    end

    // Banks from the first word's up and banks up to the last word's
    logic [7:0] from_first;
    logic [7:0] to_last;

    assign from_first = 8'hFF << span_first[2:0];
    assign to_last    = ~(8'hFE << span_last[2:0]);
    assign lanes[0]   = !has_words ? 8'd0 : two_slots ? 8'hFF : wraps ? from_first | to_last : from_first & to_last;

    for (genvar b = 0; b < BANKS; b++) begin : lane
        assign lanes[1][b] = two_slots && (3'(b) == span_first[2:0] ||
                                           3'(b) == span_first[2:0] + 3'd1 && span_reach[0]);
    end

    logic unused_bytes;

    assign unused_bytes = ^{span_first_byte[3:0], span_last_byte[3:0], size[4:3]};

    // ------------------------------------------------------------------------
    // Window after the request
    // ------------------------------------------------------------------------

    logic       moves;
    logic [7:0] start_change;
    logic [8:0] length_change;

    assign moves         = edit && !refused;
    assign start_change  = !(moves && edit_front) ? 8'd0 : insert ? {5'h1F, ~bytes_less} : 8'(bytes_less) + 8'd1;
    assign length_change = !moves ? 9'd0 : insert ? 9'(bytes_less) + 9'd1 : {6'h3F, ~bytes_less};

    assign start_after  = start + start_change;
    assign length_after = length + length_change;

endmodule
