// ============================================================================
// hvc_coproc_thread.sv
// Request queue, window state and eligibility of one thread
// ============================================================================

module hvc_coproc_thread
    import hvc_coproc_pkg::*;
(
    input  logic        clock,
    input  logic        reset,

    // Engine port, with the request-only fields and the descriptor formed
    input  logic        push,
    input  logic [2:0]  push_code,
    input  logic [47:0] push_descriptor,
    output logic        space,
    output logic        push_slot,

    // Shared descriptor unit
    output logic        stale,
    output logic        next_head_slot,
    output logic [7:0]  start,
    output logic [8:0]  length,
    input  logic        selected,
    input  logic [47:0] described,
    input  logic        described_blocked,

    // Scheduler
    input  logic        grant,
    output logic        eligible,
    output logic        new_head,
    output logic        head_two_slot,
    output logic [7:0]  head_bank_set,
    output logic        head_responding,

    // Loader handover
    input  logic        load_done,
    input  logic        load_done_buffer,
    input  logic [8:0]  load_done_length,

    // Shared conditions
    input  logic [7:0]  bank_masked,
    input  logic        credit_ok,

    // State of the grant cycle, zero after a cycle without grant
    output logic [7:0]  grant_start,
    output logic [8:0]  grant_length,
    output logic        grant_buffer,
    output logic        grant_slot,
    output logic [15:0] grant_mask,
    output logic [3:0]  grant_phase_word,

    // Stall causes of the head
    output logic        held_interlock,
    output logic [2:0]  interlock_count,
    output logic [3:0]  conflict_count
);

    // ------------------------------------------------------------------------
    // Queue of two requests
    // ------------------------------------------------------------------------

    // The requests themselves are held in the engine's queue memory at
    // {thread, slot}; only their codes are kept here.
    logic [1:0]      count;
    logic [1:0][2:0] codes;
    logic            read_slot;
    logic            write_slot;
    logic            second_slot;
    logic            first_of_two;
    logic            pop;
    logic [1:0]      count_next;
    logic            head_from_push;
    logic            head_from_next;

    // The first grant of a two-slot edit keeps the head; the forced second
    // grant in the following cycle retires it.
    assign first_of_two   = grant && head_two_slot && !second_slot;
    assign pop            = grant && !first_of_two;
    assign count_next     = count + {1'b0, push} - {1'b0, pop};
    assign head_from_push = push && (count == 2'd0 || (count == 2'd1 && pop));
    assign head_from_next = pop && count == 2'd2;
    assign new_head       = head_from_push || head_from_next;
    assign push_slot      = write_slot;

    always_ff @(posedge clock)
        if (reset) begin
            count       <= '0;
            read_slot   <= 1'b0;
            write_slot  <= 1'b0;
            space       <= 1'b1;
            second_slot <= 1'b0;
        end else begin
            count       <= count_next;
            space       <= count_next != 2'd2;
            second_slot <= first_of_two;
            if (push)
                write_slot <= !write_slot;
            if (pop)
                read_slot <= !read_slot;
        end

    always_ff @(posedge clock)
        if (push)
            codes[write_slot] <= push_code;

    logic [2:0] head_code;

    assign head_code      = codes[read_slot];
    assign next_head_slot = read_slot ^ pop;

    // ------------------------------------------------------------------------
    // Head descriptor
    // ------------------------------------------------------------------------

    // {word mask, bank set, two slots, writes, moves, phase word, new start,
    // new length}, formed by the engine's unit at a push into the head and by
    // the shared unit after any other change of the head or of the window.
    logic        valid;
    logic        describe;
    logic [47:0] descriptor;
    logic [15:0] word_mask;
    logic [7:0]  bank_set;
    logic        two_slot;
    logic        writes;
    logic        moves;
    logic [3:0]  phase_word;
    logic [7:0]  new_start;
    logic [8:0]  new_length;

    assign {word_mask, bank_set, two_slot, writes, moves, phase_word, new_start, new_length} = descriptor;

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    logic [8:0] other_length;
    logic       buffer;
    logic       load_current;
    logic       load_other;
    logic       release_now;
    logic       edit_now;
    logic       changed;

    assign load_current = load_done && load_done_buffer == buffer;
    assign load_other   = load_done && load_done_buffer != buffer;
    assign release_now  = pop && head_code == CODE_RELEASE;
    assign edit_now     = pop && moves;
    assign changed      = load_current || release_now || edit_now;

    always_ff @(posedge clock)
        if (reset) begin
            start        <= 8'd32;
            length       <= '0;
            other_length <= '0;
            buffer       <= 1'b0;
        end else begin
            if (load_current) begin
                start  <= 8'd32;
                length <= load_done_length;
            end else if (release_now) begin
                start  <= 8'd32;
                length <= load_other ? load_done_length : other_length;
            end else if (edit_now) begin
                start  <= new_start;
                length <= new_length;
            end
            if (load_other)
                other_length <= load_done_length;
            if (release_now)
                buffer <= !buffer;
        end

    // A descriptor formed at a push holds only while the start and length
    // stay as they were in the push cycle.
    always_ff @(posedge clock)
        if (reset)
            valid <= 1'b0;
        else if (head_from_push)
            valid <= !changed;
        else if (head_from_next || changed)
            valid <= 1'b0;
        else if (describe)
            valid <= 1'b1;

    always_ff @(posedge clock)
        if (head_from_push)
            descriptor <= push_descriptor;
        else if (describe)
            descriptor <= described;

    assign stale    = count != 2'd0 && !valid;
    assign describe = selected && stale;

    // ------------------------------------------------------------------------
    // Own read-modify-writes in flight
    // ------------------------------------------------------------------------

    // The head is checked against the words written by this thread's grants
    // of the last four cycles.  A thread is never granted in the cycle after
    // its own grant, except for the forced second slot of a two-slot edit,
    // which writes the same words, so at most two different masks fall in
    // that window.  Two entries hold them: a new request takes the older
    // entry, a second slot refreshes the entry of its first, and an entry
    // clears itself four cycles after its last write.  The grant of this
    // cycle needs no entry, because the granted head is retired or waits for
    // its forced second slot, so it is never eligible in the next cycle.
    logic [1:0][15:0] recent;
    logic [1:0][1:0]  recent_age;
    logic             recent_next;
    logic             recording;
    logic             target;
    logic [1:0]       record;
    logic [1:0]       expire;
    logic [15:0]      busy;
    logic [4:0]       writing;

    assign recording = grant && writes;
    assign target    = second_slot ? !recent_next : recent_next;
    assign record[0] = recording && !target;
    assign record[1] = recording && target;
    assign busy      = recent[0] | recent[1];

    for (genvar k = 0; k < 2; k++) begin : entry
        assign expire[k] = recent_age[k] == 2'd3 && !record[k];

        always_ff @(posedge clock)
            if (reset || expire[k])
                recent[k] <= '0;
            else if (record[k])
                recent[k] <= word_mask;

        always_ff @(posedge clock)
            if (reset)
                recent_age[k] <= 2'd3;
            else if (record[k])
                recent_age[k] <= 2'd0;
            else
                recent_age[k] <= recent_age[k] + {1'b0, recent_age[k] != 2'd3};
    end

    always_ff @(posedge clock)
        if (reset) begin
            recent_next <= 1'b0;
            writing     <= '0;
        end else begin
            if (recording && !second_slot)
                recent_next <= !recent_next;
            writing <= {writing[3:0], recording};
        end

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------

    logic [15:0] check_mask;
    logic        interlocked;
    logic        bank_blocked;
    logic        responding;
    logic        release_wait;
    logic        credit_wait;
    logic        candidate;
    logic        held_bank;

    // A head being described this cycle is checked with the shared unit's
    // descriptor, so it is eligible in the next cycle as if that descriptor
    // had been registered already.
    assign check_mask   = describe ? described[47:32] : word_mask;
    assign interlocked  = |(check_mask & busy);
    assign bank_blocked = describe ? described_blocked : |(bank_set & bank_masked);
    assign responding   = head_code == CODE_EXTRACT || head_code == CODE_LENGTH || head_code == CODE_RELEASE;
    assign release_wait = head_code == CODE_RELEASE && |writing;
    assign credit_wait  = responding && !credit_ok;
    assign candidate    = count != 2'd0 && (valid || describe) && !grant && !load_current;

    always_ff @(posedge clock)
        if (reset) begin
            eligible       <= 1'b0;
            held_interlock <= 1'b0;
            held_bank      <= 1'b0;
        end else begin
            eligible       <= candidate && !interlocked && !bank_blocked && !release_wait && !credit_wait;
            held_interlock <= candidate && interlocked && !bank_blocked && !release_wait && !credit_wait;
            held_bank      <= candidate && bank_blocked;
        end

    assign head_two_slot = two_slot;
    assign head_bank_set = bank_set;

    always_ff @(posedge clock)
        head_responding <= responding;

    // Copies of the grant cycle, cleared after any other cycle so that the
    // copies of all threads can simply be ORed
    always_ff @(posedge clock)
        if (!grant) begin
            grant_start      <= '0;
            grant_length     <= '0;
            grant_buffer     <= 1'b0;
            grant_slot       <= 1'b0;
            grant_mask       <= '0;
            grant_phase_word <= '0;
        end else begin
            grant_start      <= start;
            grant_length     <= length;
            grant_buffer     <= buffer;
            grant_slot       <= read_slot;
            grant_mask       <= word_mask;
            grant_phase_word <= phase_word;
        end

    // ------------------------------------------------------------------------
    // Stall counts of the head
    // ------------------------------------------------------------------------

    logic granted;

    always_ff @(posedge clock)
        if (reset) begin
            granted         <= 1'b0;
            interlock_count <= '0;
            conflict_count  <= '0;
        end else begin
            granted <= grant;
            if (granted) begin
                interlock_count <= '0;
                conflict_count  <= '0;
            end else begin
                if (held_interlock && interlock_count != 3'd7)
                    interlock_count <= interlock_count + 3'd1;
                if (held_bank && conflict_count != 4'd15)
                    conflict_count <= conflict_count + 4'd1;
            end
        end

endmodule
