// ============================================================================
// hvc_coproc_pipeline.sv
// Slot pipeline from bank read to write-back
// ============================================================================

module hvc_coproc_pipeline
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Request store writes, one per engine
    input  logic [3:0]            store_write,
    input  logic [3:0][3:0]       store_address,
    input  logic [3:0][50:0]      store_request,

    // Grant of this cycle
    input  logic [31:0]           grant,
    input  logic                  grant_valid,
    input  logic                  grant_later,
    input  logic [31:0][1:0]      head_slots,
    input  logic [31:0][7:0]      head_bank_set,

    // Window state of the thread granted in the previous cycle, zero after a
    // cycle without grant
    input  logic [7:0]            granted_start,
    input  logic [8:0]            granted_length,
    input  logic                  granted_buffer,
    input  logic                  granted_slot,
    input  logic [31:0]           granted_mask,
    input  logic                  granted_up,
    input  logic [4:0]            granted_phase_word,

    // Stall counts of every thread's head
    input  logic [31:0][2:0]      thread_interlocks,
    input  logic [31:0][3:0]      thread_conflicts,

    // Bank ports of the slot
    output logic [7:0]            read_enable,
    output logic [7:0][7:0]       read_row,
    output logic [7:0]            read_zero,
    output logic [7:0]            write_enable,
    output logic [7:0][7:0]       write_row,
    output logic [7:0][71:0]      write_data,
    output logic [7:0]            read_busy,
    output logic [7:0]            write_later,
    input  logic [7:0][63:0]      word_data,
    input  logic [7:0][63:0]      word_previous,
    input  logic [7:0]            word_corrected,
    input  logic [7:0]            word_uncorrectable,

    // Rewriter check results and loader handover
    input  logic [1:0]            checked_valid,
    input  logic [1:0][5:0]       checked_window,
    input  logic [1:0]            checked_corrected,
    input  logic [1:0]            checked_uncorrectable,
    input  logic [3:0]            load_done_valid,
    input  logic [3:0][3:0]       load_done_buffer,

    // Responses and releases
    output logic                  response_push,
    output logic [1:0]            response_engine,
    output logic [2:0]            response_thread,
    output logic [31:0]           response_word,
    output logic [3:0]            release_valid,
    output logic [3:0]            release_buffer,
    output logic [7:0]            release_start,
    output logic [8:0]            release_length,
    output logic [2:0]            release_status,
    output logic [1:0]            release_action,
    output logic [4:0]            release_requests,
    output logic [6:0]            release_classes,
    output logic [15:0]           release_stalls,
    output logic [7:0]            release_conflicts,
    output logic [7:0]            release_interlocks,

    // Counter events
    output logic                  count_request,
    output logic                  count_slot,
    output logic                  count_range,
    output logic [3:0]            count_corrected,
    output logic [3:0]            count_uncorrectable
);

    // ------------------------------------------------------------------------
    // Request store
    // ------------------------------------------------------------------------

    // Code, offset, size, value and arrival cycle of each queued request,
    // indexed by {thread, slot} within the engine.  Each store takes its
    // write a cycle late, because an engine can push into a slot in the cycle
    // after that slot's last grant, when the slot pipeline reads it, and block
    // RAM leaves such a collision undefined.  For the same reason only the
    // granted engine's store is read.
    logic [15:0]      cycle;
    logic [3:0]       store_pending;
    logic [3:0][3:0]  pending_address;
    logic [3:0][66:0] pending_request;
    logic [3:0][66:0] store_read;
    logic [3:0]       store_read_address;
    logic [3:0]       store_read_enable;

    always_ff @(posedge clock)
        if (reset) cycle <= '0;
        else       cycle <= cycle + 16'd1;

    always_ff @(posedge clock)
        if (reset) store_pending <= '0;
        else       store_pending <= store_write;

    always_ff @(posedge clock)
        for (int e = 0; e < 4; e++) begin
            pending_address[e] <= store_address[e];
            pending_request[e] <= {store_request[e], cycle};
        end

    for (genvar e = 0; e < 4; e++) begin : request_store
        hvc_ram_sdp #(
            .WIDTH (67),
            .DEPTH (16),
            .STYLE ("block")
        ) entries (
            .clock         (clock),
            .write_enable  (store_pending[e]),
            .write_address (pending_address[e]),
            .write_data    (pending_request[e]),
            .write_mask    (1'b1),
            .read_enable   (store_read_enable[e]),
            .read_address  (store_read_address),
            .read_data     (store_read[e])
        );
    end

    // ------------------------------------------------------------------------
    // RD: bank read
    // ------------------------------------------------------------------------

    logic        rd_valid;
    logic        rd_later;
    logic [1:0]  rd_slots;
    logic [1:0]  rd_index;
    logic [4:0]  rd_thread;
    logic [31:0] rd_granted;
    logic [7:0]  rd_enable;
    logic [7:0]  rd_next_enable;
    logic [7:0]  granted_banks;
    logic [1:0]  granted_slots;

    // The banks of the slot are registered with the grant, so the rewriter
    // port sees them from a flop: all eight for the first slot of an edit of
    // several, the words of the span for each later one.
    logic [4:0] granted_index;

    always_comb begin
        granted_banks = '0;
        granted_slots = '0;
        granted_index = '0;
        for (int t = 0; t < 32; t++) begin
            granted_banks = granted_banks | (head_bank_set[t] & {8{grant[t]}});
            granted_slots = granted_slots | (head_slots[t] & {2{grant[t]}});
            granted_index = granted_index | (5'(t) & {5{grant[t]}});
        end
    end

    always_ff @(posedge clock)
        if (reset) begin
            rd_valid   <= 1'b0;
            rd_later   <= 1'b0;
            rd_slots   <= 2'd1;
            rd_index   <= '0;
            rd_thread  <= '0;
            rd_granted <= '0;
            rd_enable  <= '0;
        end else begin
            rd_valid   <= grant_valid;
            rd_later   <= grant_later;
            rd_granted <= grant;
            rd_thread  <= granted_index;
            if (grant_later) begin
                rd_index  <= rd_index + 2'd1;
                rd_enable <= rd_next_enable;
            end else begin
                rd_slots  <= granted_slots;
                rd_index  <= '0;
                rd_enable <= granted_slots != 2'd1 ? 8'hFF : granted_banks;
            end
        end

    // Window state of the request.  The later slots of an edit keep that of
    // its first slot, because a handover between them changes the thread's.
    logic [7:0]  rd_start;
    logic [8:0]  rd_length;
    logic        rd_buffer;
    logic        rd_slot;
    logic [31:0] rd_mask;
    logic        rd_up;
    logic [4:0]  rd_phase_word;
    logic [5:0]  rd_window;
    logic [7:0]  first_start;
    logic [8:0]  first_length;
    logic        first_buffer;
    logic        first_slot;

    always_ff @(posedge clock)
        if (!rd_later) begin
            first_start  <= granted_start;
            first_length <= granted_length;
            first_buffer <= granted_buffer;
            first_slot   <= granted_slot;
        end

    assign rd_start      = rd_later ? first_start : granted_start;
    assign rd_length     = rd_later ? first_length : granted_length;
    assign rd_buffer     = rd_later ? first_buffer : granted_buffer;
    assign rd_slot       = rd_later ? first_slot : granted_slot;
    assign rd_mask       = granted_mask;
    assign rd_up         = granted_up;
    assign rd_phase_word = granted_phase_word;

    // Stall counts of the granted thread, picked by the one-hot grant
    logic [2:0]  rd_interlocks;
    logic [3:0]  rd_conflicts;

    always_comb begin
        rd_interlocks = '0;
        rd_conflicts  = '0;
        for (int t = 0; t < 32; t++)
            if (rd_granted[t]) begin
                rd_interlocks = rd_interlocks | thread_interlocks[t];
                rd_conflicts  = rd_conflicts | thread_conflicts[t];
            end
    end

    assign rd_window          = {rd_thread, rd_buffer};
    assign store_read_address = {rd_thread[2:0], rd_slot};
    assign store_read_enable  = {4{rd_valid}} & (4'b1 << rd_thread[4:3]);

    // Word of each bank.  Slot k of a request starts at the phase word plus
    // 8k when its bytes move up and minus 8k otherwise, and bank b holds the
    // word of the eight from there that is congruent to b.
    logic [1:0] rd_row_base;
    logic [1:0] rd_next_base;
    logic [7:0] rd_below_phase;
    logic [7:0] rd_row_step;

    assign rd_below_phase = ~(8'hFF << rd_phase_word[2:0]);
    assign rd_row_base    = rd_phase_word[4:3] + (rd_up ? rd_index : -rd_index);
    assign rd_next_base   = rd_up ? rd_row_base + 2'd1 : rd_row_base - 2'd1;
    assign rd_row_step    = rd_below_phase;

    logic [7:0][1:0] rd_row;

    for (genvar b = 0; b < 8; b++) begin : rd_bank
        logic [1:0] next_row;

        assign rd_row[b]         = rd_row_base + {1'b0, rd_row_step[b]};
        assign next_row          = rd_next_base + {1'b0, rd_row_step[b]};
        assign rd_next_enable[b] = rd_mask[{next_row, 3'(b)}];
        assign read_enable[b]    = rd_valid && rd_enable[b];
        assign read_row[b]       = {rd_window, rd_row[b]};
    end

    // A later slot takes its boundary bytes from the word registers that the
    // slot before it filled, so no rewriter read may replace one this cycle.
    assign read_busy = rd_later ? 8'hFF : read_enable;

    // Words that held a header byte before the request are checked.  The
    // last header byte is start + length - 1, and bit 8 of that sum marks a
    // header that runs over the top of the window.
    logic [5:0]  rd_header_last;
    logic [31:0] rd_header_from;
    logic [31:0] rd_header_to;
    logic [31:0] rd_header_words;
    logic [7:0]  rd_checked;

    assign rd_header_last = 6'(({1'b0, rd_start} + rd_length - 9'd1) >> 3);
    assign rd_header_from = 32'hFFFF_FFFF << rd_start[7:3];
    assign rd_header_to   = ~(32'hFFFF_FFFE << rd_header_last[4:0]);

    assign rd_header_words = rd_length == 9'd0 ? 32'd0 :
                             rd_header_last[5] ? rd_header_from | rd_header_to : rd_header_from & rd_header_to;

    for (genvar b = 0; b < 8; b++) begin : rd_check
        assign rd_checked[b] = rd_header_words[{rd_row[b], 3'(b)}];
    end

    assign count_request = rd_valid && !rd_later;
    assign count_slot    = rd_valid;

    // ------------------------------------------------------------------------
    // EC: check and correction in the banks; span of the request
    // ------------------------------------------------------------------------

    logic        ec_valid;
    logic        ec_later;
    logic [1:0]  ec_slots;
    logic [1:0]  ec_index;
    logic [4:0]  ec_phase_word;
    logic [4:0]  ec_thread;
    logic [5:0]  ec_window;
    logic [2:0]  ec_code;
    logic [10:0] ec_offset;
    logic [4:0]  ec_size;
    logic [31:0] ec_value;
    logic [15:0] ec_arrival;
    logic [7:0]  ec_enable;
    logic [7:0][1:0] ec_row;
    logic [7:0]  ec_start;
    logic [8:0]  ec_length;
    logic [2:0]  ec_interlocks_now;
    logic [3:0]  ec_conflicts_now;

    always_ff @(posedge clock)
        if (reset) begin
            ec_valid  <= 1'b0;
            read_zero <= '0;
        end else begin
            ec_valid  <= rd_valid;
            read_zero <= read_enable & ~rd_checked;
        end

    always_ff @(posedge clock) begin
        ec_later          <= rd_later;
        ec_slots          <= rd_slots;
        ec_index          <= rd_index;
        ec_phase_word     <= rd_phase_word;
        ec_thread         <= rd_thread;
        ec_window         <= rd_window;
        ec_enable         <= rd_enable;
        ec_row            <= rd_row;
        ec_start          <= rd_start;
        ec_length         <= rd_length;
        ec_interlocks_now <= rd_interlocks;
        ec_conflicts_now  <= rd_conflicts;
    end

    assign {ec_code, ec_offset, ec_size, ec_value, ec_arrival} = store_read[ec_thread[4:3]];

    logic        ec_refused;
    logic        ec_writes;
    logic        ec_up;
    logic [7:0]  ec_field_byte;
    logic [7:0]  ec_span_byte;
    logic [7:0]  ec_last_byte;
    logic [4:0]  ec_first_word;
    logic [4:0]  ec_last_word;
    logic [1:0]  ec_span_slots;
    logic [31:0] ec_span_mask;
    logic [7:0]  ec_new_start;
    logic [8:0]  ec_new_length;
    logic [8:0]  ec_new_end;
    logic        ec_high;
    logic [7:0]  ec_place;
    logic [8:0]  ec_last_offset;
    logic        ec_reads;
    logic        ec_wraps;
    logic [31:0] ec_from_first;
    logic [31:0] ec_to_last;
    logic [8:0]  ec_limit;
    logic [9:0]  ec_double_place;
    logic        unused_span;

    hvc_coproc_prepare prepare (
        .code         (ec_code),
        .offset       (ec_offset),
        .size         (ec_size),
        .high         (ec_high),
        .place        (ec_place),
        .last_offset  (ec_last_offset),
        .limit        (ec_limit),
        .double_place (ec_double_place)
    );

    hvc_coproc_span span (
        .code         (ec_code),
        .less_one     (ec_size[2:0]),
        .high         (ec_high),
        .place        (ec_place),
        .last_offset  (ec_last_offset),
        .limit        (ec_limit),
        .double_place (ec_double_place),
        .start        (ec_start),
        .length       (ec_length),
        .end_byte     ({1'b0, ec_start} + ec_length),
        .refused      (ec_refused),
        .reads        (ec_reads),
        .writes       (ec_writes),
        .up           (ec_up),
        .field_byte   (ec_field_byte),
        .span_byte    (ec_span_byte),
        .last_byte    (ec_last_byte),
        .first_word   (ec_first_word),
        .last_word    (ec_last_word),
        .wraps        (ec_wraps),
        .from_first   (ec_from_first),
        .to_last      (ec_to_last),
        .slots        (ec_span_slots),
        .word_mask    (ec_span_mask),
        .new_start    (ec_new_start),
        .new_length   (ec_new_length),
        .new_end      (ec_new_end)
    );

    assign unused_span = ^{ec_span_slots, ec_span_mask, ec_new_start, ec_new_length, ec_new_end, ec_field_byte[7:6],
                           ec_reads, ec_wraps, ec_from_first, ec_to_last, ec_first_word, ec_last_word};
    assign count_range = ec_valid && ec_refused;

    // Patch of a modify (field bits) or an insert (the bytes of the value).
    // Bit 0 of the value is aligned to bit last_bit of the fifth of five
    // bytes, which the AL stage turns so that this byte lands on the last
    // patch byte.
    logic [5:0]  ec_field_shift;
    logic [5:0]  ec_field_end;
    logic        ec_patched;
    logic [2:0]  ec_first_bit;
    logic [2:0]  ec_last_bit;
    logic [39:0] ec_patch_bytes;

    assign ec_field_shift = 6'd39 - {3'b0, ec_offset[2:0]} - {1'b0, ec_size};
    assign ec_field_end   = {3'b0, ec_offset[2:0]} + {1'b0, ec_size};
    assign ec_patched     = !ec_refused && !ec_later && (ec_code == CODE_MODIFY || ec_code == CODE_INSERT);

    assign ec_first_bit   = ec_code == CODE_INSERT ? 3'd0 : ec_offset[2:0];
    assign ec_last_bit    = ec_code == CODE_INSERT ? 3'd7 : ec_field_end[2:0];
    assign ec_patch_bytes = {8'd0, ec_value} << ~ec_last_bit;

    // First and last patch byte.  Both derive from the field byte (start
    // plus operand), because an insert that moves down places its bytes n
    // below it and one that moves up at it.
    logic [5:0] ec_patch_place;
    logic [2:0] ec_patch_end;
    logic [2:0] ec_end_offset;

    assign ec_patch_place = 6'(ec_field_byte - (ec_code == CODE_INSERT && !ec_up ? {4'b0, ec_size[2:0]} + 8'd1 : 8'd0));

    assign ec_end_offset  = ec_code != CODE_INSERT ? ec_field_end[5:3] :
                            ec_up                  ? ec_size[2:0]      : 3'd7;
    assign ec_patch_end   = ec_field_byte[2:0] + ec_end_offset;

    // Packet statistics, accumulated per thread and read out at the release.
    // The memory is read in the RD stage.  A thread's next request reaches RD
    // at the earliest in the cycle after this one's EC write, so no bypass is
    // needed.
    logic [42:0] statistics_read;
    logic [31:0] statistics_valid;
    logic [42:0] ec_statistics;
    logic [4:0]  ec_requests;
    logic [5:0]  ec_classes;
    logic [15:0] ec_stalls;
    logic [7:0]  ec_conflicts;
    logic [7:0]  ec_interlocks;
    logic [15:0] ec_waited;
    logic [16:0] ec_stall_sum;
    logic [8:0]  ec_conflict_sum;
    logic [8:0]  ec_interlock_sum;

    assign ec_statistics = statistics_valid[ec_thread] ? statistics_read : 43'd0;

    // The count starts at the earliest grant, two cycles after arrival.
    assign ec_waited        = cycle - ec_arrival - 16'd4;
    assign ec_stall_sum     = {1'b0, ec_statistics[31:16]} + {1'b0, ec_waited[15] ? 16'd0 : ec_waited};
    assign ec_conflict_sum  = {1'b0, ec_statistics[15:8]} + {5'b0, ec_conflicts_now};
    assign ec_interlock_sum = {1'b0, ec_statistics[7:0]} + {6'b0, ec_interlocks_now};

    logic [4:0] ec_request_count;

    assign ec_request_count = ec_statistics[42:38];
    assign ec_requests      = ec_request_count == 5'd31 ? 5'd31 : ec_request_count + 5'd1;
    assign ec_classes       = ec_statistics[37:32] | (ec_code <= CODE_LENGTH ? 6'b1 << ec_code : 6'd0);
    assign ec_stalls        = ec_stall_sum[16] ? 16'hFFFF : ec_stall_sum[15:0];
    assign ec_conflicts     = ec_conflict_sum[8] ? 8'hFF : ec_conflict_sum[7:0];
    assign ec_interlocks    = ec_interlock_sum[8] ? 8'hFF : ec_interlock_sum[7:0];

    always_ff @(posedge clock)
        if (reset)
            statistics_valid <= '0;
        else if (ec_valid && !ec_later)
            statistics_valid[ec_thread] <= ec_code != CODE_RELEASE;

    hvc_ram_sdp #(
        .WIDTH (43),
        .DEPTH (32),
        .STYLE ("block")
    ) statistics (
        .clock         (clock),
        .write_enable  (ec_valid && !ec_later),
        .write_address (ec_thread),
        .write_data    ({ec_requests, ec_classes, ec_stalls, ec_conflicts, ec_interlocks}),
        .write_mask    (1'b1),
        .read_enable   (rd_valid && !rd_later),
        .read_address  (rd_thread),
        .read_data     (statistics_read)
    );

    // ------------------------------------------------------------------------
    // AL: first rotation steps; destination and patch placement
    // ------------------------------------------------------------------------

    logic         al_valid;
    logic         al_later;
    logic         al_first;
    logic         al_last;
    logic [4:0]   al_thread;
    logic [5:0]   al_window;
    logic [2:0]   al_code;
    logic         al_refused;
    logic         al_writes;
    logic         al_up;
    logic [5:0]   al_field_byte;
    logic [7:0]   al_span_byte;
    logic [7:0]   al_last_byte;
    logic [7:0]   al_slot_byte;
    logic [2:0]   al_phase_bank;
    logic [2:0]   al_less_one;
    logic [5:0]   al_field_shift;
    logic [4:0]   al_size;
    logic         al_patched;
    logic [5:0]   al_patch_place;
    logic [2:0]   al_patch_end;
    logic [2:0]   al_first_bit;
    logic [2:0]   al_last_bit;
    logic [39:0]  al_patch_bytes;
    logic [7:0]   al_enable;
    logic [7:0][1:0] al_row;
    logic [7:0]   al_start;
    logic [8:0]   al_length;
    logic [1:0]   al_action;
    logic [4:0]   al_requests;
    logic [5:0]   al_classes;
    logic [15:0]  al_stalls;
    logic [7:0]   al_conflicts;
    logic [7:0]   al_interlocks;

    // First window byte of the slot: eight words on from the phase word for
    // every slot before it, upwards or downwards.
    logic [4:0] ec_slot_word;

    assign ec_slot_word = ec_phase_word + (ec_up ? {ec_index, 3'b0} : -{ec_index, 3'b0});

    always_ff @(posedge clock)
        if (reset) al_valid <= 1'b0;
        else       al_valid <= ec_valid;

    always_ff @(posedge clock) begin
        al_later        <= ec_later;
        al_first        <= ec_index == 2'd0;
        al_last         <= ec_index + 2'd1 == ec_slots;
        al_thread       <= ec_thread;
        al_window       <= ec_window;
        al_code         <= ec_code;
        al_refused      <= ec_refused;
        al_writes       <= ec_writes;
        al_up           <= ec_up;
        al_field_byte   <= ec_field_byte[5:0];
        al_span_byte    <= ec_span_byte;
        al_last_byte    <= ec_last_byte;
        al_slot_byte    <= {ec_slot_word, 3'b0};
        al_phase_bank   <= ec_phase_word[2:0];
        al_less_one     <= ec_size[2:0];
        al_field_shift  <= ec_field_shift;
        al_size         <= ec_size;
        al_patched      <= ec_patched;
        al_patch_place  <= ec_patch_place;
        al_patch_end    <= ec_patch_end;
        al_first_bit    <= ec_first_bit;
        al_last_bit     <= ec_last_bit;
        al_patch_bytes  <= ec_patch_bytes;
        al_enable       <= ec_valid ? ec_enable : 8'd0;
        al_row          <= ec_row;
        al_start        <= ec_start;
        al_length       <= ec_length;
        al_action       <= ec_value[1:0] == 2'd0 ? 2'd0 : 2'd1;
        al_requests     <= ec_requests;
        al_classes      <= ec_classes;
        al_stalls       <= ec_stalls;
        al_conflicts    <= ec_conflicts;
        al_interlocks   <= ec_interlocks;
    end

    // Destination bytes of an insert or delete.  The moved bytes go up
    // (source j - n) or down (source j + n).  Up moves fill [span + n, last],
    // down moves [span, last - n], and each slot takes the part of that range
    // that lies in its own 64 bytes.  A range of all 64 bytes is told apart
    // from an empty one by its length.
    logic       al_move;
    logic [7:0] al_count;
    logic [7:0] al_dest_from;
    logic [7:0] al_dest_to;
    logic [7:0] al_dest_size;
    logic [3:0] al_shift_index;

    assign al_move  = !al_refused && (al_code == CODE_INSERT || al_code == CODE_DELETE);
    assign al_count = {5'b0, al_less_one} + 8'd1;

    always_comb begin
        al_dest_from = al_slot_byte;
        al_dest_to   = al_slot_byte + 8'd64;
        if (al_up ? al_first : al_last)
            al_dest_from = al_up ? al_span_byte + al_count : al_span_byte;
        if (al_up ? al_last : al_first)
            al_dest_to = al_up ? al_last_byte + 8'd1 : al_last_byte + 8'd1 - al_count;
    end

    assign al_dest_size = al_dest_to - al_dest_from;

    // Source offset r = -8 + 9 b3 + 4 b2 + 2 b1 + b0 covers -8 to -1 (up) and
    // +1 to +8 (down) with four two-way steps.
    assign al_shift_index = {!al_up, al_up ? ~al_less_one : al_less_one};

    // The destination range [from, to) of the ring goes on as thermometer
    // decodes of its two ends, so each ring byte needs only a few gates.
    logic [7:0] al_start_above;
    logic [7:0] al_start_equal;
    logic [7:0] al_start_from;
    logic [7:0] al_end_below;
    logic [7:0] al_end_equal;
    logic [7:0] al_end_before;

    logic [2:0] al_from_bank;
    logic [2:0] al_from_lane;
    logic [2:0] al_to_bank;
    logic [2:0] al_to_lane;

    assign {al_from_bank, al_from_lane} = al_dest_from[5:0];
    assign {al_to_bank, al_to_lane}     = al_dest_to[5:0];

    assign al_start_above = 8'hFE << al_from_bank;
    assign al_start_equal = 8'h01 << al_from_bank;
    assign al_end_below   = ~(8'hFF << al_to_bank);
    assign al_end_equal   = 8'h01 << al_to_bank;
    assign al_start_from  = 8'hFF << al_from_lane;
    assign al_end_before  = ~(8'hFF << al_to_lane);

    // Carry of a later slot.  Its first moved bytes come from the word next
    // to it in the slot before, which that slot has already written back.
    // The first slot reads all eight banks, so the old word is the bank's
    // previous word where this slot read the bank again, and its current word
    // otherwise.  It replaces the bytes of that bank that only the next word
    // would take, so the carry feeds the rotation and never the bytes that
    // are kept.
    logic [7:0] al_carry_bank;
    logic [7:0] al_carry_lanes;

    assign al_carry_bank  = 8'b1 << (al_up ? al_phase_bank - 3'd1 : al_phase_bank);
    assign al_carry_lanes = al_up ? 8'hFF << ~al_less_one : ~(8'hFE << al_less_one);

    // Ring byte j is bank j / 8, byte j % 8, which is window byte j modulo
    // 64 for every word of the slot.
    logic [63:0][7:0] al_ring;
    logic [63:0][7:0] al_source;
    logic [63:0][7:0] al_nine;
    logic [63:0][7:0] al_turned;

    for (genvar j = 0; j < 64; j++) begin : al_byte
        logic carried;
        logic reread;

        assign carried      = al_later && al_carry_bank[j / 8] && al_carry_lanes[j % 8];
        assign reread       = carried && al_enable[j / 8];
        assign al_ring[j]   = word_data[j / 8][63 - 8 * (j % 8) -: 8];
        assign al_source[j] = reread ? word_previous[j / 8][63 - 8 * (j % 8) -: 8] : al_ring[j];

        // Offset -8 + 9 b3 + 4 b2 here, + 2 b1 + b0 in the OP stage
        assign al_nine[j]   = al_shift_index[3] ? al_source[(j + 1) % 64] : al_source[(j + 56) % 64];
        assign al_turned[j] = al_shift_index[2] ? al_nine[(j + 4) % 64] : al_nine[j];
    end

    // Field bytes for an extract: the four-byte group of the field byte and
    // the next one, as the even and the odd group of the pair.  Lane l of a
    // bank is then in the even group for l < 4 and in the odd one otherwise,
    // so the old bytes of a modify need no further select.
    logic [2:0]  al_odd_group;
    logic [2:0]  al_even_group;
    logic [7:0]  al_odd_select;
    logic [7:0]  al_even_select;
    logic [31:0] al_field_even;
    logic [31:0] al_field_odd;
    logic [5:0]  al_extract_shift;

    assign al_odd_group   = al_field_byte[5:3];
    assign al_even_group  = al_field_byte[5:3] + {2'd0, al_field_byte[2]};
    assign al_odd_select  = 8'b1 << al_odd_group;
    assign al_even_select = 8'b1 << al_even_group;

    logic [31:0] al_even_part [8];
    logic [31:0] al_odd_part [8];

    for (genvar g = 0; g < 8; g++) begin : al_field_group
        assign al_even_part[g] = word_data[g][63:32] & {32{al_even_select[g]}};
        assign al_odd_part[g]  = word_data[g][31:0] & {32{al_odd_select[g]}};
    end

    always_comb begin
        al_field_even = '0;
        al_field_odd  = '0;
        for (int g = 0; g < 8; g++) begin
            al_field_even = al_field_even | al_even_part[g];
            al_field_odd  = al_field_odd | al_odd_part[g];
        end
    end

    // The field is taken from the eight bytes of the pair, rotated, because
    // the pair holds the field's group first only when that group is even.
    assign al_extract_shift = al_field_shift + 6'd24 - {1'b0, al_field_byte[1:0], 3'b0} + {al_field_byte[2], 5'd0};

    // Patch lanes.  Patch byte i goes to lane (place + i) mod 8, in the bank
    // of the place or, for a lane below the place, in the next bank.
    logic [2:0]       al_patch_lane;
    logic [2:0]       al_patch_bank;
    logic [2:0]       al_patch_rotate;
    logic [7:0][7:0]  al_patch_value;
    logic [7:0]       al_patch_low;
    logic [7:0]       al_patch_high;
    logic [7:0]       al_patch_first;
    logic [7:0]       al_patch_last_lane;
    logic [7:0]       al_patch_from;
    logic [7:0]       al_patch_to;
    logic [7:0]       al_patch_in;
    logic [7:0]       al_first_bits;
    logic [7:0]       al_last_bits;
    logic [7:0][7:0]  al_patch_merged;
    logic [63:0]      al_patch_select;

    assign al_patch_lane   = al_patch_place[2:0];
    assign al_patch_bank   = al_patch_place[5:3];
    assign al_patch_rotate = al_patch_end - 3'd4;

    // The five aligned bytes start at lane end - 4, and the other lanes take
    // zeros.  Lane l of the value is element 7 - l.
    always_comb begin
        al_patch_value = {al_patch_bytes, 24'd0};
        for (int k = 0; k < 3; k++)
            if (al_patch_rotate[k])
                al_patch_value = 64'({al_patch_value, al_patch_value} >> (8 << k));
    end

    assign al_patch_low       = 8'b1 << al_patch_bank;
    assign al_patch_high      = 8'b1 << 3'(al_patch_bank + 3'd1);
    assign al_patch_first     = 8'b1 << al_patch_lane;
    assign al_patch_last_lane = 8'b1 << al_patch_end;
    assign al_patch_from      = 8'hFF << al_patch_lane;
    assign al_patch_to        = ~(8'hFE << al_patch_end);
    assign al_patch_in        = al_patch_end < al_patch_lane ? al_patch_from | al_patch_to : al_patch_from & al_patch_to;
    assign al_first_bits      = 8'hFF >> al_first_bit;
    assign al_last_bits       = 8'hFF << ~al_last_bit;

    // The bits of a modify outside its field keep the old bytes, which the
    // field groups hold.
    for (genvar l = 0; l < 8; l++) begin : al_patch_lanes
        logic [7:0] bits;
        logic [7:0] old;

        assign bits = (al_patch_first[l] ? al_first_bits : 8'hFF) & (al_patch_last_lane[l] ? al_last_bits : 8'hFF);

        assign old = l < 4 ? al_field_even[31 - 8 * (l % 4) -: 8] : al_field_odd[31 - 8 * (l % 4) -: 8];

        assign al_patch_merged[l] = (bits & al_patch_value[7 - l]) | (~bits & old);
    end

    for (genvar j = 0; j < 64; j++) begin : al_patch_byte
        assign al_patch_select[j] = al_patched && al_patch_in[j % 8] &&
                                    (al_patch_from[j % 8] ? al_patch_low[j / 8] : al_patch_high[j / 8]);
    end

    // Check results of the words this slot read
    logic [7:0] al_corrected;
    logic [7:0] al_uncorrectable;
    logic       al_flag_double;
    logic       al_flag_single;

    assign al_corrected     = al_enable & word_corrected;
    assign al_uncorrectable = al_enable & word_uncorrectable;
    assign al_flag_double   = |al_uncorrectable;
    assign al_flag_single   = |al_corrected;

    // ------------------------------------------------------------------------
    // OP: last rotation steps, merge, extract
    // ------------------------------------------------------------------------

    logic              op_valid;
    logic [4:0]        op_thread;
    logic [5:0]        op_window;
    logic [2:0]        op_code;
    logic              op_refused;
    logic [7:0]        op_write;
    logic [7:0]        op_poison;
    logic [7:0][1:0]   op_row;
    logic [5:0]        op_extract_shift;
    logic [4:0]        op_size;
    logic [1:0]        op_shift_index;
    logic [63:0][7:0]  op_turned;
    logic [63:0][7:0]  op_ring;
    logic              op_dest_any;
    logic              op_dest_full;
    logic              op_dest_wraps;
    logic [7:0]        op_start_above;
    logic [7:0]        op_start_equal;
    logic [7:0]        op_start_from;
    logic [7:0]        op_end_below;
    logic [7:0]        op_end_equal;
    logic [7:0]        op_end_before;
    logic [63:0][7:0]  op_patch;
    logic [63:0]       op_field_pair;
    logic [7:0]        op_start;
    logic [8:0]        op_length;
    logic [1:0]        op_action;
    logic [4:0]        op_requests;
    logic [5:0]        op_classes;
    logic [15:0]       op_stalls;
    logic [7:0]        op_conflicts;
    logic [7:0]        op_interlocks;

    always_ff @(posedge clock)
        if (reset) begin
            op_valid <= 1'b0;
            op_write <= '0;
        end else begin
            op_valid <= al_valid;
            op_write <= al_writes ? al_enable : 8'd0;
        end

    always_ff @(posedge clock) begin
        op_thread        <= al_thread;
        op_window        <= al_window;
        op_code          <= al_code;
        op_refused       <= al_refused;
        op_poison        <= al_uncorrectable;
        op_row           <= al_row;
        op_extract_shift <= al_extract_shift;
        op_size          <= al_size;
        op_shift_index   <= al_shift_index[1:0];
        op_turned        <= al_turned;
        op_dest_any      <= al_move && al_dest_size != 8'd0;
        op_dest_full     <= al_dest_size[6];
        op_dest_wraps    <= al_dest_to[5:0] < al_dest_from[5:0];
        op_start_above   <= al_start_above;
        op_start_equal   <= al_start_equal;
        op_start_from    <= al_start_from;
        op_end_below     <= al_end_below;
        op_end_equal     <= al_end_equal;
        op_end_before    <= al_end_before;
        op_field_pair    <= {al_field_even, al_field_odd};
        op_start         <= al_start;
        op_length        <= al_length;
        op_action        <= al_action;
        op_requests      <= al_requests;
        op_classes       <= al_classes;
        op_stalls        <= al_stalls;
        op_conflicts     <= al_conflicts;
        op_interlocks    <= al_interlocks;
    end

    // The patch bytes of the ring are cleared and the patch register holds
    // them, so one OR in the OP stage merges them.  Both are synchronous
    // clears of their flops, which costs no LUT per bit.
    always_ff @(posedge clock)
        for (int j = 0; j < 64; j++) begin
            op_ring[j]  <= al_patch_select[j] ? 8'd0 : al_ring[j];
            op_patch[j] <= al_patch_select[j] ? al_patch_merged[j % 8] : 8'd0;
        end

    // Moved bytes take the rotated ring, and every other byte keeps its old
    // value or takes the patch.  A patch byte is never a moved byte, because
    // an insert patch fills the gap that its move opens.
    logic [63:0][7:0] op_two;
    logic [63:0][7:0] op_shifted;
    logic [7:0][63:0] op_merged;

    for (genvar j = 0; j < 64; j++) begin : op_byte
        localparam int BANK = j / 8;
        localparam int LANE = j % 8;

        logic from_start;
        logic before_end;
        logic moved;

        assign op_two[j]     = op_shift_index[1] ? op_turned[(j + 2) % 64] : op_turned[j];
        assign op_shifted[j] = op_shift_index[0] ? op_two[(j + 1) % 64] : op_two[j];

        assign from_start = op_start_above[BANK] || (op_start_equal[BANK] && op_start_from[LANE]);
        assign before_end = op_end_below[BANK] || (op_end_equal[BANK] && op_end_before[LANE]);
        assign moved      = op_dest_any &&
                            (op_dest_full || (op_dest_wraps ? from_start || before_end : from_start && before_end));

        assign op_merged[BANK][63 - 8 * LANE -: 8] = moved ? op_shifted[j] : op_ring[j] | op_patch[j];
    end

    logic [31:0] op_field_turned;
    logic [31:0] op_field;
    logic [31:0] op_field_ones;

    assign op_field_turned = 32'({op_field_pair, op_field_pair} >> op_extract_shift);
    assign op_field_ones   = 32'hFFFF_FFFF >> ~op_size;
    assign op_field        = op_refused ? 32'd0 : op_field_turned & op_field_ones;

    // ------------------------------------------------------------------------
    // Window flags
    // ------------------------------------------------------------------------

    // Cleared by the loader handover; a check result of the same cycle came
    // from the old contents and is dropped.
    logic [63:0][2:0] flags;

    // Window decodes in two halves: bits 5:3 with the valid, bits 2:0 with
    // the flag to set, so that each flag takes one LUT for its set.
    logic [7:0]           al_flag_group;
    logic [2:0][7:0]      al_flag_member;
    logic [1:0][7:0]      checked_group;
    logic [1:0][2:0][7:0] checked_member;
    logic [2:0]           al_flag_set;
    logic [1:0][2:0]      checked_set;
    logic [3:0][3:0] load_low;
    logic [3:0][3:0] load_high;

    assign al_flag_set = {al_flag_single, al_refused, al_flag_double};
    for (genvar p = 0; p < 2; p++) begin : checked_path
        assign checked_set[p] = {checked_corrected[p], 1'b0, checked_uncorrectable[p]};
    end

    for (genvar i = 0; i < 8; i++) begin : flag_decode
        assign al_flag_group[i] = al_valid && al_window[5:3] == 3'(i);

        for (genvar p = 0; p < 2; p++) begin : path
            assign checked_group[p][i] = checked_valid[p] && checked_window[p][5:3] == 3'(i);
        end

        for (genvar k = 0; k < 3; k++) begin : member
            assign al_flag_member[k][i] = al_flag_set[k] && al_window[2:0] == 3'(i);

            for (genvar p = 0; p < 2; p++) begin : path
                assign checked_member[p][k][i] = checked_set[p][k] && checked_window[p][2:0] == 3'(i);
            end
        end
    end

    for (genvar e = 0; e < 4; e++) begin : clear_decode
        for (genvar i = 0; i < 4; i++) begin : part
            assign load_low[e][i]  = load_done_valid[e] && load_done_buffer[e][1:0] == 2'(i);
            assign load_high[e][i] = load_done_buffer[e][3:2] == 2'(i);
        end
    end

    // Each flag bit is a set-only flop, so a set is its enable and a clear its
    // synchronous reset.
    for (genvar w = 0; w < 64; w++) begin : window_flags
        logic       clear;
        logic [2:0] set;
        logic [2:0] state;

        assign clear = load_low[w / 16][w % 4] && load_high[w / 16][(w / 4) % 4];

        for (genvar k = 0; k < 3; k++) begin : flag
            assign set[k] = (al_flag_group[w / 8] && al_flag_member[k][w % 8]) ||
                            (checked_group[0][w / 8] && checked_member[0][k][w % 8]) ||
                            (checked_group[1][w / 8] && checked_member[1][k][w % 8]);

            always_ff @(posedge clock)
                if (reset || clear)
                    state[k] <= 1'b0;
                else if (set[k])
                    state[k] <= 1'b1;
        end

        assign flags[w] = state;
    end

    always_comb begin
        count_corrected     = 4'(checked_valid[0] && checked_corrected[0]) + 4'(checked_valid[1] && checked_corrected[1]);
        count_uncorrectable = 4'(checked_valid[0] && checked_uncorrectable[0]) +
                              4'(checked_valid[1] && checked_uncorrectable[1]);
        if (al_valid)
            for (int b = 0; b < 8; b++) begin
                count_corrected     = count_corrected + 4'(al_corrected[b]);
                count_uncorrectable = count_uncorrectable + 4'(al_uncorrectable[b]);
            end
    end

    // ------------------------------------------------------------------------
    // EN: encode, poison
    // ------------------------------------------------------------------------

    logic [7:0]        en_write;
    logic [7:0]        en_poison;
    logic [7:0][7:0]   en_row;
    logic [7:0][63:0]  en_data;

    always_ff @(posedge clock)
        if (reset) en_write <= '0;
        else       en_write <= op_valid ? op_write : 8'd0;

    // Banks whose write port the slot takes two cycles on
    assign write_later = op_valid ? op_write : 8'd0;

    always_ff @(posedge clock) begin
        en_poison <= op_poison;
        en_data   <= op_merged;
        for (int b = 0; b < 8; b++)
            en_row[b] <= {op_window, op_row[b]};
    end

    logic [7:0][7:0] en_check;

    for (genvar b = 0; b < 8; b++) begin : encode
        hvc_coproc_ecc_encode code (
            .data  (en_data[b]),
            .check (en_check[b])
        );
    end

    // ------------------------------------------------------------------------
    // WB: bank write
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) write_enable <= '0;
        else       write_enable <= en_write;

    always_ff @(posedge clock)
        for (int b = 0; b < 8; b++) begin
            write_row[b]  <= en_row[b];
            write_data[b] <= {en_check[b] ^ (en_poison[b] ? ECC_POISON : 8'd0), en_data[b]};
        end

    // ------------------------------------------------------------------------
    // Responses and releases
    // ------------------------------------------------------------------------

    logic op_responds;
    logic op_releases;

    assign op_responds = op_valid && (op_code == CODE_EXTRACT || op_code == CODE_LENGTH || op_code == CODE_RELEASE);
    assign op_releases = op_valid && op_code == CODE_RELEASE;

    always_ff @(posedge clock)
        if (reset) begin
            response_push <= 1'b0;
            release_valid <= '0;
        end else begin
            response_push <= op_responds;
            release_valid <= op_releases ? 4'b1 << op_thread[4:3] : 4'd0;
        end

    logic [2:0] op_flags;

    assign op_flags = flags[op_window];

    always_ff @(posedge clock) begin
        response_engine    <= op_thread[4:3];
        response_thread    <= op_thread[2:0];
        case (op_code)
            CODE_EXTRACT: response_word <= op_field;
            CODE_LENGTH:  response_word <= {8'd0, op_start, 7'd0, op_length};
            default:      response_word <= {29'd0, op_flags};
        endcase
        release_buffer     <= op_window[3:0];
        release_start      <= op_start;
        release_length     <= op_length;
        release_status     <= op_flags;
        release_action     <= op_action;
        release_requests   <= op_requests;
        release_classes    <= {op_flags[0], op_classes};
        release_stalls     <= op_stalls;
        release_conflicts  <= op_conflicts;
        release_interlocks <= op_interlocks;
    end

endmodule
