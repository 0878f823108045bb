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
    // Bit field
    // ------------------------------------------------------------------------

    logic       field_refused;
    logic [7:0] field_first_byte;
    logic [7:0] field_last_byte;

    // o + w > 8L holds when the field's last byte is at or beyond L.
    assign field_refused    = sums.field_last >= length;
    assign field_first_byte = start + offset[10:3];
    assign field_last_byte  = start + sums.field_last[7:0];

    // ------------------------------------------------------------------------
    // Insert and delete
    // ------------------------------------------------------------------------

    logic [7:0] place;
    logic [2:0] bytes_less;
    logic [8:0] bytes;
    logic       edit_refused;
    logic       edit_front;
    logic [7:0] front_first;
    logic [7:0] back_first;
    logic [7:0] front_last;
    logic [7:0] back_last;
    logic [7:0] edit_first_byte;
    logic [7:0] edit_last_byte;

    assign place      = offset[7:0];
    assign bytes_less = size[2:0];
    assign bytes      = 9'(bytes_less) + 9'd1;

    // Offset bits 10:8 are the upper bits of a byte offset, so an edit with
    // any of them set is refused.
    assign edit_refused = offset[10:8] != '0 ||
                          (insert ? 9'(place) > length || length + 9'(bytes_less) > 9'd255
                                  : sums.place_last >= length);
    assign edit_front   = sums.front_limit <= 10'(length);

    // The back span ends at start + L + n - 1 for an insert and at
    // start + L - 1 for a delete.
    assign front_first = insert ? start - bytes[7:0] : start;
    assign back_first  = start + place;
    assign front_last  = start + sums.front_reach;
    assign back_last   = start + length[7:0] + (insert ? 8'(bytes_less) : 8'hFF);

    assign edit_first_byte = edit_front ? front_first : back_first;
    assign edit_last_byte  = edit_front ? front_last : back_last;

    // ------------------------------------------------------------------------
    // Words of each slot
    // ------------------------------------------------------------------------

    logic [7:0] span_first_byte;
    logic [7:0] span_last_byte;
    logic [3:0] span_first;
    logic [3:0] span_last;
    logic [3:0] span_reach;
    logic       moves_up;
    logic       has_words;

    assign refused   = field ? field_refused : edit && edit_refused;
    assign has_words = (field || edit) && !refused;
    assign front     = edit && edit_front;
    assign moves_up  = insert != edit_front;

    assign span_first_byte = field ? field_first_byte : edit_first_byte;
    assign span_last_byte  = field ? field_last_byte : edit_last_byte;
    assign span_first      = span_first_byte[7:4];
    assign span_last       = span_last_byte[7:4];

    // A span covers ten words at most, so the word distance from its first
    // to its last word is below 10 and bit 3 marks nine or ten words.
    assign span_reach = span_last - span_first;
    assign two_slots  = has_words && span_reach[3];

    // The first slot takes the eight words at the moving end, the second
    // slot one or two words on banks span_first and span_first + 1.
    always_comb begin
        first_word[0] = two_slots && !moves_up ? span_last + 4'd9 : span_first;
        first_word[1] = {span_first[3] ^ moves_up, span_first[2:0]};
        word_count[0] = !has_words ? 4'd0 : two_slots ? 4'd8 : span_reach + 4'd1;
        word_count[1] = !two_slots ? 4'd0 : span_reach[0] ? 4'd2 : 4'd1;
    end

    for (genvar b = 0; b < BANKS; b++) begin : lane
        logic [2:0] distance;

        assign distance    = 3'(b) - span_first[2:0];
        assign lanes[0][b] = has_words && (two_slots || distance <= span_reach[2:0]);
        assign lanes[1][b] = two_slots && (distance == 3'd0 || distance == 3'd1 && span_reach[0]);
    end

    logic unused_bytes;

    assign unused_bytes = ^{span_first_byte[3:0], span_last_byte[3:0], bytes[8], size[4:3]};

    // ------------------------------------------------------------------------
    // Window after the request
    // ------------------------------------------------------------------------

    always_comb begin
        start_after  = start;
        length_after = length;
        if (edit && !refused) begin
            length_after = insert ? length + bytes : length - bytes;
            if (edit_front)
                start_after = insert ? front_first : start + bytes[7:0];
        end
    end

endmodule
