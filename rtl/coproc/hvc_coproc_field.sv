// ============================================================================
// hvc_coproc_field.sv
// Rotate-and-mask path of fields and inserted bytes
// ============================================================================

module hvc_coproc_field
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Slot record, AD stage
    input  logic                  slot_valid,
    input  logic                  slot_second,
    input  logic [2:0]            slot_code,
    input  logic [7:0]            slot_start,
    input  logic [10:0]           slot_offset,
    input  logic [4:0]            slot_size,
    input  logic                  slot_front,

    // Request of the slot, RD stage
    input  logic                  request_valid,
    input  logic                  request_second,
    input  logic [2:0]            request_code,
    input  logic                  request_refused,
    input  logic [1:0]            request_engine,
    input  logic [2:0]            request_thread,
    input  logic [4:0]            request_size,
    input  logic [31:0]           request_value,

    // Patterns for the lanes, EC stage
    output logic [63:0]           value_pattern,
    output logic [63:0]           mask_pattern,

    // Field bytes of the lanes, MV stage
    input  logic [7:0]            field_lanes,
    input  logic [7:0][63:0]      sent_words,

    // Extract result, after MV
    output logic                  field_valid,
    output logic [1:0]            field_engine,
    output logic [2:0]            field_thread,
    output logic [31:0]           field_data
);

    // Codeword bit 63 - q is bit q of a ring of eight bytes that every
    // codeword maps onto, byte k of the ring holding the window bytes equal
    // to k modulo 8.  A field or an insert of up to eight bytes fits in the
    // ring once, and each lane takes its own bytes of it.

    // ------------------------------------------------------------------------
    // AD: field end and rotation
    // ------------------------------------------------------------------------

    // Sums of three operands go through sum_of_three, to keep AD to one
    // adder behind the slot record.

    // Ring bit of the field's last bit, and the ring byte after the last
    // inserted byte.  The second slot of an edit keeps the first slot's.
    logic       ad_load;
    logic       ad_insert;
    logic [5:0] ad_field_end;
    logic [5:0] ad_field_rotate;
    logic [2:0] ad_insert_end;

    assign ad_load         = slot_valid && !slot_second;
    assign ad_insert       = slot_code == CODE_INSERT;
    assign ad_field_end    = 6'(sum_of_three(10'({slot_start[2:0], 3'b0}), 10'(slot_offset[5:0]), 10'(slot_size),
                                             1'b0));
    assign ad_field_rotate = 6'(sum_of_three(10'({slot_start[2:0], 3'b0}), 10'(slot_offset[5:0]), 10'(slot_size),
                                             1'b1));
    assign ad_insert_end   = 3'(sum_of_three(10'(slot_start[2:0]), 10'(slot_offset[2:0]),
                                             slot_front ? 10'd0 : 10'(slot_size[2:0]), !slot_front));

    logic unused_slot;

    assign unused_slot = ^{slot_start[7:3], slot_offset[10:6]};

    // The operand's bit 0 goes to ring bit end, and the last inserted byte to
    // ring byte end - 1.
    logic [5:0] rd_field_end;
    logic [5:0] rd_rotate;

    always_ff @(posedge clock)
        if (ad_load) begin
            rd_field_end <= ad_field_end;
            rd_rotate    <= ad_insert ? {ad_insert_end, 3'b0} : ad_field_rotate;
        end

    // ------------------------------------------------------------------------
    // RD: value and mask rotated into the ring
    // ------------------------------------------------------------------------

    logic        rd_insert;
    logic        rd_extract;
    logic [31:0] rd_width_mask;
    logic [63:0] rd_value;

    assign rd_insert     = request_code == CODE_INSERT;
    assign rd_extract    = request_valid && !request_second && request_code == CODE_EXTRACT;
    assign rd_width_mask = 32'hFFFF_FFFF >> ~request_size;
    assign rd_value      = {32'd0, rd_insert ? request_value : request_value & rd_width_mask};

    // The rotated mask holds ring bits first to first + size, modulo 64.
    // They are formed from two thresholds instead of a second rotator, and
    // a mask that wraps takes the bits past either threshold.
    function automatic logic [63:0] at_or_below(input logic [5:0] bound);
        logic [7:0] group_below;
        logic [7:0] group_equal;
        logic [7:0] bit_below;
        for (int g = 0; g < 8; g++) begin
            group_below[g] = 3'(g) < bound[5:3];
            group_equal[g] = 3'(g) == bound[5:3];
            bit_below[g]   = 3'(g) <= bound[2:0];
        end
        for (int i = 0; i < 64; i++)
            at_or_below[i] = group_below[i / 8] || group_equal[i / 8] && bit_below[i % 8];
    endfunction

    logic [5:0]  rd_mask_first;
    logic [6:0]  rd_mask_last;
    logic [63:0] rd_from_first;
    logic [63:0] rd_to_last;

    assign rd_mask_first = -rd_rotate;
    assign rd_mask_last  = 7'(rd_mask_first) + 7'(request_size);
    assign rd_from_first = at_or_above(rd_mask_first);
    assign rd_to_last    = at_or_below(rd_mask_last[5:0]);

    always_ff @(posedge clock) begin
        value_pattern <= 64'({rd_value, rd_value} >> rd_rotate);
        mask_pattern  <= rd_mask_last[6] ? rd_from_first | rd_to_last : rd_from_first & rd_to_last;
    end

    // ------------------------------------------------------------------------
    // EC, MV: extract pipeline
    // ------------------------------------------------------------------------

    logic        ec_extract;
    logic [1:0]  ec_engine;
    logic [2:0]  ec_thread;
    logic [5:0]  ec_field_end;
    logic [31:0] ec_width_mask;
    logic        mv_extract;
    logic [1:0]  mv_engine;
    logic [2:0]  mv_thread;
    logic [5:0]  mv_field_end;
    logic [31:0] mv_width_mask;

    always_ff @(posedge clock)
        if (reset) begin
            ec_extract <= 1'b0;
            mv_extract <= 1'b0;
        end else begin
            ec_extract <= rd_extract;
            mv_extract <= ec_extract;
        end

    always_ff @(posedge clock) begin
        ec_engine     <= request_engine;
        ec_thread     <= request_thread;
        ec_field_end  <= rd_field_end;
        ec_width_mask <= request_refused ? 32'd0 : rd_width_mask;
        mv_engine     <= ec_engine;
        mv_thread     <= ec_thread;
        mv_field_end  <= ec_field_end;
        mv_width_mask <= ec_width_mask;
    end

    // ------------------------------------------------------------------------
    // MV: field bytes gathered into the ring, rotated and masked
    // ------------------------------------------------------------------------

    // Only the lanes that an EXTRACT reads send field bytes, and the other
    // lanes can send patched bytes or a rewriter's codeword.
    logic [63:0] mv_ring;
    logic [31:0] mv_turned;

    always_comb begin
        mv_ring = '0;
        for (int b = 0; b < 8; b++)
            mv_ring = mv_ring | (field_lanes[b] ? sent_words[b] : 64'd0);
    end

    assign mv_turned = 32'({mv_ring, mv_ring} >> ~mv_field_end);

    always_ff @(posedge clock)
        if (reset) field_valid <= 1'b0;
        else       field_valid <= mv_extract;

    always_ff @(posedge clock) begin
        field_engine <= mv_engine;
        field_thread <= mv_thread;
        field_data   <= mv_turned & mv_width_mask;
    end

endmodule
