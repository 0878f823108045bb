// ============================================================================
// hvc_coproc.sv
// Header-vector coprocessor with banked ECC windows
// ============================================================================

module hvc_coproc
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Engine ports
    input  logic [3:0]            engine_enable,
    input  logic [3:0]            request_valid,
    input  logic [3:0][2:0]       request_thread,
    input  logic [3:0][2:0]       request_code,
    input  logic [3:0][10:0]      request_offset,
    input  logic [3:0][4:0]       request_size,
    input  logic [3:0][31:0]      request_value,
    output logic [3:0][7:0]       request_space,
    output logic [3:0]            response_valid,
    output logic [3:0][2:0]       response_thread,
    output logic [3:0][31:0]      response_data,

    // Loaders
    input  logic [3:0]            load_valid,
    input  logic [3:0][3:0]       load_buffer,
    input  logic [3:0][4:0]       load_word,
    input  logic [3:0][63:0]      load_data,
    output logic [3:0]            load_ready,
    input  logic [3:0]            load_done_valid,
    input  logic [3:0][3:0]       load_done_buffer,
    input  logic [3:0][8:0]       load_done_length,
    output logic [7:0]            header_depth,

    // Rewriters
    output logic [3:0]            release_valid,
    output logic [3:0][3:0]       release_buffer,
    output logic [3:0][7:0]       release_start,
    output logic [3:0][8:0]       release_length,
    output logic [3:0][2:0]       release_status,
    output logic [3:0][1:0]       release_action,
    output logic [3:0][4:0]       release_requests,
    output logic [3:0][6:0]       release_classes,
    output logic [3:0][15:0]      release_stalls,
    output logic [3:0][7:0]       release_conflicts,
    output logic [3:0][7:0]       release_interlocks,
    input  logic [3:0]            read_valid,
    input  logic [3:0][3:0]       read_buffer,
    input  logic [3:0][4:0]       read_word,
    output logic [3:0]            read_ready,
    output logic [3:0]            read_data_valid,
    output logic [3:0][63:0]      read_data,
    output logic [3:0]            read_error,

    output logic                  attention_ecc,

    // Register bus
    input  logic                  register_select,
    input  logic                  register_write,
    input  logic [15:0]           register_address,
    input  logic [31:0]           register_write_data,
    output logic                  register_ready,
    output logic [31:0]           register_read_data,
    output logic                  register_error
);

    // ------------------------------------------------------------------------
    // Engine requests
    // ------------------------------------------------------------------------

    logic [31:0]      push;
    logic [31:0]      space;
    logic [31:0]      push_slot;
    logic [3:0]       accept;
    logic [3:0][3:0]  store_address;
    logic [3:0][50:0] store_request;
    logic [3:0][42:0] push_request;

    // Window state of every thread, for the descriptor units
    logic [31:0]       next_head_slot;
    logic [31:0][7:0]  start;
    logic [31:0][8:0]  length;

    // A request without queue space is dropped; the engine sends only when
    // its thread's space bit is set.
    for (genvar e = 0; e < 4; e++) begin : port
        assign accept[e]        = request_valid[e] && engine_enable[e] && space[8 * e + 32'(request_thread[e])];
        assign request_space[e] = space[8 * e +: 8];
        assign store_address[e] = {request_thread[e], push_slot[8 * e + 32'(request_thread[e])]};
        assign store_request[e] = {request_code[e], request_offset[e], request_size[e], request_value[e]};

        logic       high;
        logic [7:0] place;
        logic [8:0] last_offset;
        logic [8:0] limit;
        logic [9:0] double_place;

        hvc_coproc_prepare prepare (
            .code         (request_code[e]),
            .offset       (request_offset[e]),
            .size         (request_size[e]),
            .high         (high),
            .place        (place),
            .last_offset  (last_offset),
            .limit        (limit),
            .double_place (double_place)
        );

        assign push_request[e] = {request_code[e], request_size[e][2:0], high, place, last_offset, limit,
                                  double_place};
        for (genvar t = 0; t < 8; t++) begin : lane
            assign push[8 * e + t] = accept[e] && request_thread[e] == 3'(t);
        end
    end

    // ------------------------------------------------------------------------
    // Head descriptors
    // ------------------------------------------------------------------------

    // Units 0 to 3 describe the request that engine e pushes, with its
    // thread's window as it is now.  Unit 4 describes the head of the thread
    // granted in the previous cycle when that head is stale, which covers
    // every pop and every edit or release.  In a cycle without such a grant
    // it takes the lowest stale thread of the previous cycle, which only a
    // handover into a thread with queued requests leaves behind.
    logic [31:0]       stale;
    logic [31:0]       grant;
    logic              grant_valid;
    logic              grant_later;
    logic [7:0]        bank_masked;
    logic [4:0][42:0]  unit_request;
    logic [4:0][7:0]   unit_start;
    logic [4:0][8:0]   unit_length;
    logic [4:0][66:0]  unit_descriptor;
    logic [31:0]       describe_select;
    logic [4:0]        describe_index;
    logic              describe_slot;

    // The thread granted in the previous cycle takes the start and length of
    // its edit only at the end of this cycle, so a unit that looks at that
    // thread now takes the values read from the memory instead.  They are
    // zero after any other grant.
    logic [31:0]       editing;
    logic              edited;
    logic [7:0]        edit_start;
    logic [8:0]        edit_length;

    // The window of the pushing thread is picked one-hot, two threads per
    // LUT, because a binary 8:1 select takes seven.
    for (genvar e = 0; e < 4; e++) begin : push_unit
        logic [7:0] pushed_start;
        logic [8:0] pushed_length;
        logic       pushed_edit;

        always_comb begin
            pushed_start  = '0;
            pushed_length = '0;
            for (int t = 0; t < 8; t++)
                if (request_thread[e] == 3'(t)) begin
                    pushed_start  = pushed_start | start[8 * e + t];
                    pushed_length = pushed_length | length[8 * e + t];
                end
        end

        assign pushed_edit     = edited && describe_index == {2'(e), request_thread[e]};
        assign unit_start[e]   = pushed_edit ? edit_start : pushed_start;
        assign unit_length[e]  = pushed_edit ? edit_length : pushed_length;
        assign unit_request[e] = push_request[e];
    end

    // The thread to describe is chosen at the end of the previous cycle, so
    // the unit starts from flops.  The choice is kept one-hot for the window
    // and as an index for the queue memories, together with the slot that
    // the thread's head will then occupy.
    logic [31:0] window_select;
    logic [31:0] lowest_stale_bit;
    logic [31:0] select_next;
    logic [4:0]  select_index;

    // The index is ORed from the one-hot choice rather than taken from a
    // priority chain, which would be 32 gates deep.
    assign lowest_stale_bit = stale & (~stale + 32'd1);
    assign select_next      = grant_valid ? grant : lowest_stale_bit;

    always_comb begin
        select_index = '0;
        for (int t = 0; t < 32; t++)
            select_index = select_index | (5'(t) & {5{select_next[t]}});
    end

    // The window is picked without a thread whose edit is pending, and the
    // edit's values are ORed in.
    always_ff @(posedge clock)
        if (reset) begin
            describe_select <= '0;
            window_select   <= '0;
            edited          <= 1'b0;
        end else begin
            describe_select <= select_next;
            window_select   <= select_next & ~editing;
            edited          <= |editing;
        end

    always_ff @(posedge clock) begin
        describe_index <= select_index;
        describe_slot  <= |(select_next & next_head_slot);
    end

    logic [7:0] described_start;
    logic [8:0] described_length;

    always_comb begin
        described_start  = '0;
        described_length = '0;
        for (int t = 0; t < 32; t++)
            if (window_select[t]) begin
                described_start  = described_start | start[t];
                described_length = described_length | length[t];
            end
    end

    assign unit_start[4]  = described_start | edit_start;
    assign unit_length[4] = described_length | edit_length;

    // Queued requests of each engine at {thread, slot}
    logic [3:0][42:0] queue_read;

    for (genvar e = 0; e < 4; e++) begin : queue
        logic [42:0] memory [16];

        always_ff @(posedge clock)
            if (accept[e])
                memory[store_address[e]] <= push_request[e];

        assign queue_read[e] = memory[{describe_index[2:0], describe_slot}];
    end

    // Written as a case, since Icarus takes no variable index of a variable
    // index into a packed array.
    always_comb
        case (describe_index[4:3])
            2'd0:    unit_request[4] = queue_read[0];
            2'd1:    unit_request[4] = queue_read[1];
            2'd2:    unit_request[4] = queue_read[2];
            default: unit_request[4] = queue_read[3];
        endcase

    for (genvar u = 0; u < 5; u++) begin : unit
        logic [2:0] code;
        logic [2:0] less_one;
        logic       high;
        logic [7:0] place;
        logic [8:0] last_offset;
        logic [8:0] limit;
        logic [9:0] double_place;

        assign {code, less_one, high, place, last_offset, limit, double_place} = unit_request[u];

        logic        refused;
        logic        reads;
        logic        writes;
        logic        up;
        logic [7:0]  field_byte;
        logic [7:0]  span_byte;
        logic [7:0]  last_byte;
        logic [4:0]  first_word;
        logic [4:0]  last_word;
        logic        wraps;
        logic [31:0] from_first;
        logic [31:0] to_last;
        logic [1:0]  slots;
        logic [31:0] word_mask;
        logic [7:0]  bank_set;
        logic [7:0]  new_start;
        logic [8:0]  new_length;
        logic [8:0]  new_end;
        logic        moves;
        logic [4:0]  phase_word;
        logic        unused;

        hvc_coproc_span span (
            .code         (code),
            .less_one     (less_one),
            .high         (high),
            .place        (place),
            .last_offset  (last_offset),
            .limit        (limit),
            .double_place (double_place),
            .start        (unit_start[u]),
            .length       (unit_length[u]),
            .end_byte     ({1'b0, unit_start[u]} + unit_length[u]),
            .refused      (refused),
            .reads        (reads),
            .writes       (writes),
            .up           (up),
            .field_byte   (field_byte),
            .span_byte    (span_byte),
            .last_byte    (last_byte),
            .first_word   (first_word),
            .last_word    (last_word),
            .wraps        (wraps),
            .from_first   (from_first),
            .to_last      (to_last),
            .slots        (slots),
            .word_mask    (word_mask),
            .new_start    (new_start),
            .new_length   (new_length),
            .new_end      (new_end)
        );

        // The first slot of an edit starts at its moving end.
        assign moves      = (code == CODE_INSERT || code == CODE_DELETE) && !refused;
        assign phase_word = up ? first_word : last_word - 5'd7;
        assign bank_set   = word_mask[7:0] | word_mask[15:8] | word_mask[23:16] | word_mask[31:24];
        assign unused     = ^{reads, field_byte, span_byte, last_byte, wraps, from_first, to_last, new_end};

        assign unit_descriptor[u] = {word_mask, bank_set, slots, writes, moves, up, phase_word, new_start,
                                     new_length};
    end

    // Bank check of the described head
    logic described_blocked;

    assign described_blocked = |(unit_descriptor[4][34:27] & bank_masked);

    // State of the thread granted in the previous cycle
    logic [7:0]  granted_start;
    logic [8:0]  granted_length;
    logic        granted_buffer;
    logic        granted_slot;
    logic [31:0] granted_mask;
    logic        granted_up;
    logic [4:0]  granted_phase_word;

    // ------------------------------------------------------------------------
    // Grant fields of the heads
    // ------------------------------------------------------------------------

    // Word mask, phase word and the start and length after an edit are needed
    // only for the granted head.  They are kept per thread in one memory for
    // each engine's unit, written at a push into an empty queue, and in one
    // for unit 4.  The granted thread's fields are read in the grant cycle at
    // the index that unit 4 registers, and the read ends in flops, so it
    // feeds no decision of that cycle.  No write of the grant cycle reaches
    // the granted head, because a push writes only into an empty queue and
    // unit 4 describes a granted thread only in a forced later slot after a
    // handover.  The later slots of an edit take the fields of its first
    // slot, so such a description cannot change an edit half way.
    logic [31:0]      push_head;
    logic [31:0]      describing;
    logic [31:0]      head_described;
    logic [3:0][54:0] pushed_fields;
    logic [54:0]      described_fields;
    logic [54:0]      head_fields;

    for (genvar e = 0; e < 4; e++) begin : head_memory
        logic [54:0] memory [8];

        always_ff @(posedge clock)
            if (|push_head[8 * e +: 8])
                memory[request_thread[e]] <= {unit_descriptor[e][66:35], unit_descriptor[e][22:0]};

        assign pushed_fields[e] = memory[select_index[2:0]];
    end

    logic [54:0] described_memory [32];

    always_ff @(posedge clock)
        if (|describing)
            described_memory[describe_index] <= {unit_descriptor[4][66:35], unit_descriptor[4][22:0]};

    assign described_fields = described_memory[select_index];

    assign head_fields = |(grant & head_described) ? described_fields : pushed_fields[select_index[4:3]];

    logic [54:0] first_fields;
    logic [54:0] slot_fields;

    always_ff @(posedge clock)
        if (!grant_later)
            first_fields <= head_fields;

    assign slot_fields = grant_later ? first_fields : head_fields;

    // Zero after a cycle without grant, as the pipeline expects
    always_ff @(posedge clock)
        if (!grant_valid)
            {granted_mask, granted_up, granted_phase_word} <= '0;
        else
            {granted_mask, granted_up, granted_phase_word} <= slot_fields[54:17];

    always_ff @(posedge clock)
        if (!(|editing))
            {edit_start, edit_length} <= '0;
        else
            {edit_start, edit_length} <= slot_fields[16:0];

    // ------------------------------------------------------------------------
    // Interlocks
    // ------------------------------------------------------------------------

    // The word masks of the writing grants of the last four cycles are kept
    // here with their thread index, and each unit checks its head against
    // those of its own thread.  Entry 1 is the grant of the previous cycle,
    // whose index is that of the thread described now.  A head pushed into an
    // empty queue cannot overlap a grant of this cycle, so the push units
    // check entries 1 to 3, which are 2 to 4 cycles old in the next cycle.
    logic [31:0]      grant_writes;
    logic [4:2][31:0] older_mask;
    logic [4:2][4:0]  older_thread;
    logic [4:2]       older_writes;
    logic [4:1][31:0] history_mask;
    logic [4:1][4:0]  history_thread;
    logic [4:1]       history_writes;
    logic [31:0]      described_mask;
    logic [31:0]      described_busy;
    logic [4:1]       described_own;
    logic             described_interlocked;
    logic [2:0]       described_overlap;
    logic [3:0][2:0]  push_overlap;

    assign history_mask   = {older_mask, granted_mask};
    assign history_thread = {older_thread, describe_index};
    assign history_writes = {older_writes, |grant_writes};

    always_ff @(posedge clock)
        if (reset) older_writes <= '0;
        else       older_writes <= history_writes[3:1];

    always_ff @(posedge clock) begin
        older_mask   <= history_mask[3:1];
        older_thread <= history_thread[3:1];
    end

    // The words written by the described thread come from flops, so its
    // check waits only for the mask.  Its overlap with entries 1 to 3 is
    // registered in the thread.
    assign described_mask = unit_descriptor[4][66:35];

    always_comb begin
        described_busy = '0;
        for (int k = 1; k <= 4; k++) begin
            described_own[k] = history_writes[k] && (k == 1 || history_thread[k] == describe_index);
            if (described_own[k])
                described_busy = described_busy | history_mask[k];
        end
    end

    assign described_interlocked = |(described_mask & described_busy);

    for (genvar k = 1; k <= 3; k++) begin : described_entry
        assign described_overlap[k - 1] = described_own[k] && |(described_mask & history_mask[k]);
    end

    for (genvar e = 0; e < 4; e++) begin : push_check
        logic [31:0] pushed_mask;
        logic [4:0]  pushed_thread;

        assign pushed_mask   = unit_descriptor[e][66:35];
        assign pushed_thread = {2'(e), request_thread[e]};

        for (genvar k = 1; k <= 3; k++) begin : entry
            assign push_overlap[e][k - 1] = history_writes[k] && history_thread[k] == pushed_thread &&
                                            |(pushed_mask & history_mask[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Threads
    // ------------------------------------------------------------------------

    logic [31:0]       eligible;
    logic [31:0]       new_head;
    logic [31:0][1:0]  head_slots;
    logic [31:0][7:0]  head_bank_set;
    logic [31:0]       head_responding;
    logic [31:0][7:0]  thread_start;
    logic [31:0][8:0]  thread_length;
    logic [31:0]       thread_buffer;
    logic [31:0]       thread_slot;
    logic [31:0]       held_interlock;
    logic [31:0][2:0]  thread_interlocks;
    logic [31:0][3:0]  thread_conflicts;
    logic [3:0]        credit_ok;

    for (genvar t = 0; t < 32; t++) begin : thread
        hvc_coproc_thread queue (
            .clock            (clock),
            .reset            (reset),
            .push             (push[t]),
            .push_code        (request_code[t / 8]),
            .push_descriptor  (unit_descriptor[t / 8][34:23]),
            .push_overlap     (push_overlap[t / 8]),
            .space            (space[t]),
            .push_slot        (push_slot[t]),
            .push_head        (push_head[t]),
            .stale            (stale[t]),
            .next_head_slot   (next_head_slot[t]),
            .start            (start[t]),
            .length           (length[t]),
            .selected         (describe_select[t]),
            .described        (unit_descriptor[4][34:23]),
            .describing       (describing[t]),
            .described_blocked (described_blocked),
            .described_interlocked (described_interlocked),
            .described_overlap (described_overlap),
            .grant            (grant[t]),
            .eligible         (eligible[t]),
            .new_head         (new_head[t]),
            .head_slots       (head_slots[t]),
            .head_bank_set    (head_bank_set[t]),
            .head_responding  (head_responding[t]),
            .head_described   (head_described[t]),
            .editing          (editing[t]),
            .edit_start       (edit_start),
            .edit_length      (edit_length),
            .load_done        (load_done_valid[t / 8] && load_done_buffer[t / 8][3:1] == 3'(t % 8)),
            .load_done_buffer (load_done_buffer[t / 8][0]),
            .load_done_length (load_done_length[t / 8]),
            .bank_masked      (bank_masked),
            .credit_ok        (credit_ok[t / 8]),
            .grant_start      (thread_start[t]),
            .grant_length     (thread_length[t]),
            .grant_buffer     (thread_buffer[t]),
            .grant_slot       (thread_slot[t]),
            .grant_writes     (grant_writes[t]),
            .held_interlock   (held_interlock[t]),
            .interlock_count  (thread_interlocks[t]),
            .conflict_count   (thread_conflicts[t])
        );
    end

    // Only the thread granted in the previous cycle holds nonzero state, so
    // one OR picks it for the pipeline.
    always_comb begin
        granted_start      = '0;
        granted_length     = '0;
        granted_buffer     = '0;
        granted_slot       = '0;
        for (int t = 0; t < 32; t++) begin
            granted_start      = granted_start | thread_start[t];
            granted_length     = granted_length | thread_length[t];
            granted_buffer     = granted_buffer | thread_buffer[t];
            granted_slot       = granted_slot | thread_slot[t];
        end
    end

    hvc_coproc_arbiter arbiter (
        .clock       (clock),
        .reset       (reset),
        .eligible    (eligible),
        .new_head    (new_head),
        .slots       (head_slots),
        .grant       (grant),
        .grant_valid (grant_valid),
        .later_slot  (grant_later)
    );

    // ------------------------------------------------------------------------
    // Slot pipeline and banks
    // ------------------------------------------------------------------------

    logic [7:0]        slot_read_enable;
    logic [7:0][7:0]   slot_read_row;
    logic [7:0]        slot_read_busy;
    logic [7:0]        slot_write_enable;
    logic [7:0]        slot_write_later;
    logic [7:0][7:0]   slot_write_row;
    logic [7:0][71:0]  slot_write_data;
    logic [7:0]        read_zero;
    logic [7:0][63:0]  word_data;
    logic [7:0][63:0]  word_previous;
    logic [7:0]        word_corrected;
    logic [7:0]        word_uncorrectable;

    logic [1:0]        checked_valid;
    logic [1:0][5:0]   checked_window;
    logic [1:0]        checked_corrected;
    logic [1:0]        checked_uncorrectable;

    logic              response_push;
    logic [1:0]        response_engine;
    logic [2:0]        response_thread_next;
    logic [31:0]       response_word;
    logic [3:0]        release_one;
    logic [3:0]        release_buffer_one;
    logic [7:0]        release_start_one;
    logic [8:0]        release_length_one;
    logic [2:0]        release_status_one;
    logic [1:0]        release_action_one;
    logic [4:0]        release_requests_one;
    logic [6:0]        release_classes_one;
    logic [15:0]       release_stalls_one;
    logic [7:0]        release_conflicts_one;
    logic [7:0]        release_interlocks_one;

    logic              count_request;
    logic              count_slot;
    logic              count_range;
    logic [3:0]        count_corrected;
    logic [3:0]        count_uncorrectable;

    hvc_coproc_pipeline pipeline (
        .clock                 (clock),
        .reset                 (reset),
        .store_write           (accept),
        .store_address         (store_address),
        .store_request         (store_request),
        .grant                 (grant),
        .grant_valid           (grant_valid),
        .grant_later           (grant_later),
        .head_slots            (head_slots),
        .head_bank_set         (head_bank_set),
        .granted_start         (granted_start),
        .granted_length        (granted_length),
        .granted_buffer        (granted_buffer),
        .granted_slot          (granted_slot),
        .granted_mask          (granted_mask),
        .granted_up            (granted_up),
        .granted_phase_word    (granted_phase_word),
        .thread_interlocks     (thread_interlocks),
        .thread_conflicts      (thread_conflicts),
        .read_enable           (slot_read_enable),
        .read_row              (slot_read_row),
        .read_zero             (read_zero),
        .write_enable          (slot_write_enable),
        .write_row             (slot_write_row),
        .write_data            (slot_write_data),
        .read_busy             (slot_read_busy),
        .write_later           (slot_write_later),
        .word_data             (word_data),
        .word_previous         (word_previous),
        .word_corrected        (word_corrected),
        .word_uncorrectable    (word_uncorrectable),
        .checked_valid         (checked_valid),
        .checked_window        (checked_window),
        .checked_corrected     (checked_corrected),
        .checked_uncorrectable (checked_uncorrectable),
        .load_done_valid       (load_done_valid),
        .load_done_buffer      (load_done_buffer),
        .response_push         (response_push),
        .response_engine       (response_engine),
        .response_thread       (response_thread_next),
        .response_word         (response_word),
        .release_valid         (release_one),
        .release_buffer        (release_buffer_one),
        .release_start         (release_start_one),
        .release_length        (release_length_one),
        .release_status        (release_status_one),
        .release_action        (release_action_one),
        .release_requests      (release_requests_one),
        .release_classes       (release_classes_one),
        .release_stalls        (release_stalls_one),
        .release_conflicts     (release_conflicts_one),
        .release_interlocks    (release_interlocks_one),
        .count_request         (count_request),
        .count_slot            (count_slot),
        .count_range           (count_range),
        .count_corrected       (count_corrected),
        .count_uncorrectable   (count_uncorrectable)
    );

    // One release leaves per cycle, so its fields are shared by the engines.
    assign release_valid = release_one;

    for (genvar e = 0; e < 4; e++) begin : release_fields
        assign release_buffer[e]     = release_buffer_one;
        assign release_start[e]      = release_start_one;
        assign release_length[e]     = release_length_one;
        assign release_status[e]     = release_status_one;
        assign release_action[e]     = release_action_one;
        assign release_requests[e]   = release_requests_one;
        assign release_classes[e]    = release_classes_one;
        assign release_stalls[e]     = release_stalls_one;
        assign release_conflicts[e]  = release_conflicts_one;
        assign release_interlocks[e] = release_interlocks_one;
    end

    // ------------------------------------------------------------------------
    // Loader and rewriter ports
    // ------------------------------------------------------------------------

    logic [7:0]        access_write_enable;
    logic [7:0][7:0]   access_write_row;
    logic [7:0][71:0]  access_write_data;
    logic [7:0]        access_read_enable;
    logic [7:0][7:0]   access_read_row;
    logic              inject_armed;
    logic [1:0]        inject_engine;
    logic [4:0]        inject_word;
    logic [71:0]       inject_mask;
    logic         inject_used;
    logic [3:0]   count_conflicts;
    logic [3:0]   count_starved;

    hvc_coproc_access access (
        .clock                 (clock),
        .reset                 (reset),
        .load_valid            (load_valid),
        .load_buffer           (load_buffer),
        .load_word             (load_word),
        .load_data             (load_data),
        .load_ready            (load_ready),
        .read_valid            (read_valid),
        .read_buffer           (read_buffer),
        .read_word             (read_word),
        .read_ready            (read_ready),
        .read_data_valid       (read_data_valid),
        .read_data             (read_data),
        .read_error            (read_error),
        .slot_read_busy        (slot_read_busy),
        .slot_write_later      (slot_write_later),
        .inject_armed          (inject_armed),
        .inject_engine         (inject_engine),
        .inject_word           (inject_word),
        .inject_mask           (inject_mask),
        .inject_used           (inject_used),
        .write_enable          (access_write_enable),
        .write_row             (access_write_row),
        .write_data            (access_write_data),
        .read_enable           (access_read_enable),
        .read_row              (access_read_row),
        .word_data             (word_data),
        .word_corrected        (word_corrected),
        .word_uncorrectable    (word_uncorrectable),
        .checked_valid         (checked_valid),
        .checked_window        (checked_window),
        .checked_corrected     (checked_corrected),
        .checked_uncorrectable (checked_uncorrectable),
        .bank_masked           (bank_masked),
        .conflicts             (count_conflicts),
        .starved               (count_starved)
    );

    logic [7:0]        bank_read_enable;
    logic [7:0][7:0]   bank_read_row;
    logic [7:0]        bank_write_enable;
    logic [7:0][7:0]   bank_write_row;
    logic [7:0][71:0]  bank_write_data;

    always_comb
        for (int b = 0; b < 8; b++) begin
            bank_read_enable[b]  = slot_read_enable[b] || access_read_enable[b];
            bank_read_row[b]     = slot_read_enable[b] ? slot_read_row[b] : access_read_row[b];
            bank_write_enable[b] = slot_write_enable[b] || access_write_enable[b];
            bank_write_row[b]    = slot_write_enable[b] ? slot_write_row[b] : access_write_row[b];
            bank_write_data[b]   = slot_write_enable[b] ? slot_write_data[b] : access_write_data[b];
        end

    hvc_coproc_banks banks (
        .clock              (clock),
        .reset              (reset),
        .read_enable        (bank_read_enable),
        .read_row           (bank_read_row),
        .read_zero          (read_zero),
        .write_enable       (bank_write_enable),
        .write_row          (bank_write_row),
        .write_data         (bank_write_data),
        .word_data          (word_data),
        .word_previous      (word_previous),
        .word_corrected     (word_corrected),
        .word_uncorrectable (word_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    logic [3:0] granted_responding;

    always_comb
        for (int e = 0; e < 4; e++)
            granted_responding[e] = |(grant[8 * e +: 8] & head_responding[8 * e +: 8]) && !grant_later;

    hvc_coproc_responses responses (
        .clock           (clock),
        .reset           (reset),
        .engine_enable   (engine_enable),
        .push            (response_push),
        .push_engine     (response_engine),
        .push_thread     (response_thread_next),
        .push_word       (response_word),
        .granted         (granted_responding),
        .response_valid  (response_valid),
        .response_thread (response_thread),
        .response_data   (response_data),
        .credit_ok       (credit_ok)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [5:0] count_interlocks;

    always_comb begin
        count_interlocks = '0;
        for (int t = 0; t < 32; t++)
            count_interlocks = count_interlocks + 6'(held_interlock[t]);
    end

    always_ff @(posedge clock)
        if (reset) attention_ecc <= 1'b0;
        else       attention_ecc <= count_uncorrectable != 4'd0;

    hvc_coproc_registers registers (
        .clock               (clock),
        .reset               (reset),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error),
        .count_request       (count_request),
        .count_slot          (count_slot),
        .count_conflicts     (count_conflicts),
        .count_interlocks    (count_interlocks),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable),
        .count_range         (count_range),
        .count_starved       (count_starved),
        .header_depth        (header_depth),
        .inject_armed        (inject_armed),
        .inject_engine       (inject_engine),
        .inject_word         (inject_word),
        .inject_mask         (inject_mask),
        .inject_used         (inject_used),
        .load_done_valid     (load_done_valid)
    );

endmodule
