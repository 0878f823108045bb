// ============================================================================
// hvc_coproc_slot.sv
// Slot record decode into per-lane bank controls
// ============================================================================

module hvc_coproc_slot
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Slot record, AD stage
    input  logic                  slot_valid,
    input  logic [2:0]            slot_code,
    input  logic [1:0]            slot_engine,
    input  logic [2:0]            slot_thread,
    input  logic                  slot_buffer,
    input  logic                  slot_second,
    input  logic                  slot_refused,
    input  logic [7:0]            slot_start,
    input  logic [8:0]            slot_length,
    input  logic [10:0]           slot_offset,
    input  logic [4:0]            slot_size,
    input  logic [31:0]           slot_value,
    input  logic                  slot_front,
    input  logic [3:0]            slot_first_word,
    input  logic [7:0]            slot_read_lanes,
    input  logic [7:0]            slot_write_lanes,

    // Rewriter reads of each lane, RD stage
    input  logic [7:0]            served_lanes,
    input  logic [7:0]            served_halves,

    // Bank accesses of the slot, AD stage
    output logic [7:0]            lane_read,
    output logic [7:0]            lane_write,
    output logic [7:0][6:0]       lane_row,

    // Request of the slot, RD stage
    output logic                  request_valid,
    output logic                  request_second,
    output logic [2:0]            request_code,
    output logic                  request_refused,
    output logic [1:0]            request_engine,
    output logic [2:0]            request_thread,
    output logic [4:0]            request_size,
    output logic [31:0]           request_value,

    // Byte selects of each lane, EC stage
    output logic [7:0][1:0]       lane_check,
    output logic [7:0][15:0]      lane_moved,
    output logic [7:0][15:0]      lane_picked,
    output logic                  move_up,
    output logic [2:0]            move_shift,
    output logic                  patch_insert,
    output logic                  patch_modify,

    // Lanes that send field bytes, MV stage
    output logic [7:0]            field_lanes,

    // Check results of the lanes, EC stage
    input  logic [7:0][1:0]       lane_corrected,
    input  logic [7:0][1:0]       lane_uncorrectable,

    // Check counts of the slot, MV stage
    output logic                  ecc_valid,
    output logic [1:0]            ecc_engine,
    output logic [2:0]            ecc_thread,
    output logic                  ecc_buffer,
    output logic [4:0]            ecc_corrected_count,
    output logic [4:0]            ecc_uncorrectable_count
);

    // ------------------------------------------------------------------------
    // AD: bank read of each lane
    // ------------------------------------------------------------------------

    // Lane b holds the slot's word w with w mod 8 = b, which is in the
    // upper half of the window when w[3] is set.  That half changes at the
    // lanes below the first word's lane.
    logic       ad_active;
    logic [7:0] ad_below_first;
    logic [7:0] ad_window_high;

    assign ad_active      = slot_valid && !slot_refused;
    assign ad_below_first = ~(8'hFF << slot_first_word[2:0]);
    assign ad_window_high = {8{slot_first_word[3]}} ^ ad_below_first;

    for (genvar b = 0; b < 8; b++) begin : ad_lane
        assign lane_read[b]  = ad_active && slot_read_lanes[b];
        assign lane_write[b] = ad_active && slot_write_lanes[b];
        assign lane_row[b]   = {slot_engine, slot_thread, slot_buffer, ad_window_high[b]};
    end

    // ------------------------------------------------------------------------
    // AD: span and byte ranges of the request
    // ------------------------------------------------------------------------

    // Sums of three operands go through sum_of_three, to keep AD to one
    // adder behind the slot record.
    // The second slot of an edit keeps the request of the first, whose start
    // and length are those from before the edit.
    logic       ad_load;
    logic       ad_field;
    logic       ad_insert;
    logic       ad_delete;
    logic [7:0] ad_place;
    logic [7:0] ad_less;
    logic [3:0] ad_count;

    assign ad_load   = slot_valid && !slot_second;
    assign ad_field  = slot_code == CODE_EXTRACT || slot_code == CODE_MODIFY;
    assign ad_insert = slot_code == CODE_INSERT;
    assign ad_delete = slot_code == CODE_DELETE;
    assign ad_place  = slot_offset[7:0];
    assign ad_less   = 8'(slot_size[2:0]);
    assign ad_count  = 4'(slot_size[2:0]) + 4'd1;

    // Span start, and the moved and patched bytes as first and end offsets
    // from the span's first byte.  Patched bytes are the inserted bytes or
    // the field.  The count of an edit is size + 1, so -count is taken as
    // ~size in the span start of a front insert and in the moved bytes of a
    // back delete.
    logic [7:0] span_step;
    logic [7:0] span_start;
    logic [2:0] field_bytes;
    logic [8:0] back_size;
    logic [8:0] count_after_place;
    logic [9:0] moved_first;
    logic [9:0] moved_end;
    logic [9:0] patch_first;
    logic [9:0] patch_end;

    always_comb begin
        span_step = slot_offset[10:3];
        if (ad_insert && slot_front)
            span_step = ~ad_less;
        if ((ad_insert || ad_delete) && !slot_front)
            span_step = ad_place;
        if (ad_delete && slot_front)
            span_step = 8'd0;
    end

    assign span_start = slot_start + span_step;

    assign field_bytes       = 3'(({3'b001, slot_offset[2:0]} + {1'b0, slot_size}) >> 3);
    assign back_size         = 9'(sum_of_three(10'(slot_length), {2'b11, ~ad_place},
                                               ad_insert ? 10'(ad_count) : ~10'(ad_less), 1'b1));
    assign count_after_place = 9'(sum_of_three(10'(ad_place), 10'(ad_less), 10'd0, 1'b1));

    always_comb begin
        moved_first = '0;
        moved_end   = '0;
        patch_first = '0;
        patch_end   = '0;
        if (ad_field)
            patch_end = 10'(field_bytes);
        if (ad_insert && slot_front) begin
            moved_end   = 10'(ad_place);
            patch_first = 10'(ad_place);
            patch_end   = 10'(count_after_place);
        end
        if (ad_insert && !slot_front) begin
            moved_first = 10'(ad_count);
            moved_end   = 10'(back_size);
            patch_end   = 10'(ad_count);
        end
        if (ad_delete && slot_front) begin
            moved_first = 10'(ad_count);
            moved_end   = 10'(count_after_place);
        end
        if (ad_delete && !slot_front)
            moved_end = 10'(back_size);
    end

    // Header codewords before the request
    logic [5:0] header_codewords;

    assign header_codewords = slot_length == 9'd0 ? 6'd0 :
                              6'(sum_of_three(10'(slot_start[2:0]), 10'(slot_length), 10'd7, 1'b0) >> 3);

    // ------------------------------------------------------------------------
    // AD: span base of the slot
    // ------------------------------------------------------------------------

    // Span start less the slot's first byte, modulo 256.  The second slot
    // takes the span start registered for the first.
    logic [7:0] rd_span_start;
    logic [7:0] span_base_start;
    logic [7:0] span_base_step;
    logic [7:0] span_base;

    assign span_base_start = slot_second ? rd_span_start : slot_start;
    assign span_base_step  = slot_second ? 8'd0 : span_step;
    assign span_base       = 8'(sum_of_three(10'(span_base_start), 10'(span_base_step),
                                             {2'b00, ~slot_first_word, 4'hF}, 1'b1));

    // ------------------------------------------------------------------------
    // RD: slot and request registers
    // ------------------------------------------------------------------------

    logic        rd_valid;
    logic        rd_second;
    logic [1:0]  rd_engine;
    logic [2:0]  rd_thread;
    logic        rd_buffer;
    logic [2:0]  rd_first_lane;
    logic [7:0]  rd_window_high;
    logic [7:0]  rd_read_lanes;
    logic [7:0]  rd_span_base;
    logic [2:0]  rd_code;
    logic        rd_refused;
    logic [4:0]  rd_header_first;
    logic [5:0]  rd_header_codewords;
    logic [4:0]  rd_size;
    logic [31:0] rd_value;
    logic        rd_front;
    logic [9:0]  rd_moved_first;
    logic [9:0]  rd_moved_end;
    logic [9:0]  rd_patch_first;
    logic [9:0]  rd_patch_end;

    always_ff @(posedge clock)
        if (reset) rd_valid <= 1'b0;
        else       rd_valid <= slot_valid;

    always_ff @(posedge clock) begin
        rd_second      <= slot_second;
        rd_engine      <= slot_engine;
        rd_thread      <= slot_thread;
        rd_buffer      <= slot_buffer;
        rd_first_lane  <= slot_first_word[2:0];
        rd_window_high <= ad_window_high;
        rd_read_lanes  <= lane_read;
        rd_span_base   <= span_base;
    end

    always_ff @(posedge clock)
        if (ad_load) begin
            rd_code             <= slot_code;
            rd_refused          <= slot_refused;
            rd_header_first     <= slot_start[7:3];
            rd_header_codewords <= header_codewords;
            rd_size             <= slot_size;
            rd_value            <= slot_value;
            rd_front            <= slot_front;
            rd_span_start       <= span_start;
            rd_moved_first      <= moved_first;
            rd_moved_end        <= moved_end;
            rd_patch_first      <= patch_first;
            rd_patch_end        <= patch_end;
        end

    assign request_valid   = rd_valid;
    assign request_second  = rd_second;
    assign request_code    = rd_code;
    assign request_refused = rd_refused;
    assign request_engine  = rd_engine;
    assign request_thread  = rd_thread;
    assign request_size    = rd_size;
    assign request_value   = rd_value;

    // ------------------------------------------------------------------------
    // RD: byte ranges of the slot
    // ------------------------------------------------------------------------

    logic rd_active;
    logic rd_extract;
    logic rd_modify;
    logic rd_insert;
    logic rd_delete;

    assign rd_active  = rd_valid && !rd_refused;
    assign rd_extract = rd_active && rd_code == CODE_EXTRACT;
    assign rd_modify  = rd_active && rd_code == CODE_MODIFY;
    assign rd_insert  = rd_active && rd_code == CODE_INSERT;
    assign rd_delete  = rd_active && rd_code == CODE_DELETE;

    // Byte positions relative to the slot's first byte, as signed numbers.
    // The slot starts 0, 1, 2 or 8 words after the span's first word, so a
    // span base with a nonzero word lies below the slot.
    logic signed [9:0] slot_span_base;
    logic signed [9:0] moved_from;
    logic signed [9:0] moved_to;
    logic signed [9:0] patch_from;
    logic signed [9:0] patch_to;

    assign slot_span_base = $signed({{2{rd_span_base[7:4] != 4'd0}}, rd_span_base});
    assign moved_from     = slot_span_base + $signed(rd_moved_first);
    assign moved_to       = slot_span_base + $signed(rd_moved_end);
    assign patch_from     = slot_span_base + $signed(rd_patch_first);
    assign patch_to       = slot_span_base + $signed(rd_patch_end);

    // ------------------------------------------------------------------------
    // RD: byte selects of each lane
    // ------------------------------------------------------------------------

    // Lanes whose slot word lies after, at or before a given slot word.  Lane
    // b holds slot word b - first modulo 8, so the lanes past the given
    // word's lane come after it, together with the lanes below the first lane
    // unless the given word's lane has wrapped below the first lane itself.
    // Words below 0 and above 7 lie before and after every lane.
    function automatic logic [7:0] lanes_after(input logic [5:0] word, input logic [2:0] first,
                                               input logic [7:0] below_first);
        logic [3:0] lane;
        logic [7:0] past;
        lane = 4'(word[2:0]) + 4'(first);
        past = 8'hFE << lane[2:0];
        if (word[5])
            return 8'hFF;
        if (word[4:3] != 2'd0)
            return 8'h00;
        return lane[3] ? past & below_first : past | below_first;
    endfunction

    function automatic logic [7:0] lanes_before(input logic [5:0] word, input logic [2:0] first,
                                                input logic [7:0] below_first);
        logic [3:0] lane;
        logic [7:0] short;
        lane  = 4'(word[2:0]) + 4'(first);
        short = ~(8'hFF << lane[2:0]);
        if (word[5])
            return 8'h00;
        if (word[4:3] != 2'd0)
            return 8'hFF;
        return lane[3] ? short | ~below_first : short & ~below_first;
    endfunction

    function automatic logic [7:0] lanes_at(input logic [5:0] word, input logic [2:0] first);
        return word[5:3] == 3'd0 ? 8'd1 << 3'(word[2:0] + first) : 8'd0;
    endfunction

    // Ranges [from, to) by slot word
    logic [7:0] below_first;
    logic [7:0] moved_after;
    logic [7:0] moved_at_first;
    logic [7:0] moved_before;
    logic [7:0] moved_at_end;
    logic [7:0] patch_after;
    logic [7:0] patch_at_first;
    logic [7:0] patch_before;
    logic [7:0] patch_at_end;

    assign below_first    = ~(8'hFF << rd_first_lane);
    assign moved_after    = lanes_after(moved_from[9:4], rd_first_lane, below_first);
    assign moved_at_first = lanes_at(moved_from[9:4], rd_first_lane);
    assign moved_before   = lanes_before(moved_to[9:4], rd_first_lane, below_first);
    assign moved_at_end   = lanes_at(moved_to[9:4], rd_first_lane);
    assign patch_after    = lanes_after(patch_from[9:4], rd_first_lane, below_first);
    assign patch_at_first = lanes_at(patch_from[9:4], rd_first_lane);
    assign patch_before   = lanes_before(patch_to[9:4], rd_first_lane, below_first);
    assign patch_at_end   = lanes_at(patch_to[9:4], rd_first_lane);

    // Bytes at or above the first byte and below the end byte of any word
    function automatic logic [15:0] bytes_from(input logic [3:0] first);
        for (int i = 0; i < 16; i++)
            bytes_from[i] = 4'(i) >= first;
    endfunction

    function automatic logic [15:0] bytes_below(input logic [3:0] last);
        for (int i = 0; i < 16; i++)
            bytes_below[i] = 4'(i) < last;
    endfunction

    logic [15:0] moved_from_bytes;
    logic [15:0] moved_to_bytes;
    logic [15:0] patch_from_bytes;
    logic [15:0] patch_to_bytes;

    assign moved_from_bytes = bytes_from(moved_from[3:0]);
    assign moved_to_bytes   = bytes_below(moved_to[3:0]);
    assign patch_from_bytes = bytes_from(patch_from[3:0]);
    assign patch_to_bytes   = bytes_below(patch_to[3:0]);

    // Checked codewords of the window, from the first header codeword on.
    // The count reaches 32 only when every codeword is checked, and a count
    // that wraps takes the codewords past either threshold.
    function automatic logic [31:0] codewords_from(input logic [4:0] first);
        return 32'(at_or_above({1'b0, first}));
    endfunction

    logic [5:0]  header_end;
    logic [31:0] header_from;
    logic [31:0] header_below;
    logic [31:0] header_checked;

    assign header_end     = 6'(rd_header_first) + 6'(rd_header_codewords[4:0]);
    assign header_from    = codewords_from(rd_header_first);
    assign header_below   = ~codewords_from(header_end[4:0]);
    assign header_checked = rd_header_codewords[5] ? 32'hFFFF_FFFF :
                            header_end[5]          ? header_from | header_below : header_from & header_below;

    // Selects hold only the byte terms, and a word outside a range is cleared
    // in the select registers, so each byte takes one LUT.  A lane read by a
    // rewriter picks every byte of the half read.
    logic [7:0][1:0]  rd_check;
    logic [7:0]       rd_moved_inside;
    logic [7:0]       rd_patch_inside;
    logic [7:0][15:0] rd_moved;
    logic [7:0][15:0] rd_picked;

    for (genvar b = 0; b < 8; b++) begin : rd_lane
        logic picked_after;
        logic picked_before;

        for (genvar h = 0; h < 2; h++) begin : half
            assign rd_check[b][h] = rd_window_high[b] ? header_checked[16 + 2 * b + h] : header_checked[2 * b + h];
        end

        assign rd_moved_inside[b] = (moved_after[b] || moved_at_first[b]) && (moved_before[b] || moved_at_end[b]);
        assign rd_patch_inside[b] = (patch_after[b] || patch_at_first[b]) && (patch_before[b] || patch_at_end[b]);
        assign picked_after       = patch_after[b] || served_lanes[b];
        assign picked_before      = patch_before[b] || served_lanes[b];

        for (genvar i = 0; i < 16; i++) begin : byte_select
            assign rd_moved[b][i]  = (moved_after[b] || moved_from_bytes[i]) && (moved_before[b] || moved_to_bytes[i]);
            assign rd_picked[b][i] = (picked_after || patch_from_bytes[i]) && (picked_before || patch_to_bytes[i]);
        end
    end

    // ------------------------------------------------------------------------
    // EC: lane controls
    // ------------------------------------------------------------------------

    logic       ec_valid;
    logic [1:0] ec_engine;
    logic [2:0] ec_thread;
    logic       ec_buffer;
    logic       ec_up;
    logic [2:0] ec_shift;
    logic       ec_insert;
    logic       ec_modify;

    always_ff @(posedge clock)
        if (reset) ec_valid <= 1'b0;
        else       ec_valid <= rd_valid;

    // A move up takes byte i - n, which is source byte i + 8 - n from the
    // byte eight below the lane's word, and a move down takes byte i + n,
    // which is source byte i + n - 1 from the byte above the word's first.
    always_ff @(posedge clock) begin
        ec_engine <= rd_engine;
        ec_thread <= rd_thread;
        ec_buffer <= rd_buffer;
        ec_up     <= rd_insert != rd_front;
        ec_shift  <= rd_insert != rd_front ? ~rd_size[2:0] : rd_size[2:0];
        ec_insert <= rd_insert;
        ec_modify <= rd_modify;
    end

    // Selects of lanes that the slot does not read stay clear, except that
    // a lane read by a rewriter picks the codeword of the half read.  A
    // rewriter never reads a bank that the slot reads, and the slot writes
    // only banks that it reads, so that lane's merge goes unused.
    logic [7:0] ec_field_lanes;

    for (genvar b = 0; b < 8; b++) begin : ec_lane
        logic       moving;
        logic       patching;
        logic [1:0] picking;

        assign moving   = rd_read_lanes[b] && rd_moved_inside[b];
        assign patching = rd_read_lanes[b] && rd_patch_inside[b];
        assign picking  = {2{patching && (rd_insert || rd_modify || rd_extract)}} |
                          {served_lanes[b] && served_halves[b], served_lanes[b] && !served_halves[b]};

        always_ff @(posedge clock) begin
            lane_check[b]        <= rd_read_lanes[b] ? rd_check[b] : 2'b00;
            lane_moved[b]        <= moving && (rd_insert || rd_delete) ? rd_moved[b] : 16'd0;
            lane_picked[b][15:8] <= picking[1] ? rd_picked[b][15:8] : 8'd0;
            lane_picked[b][7:0]  <= picking[0] ? rd_picked[b][7:0] : 8'd0;
        end
    end

    always_ff @(posedge clock) begin
        ec_field_lanes <= rd_extract ? rd_read_lanes : 8'd0;
        field_lanes    <= ec_field_lanes;
    end

    assign move_up      = ec_up;
    assign move_shift   = ec_shift;
    assign patch_insert = ec_insert;
    assign patch_modify = ec_modify;

    // ------------------------------------------------------------------------
    // MV: check counts
    // ------------------------------------------------------------------------

    // The lanes' check flags are registered at the end of EC and counted in
    // MV, so the counts reach the window flags and counters in WB.
    logic        mv_valid;
    logic [1:0]  mv_engine;
    logic [2:0]  mv_thread;
    logic        mv_buffer;
    logic [15:0] mv_corrected_flags;
    logic [15:0] mv_uncorrectable_flags;
    logic [4:0]  mv_corrected;
    logic [4:0]  mv_uncorrectable;

    always_ff @(posedge clock)
        if (reset) mv_valid <= 1'b0;
        else       mv_valid <= ec_valid;

    always_ff @(posedge clock) begin
        mv_engine              <= ec_engine;
        mv_thread              <= ec_thread;
        mv_buffer              <= ec_buffer;
        mv_corrected_flags     <= lane_corrected;
        mv_uncorrectable_flags <= lane_uncorrectable;
    end

    // Counted as four sums of four flags, one LUT per bit, and a short tree
    function automatic logic [4:0] count_of_16(input logic [15:0] flags);
        logic [3:0][2:0] quarter;
        for (int q = 0; q < 4; q++)
            quarter[q] = 3'(flags[4 * q]) + 3'(flags[4 * q + 1]) + 3'(flags[4 * q + 2]) + 3'(flags[4 * q + 3]);
        return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
    endfunction

    assign mv_corrected     = count_of_16(mv_corrected_flags);
    assign mv_uncorrectable = count_of_16(mv_uncorrectable_flags);

    always_ff @(posedge clock)
        if (reset) ecc_valid <= 1'b0;
        else       ecc_valid <= mv_valid;

    always_ff @(posedge clock) begin
        ecc_engine              <= mv_engine;
        ecc_thread              <= mv_thread;
        ecc_buffer              <= mv_buffer;
        ecc_corrected_count     <= mv_corrected;
        ecc_uncorrectable_count <= mv_uncorrectable;
    end

endmodule
