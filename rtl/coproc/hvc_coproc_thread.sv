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
    input  logic [11:0] push_descriptor,
    input  logic [2:0]  push_overlap,
    output logic        space,
    output logic        push_slot,
    output logic        push_head,

    // Shared descriptor unit
    output logic        stale,
    output logic        next_head_slot,
    output logic [7:0]  start,
    output logic [8:0]  length,
    input  logic        selected,
    input  logic [11:0] described,
    output logic        describing,
    input  logic        described_blocked,
    input  logic        described_interlocked,
    input  logic [2:0]  described_overlap,

    // Scheduler
    input  logic        grant,
    output logic        eligible,
    output logic        new_head,
    output logic [1:0]  head_slots,
    output logic [7:0]  head_bank_set,
    output logic        head_responding,
    output logic        head_described,

    // Start and length after the edit granted in the previous cycle
    output logic        editing,
    input  logic [7:0]  edit_start,
    input  logic [8:0]  edit_length,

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
    output logic        grant_writes,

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
    logic [1:0]      slot_index;
    logic [1:0]      slots;
    logic            more_slots;
    logic            pop;
    logic [1:0]      count_next;
    logic            head_from_push;
    logic            head_from_next;

    // The grants of an edit's slots before its last keep the head; the
    // forced grant of its last slot retires it.
    assign more_slots     = grant && slot_index + 2'd1 != slots;
    assign pop            = grant && !more_slots;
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
            slot_index  <= '0;
        end else begin
            count       <= count_next;
            space       <= count_next != 2'd2;
            if (grant)
                slot_index <= more_slots ? slot_index + 2'd1 : 2'd0;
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

    // {bank set, slots, writes, moves}, formed by the engine's unit at a
    // push into the head and by the shared unit after any other change of the
    // head or of the window.  The fields needed only at the grant are kept in
    // the memories of the units, and the source bit tells which one holds
    // them.
    logic        valid;
    logic        describe;
    logic        described_source;
    logic [11:0] descriptor;
    logic [7:0]  bank_set;
    logic        writes;
    logic        moves;

    assign {bank_set, slots, writes, moves} = descriptor;

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    logic [8:0] other_length;
    logic       edit_pending;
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
            end else if (edit_pending) begin
                start  <= edit_start;
                length <= edit_length;
            end
            if (load_other)
                other_length <= load_done_length;
            if (release_now)
                buffer <= !buffer;
        end

    // An edit takes its new start and length, read from the memory at its
    // grant, in the next cycle.  A handover in the grant cycle or in the next
    // one takes precedence.
    assign editing = edit_now && !load_current;

    always_ff @(posedge clock)
        if (reset) edit_pending <= 1'b0;
        else       edit_pending <= editing;

    always_ff @(posedge clock)
        if (head_from_push) begin
            descriptor       <= push_descriptor;
            described_source <= 1'b0;
        end else if (describe) begin
            descriptor       <= described;
            described_source <= 1'b1;
        end

    // A descriptor formed at a push holds only while the start and length
    // stay as they were in the push cycle.  A push that becomes head in the
    // cycle of a pop is described again by the shared unit in the next cycle,
    // which takes the thread granted now, because only that unit sees the
    // words that this grant writes.
    always_ff @(posedge clock)
        if (reset)
            valid <= 1'b0;
        else if (head_from_push)
            valid <= !changed && !pop;
        else if (head_from_next || changed)
            valid <= 1'b0;
        else if (describe)
            valid <= 1'b1;

    // Such a head is kept out of the stale vector, so that a cycle without
    // grant does not choose it a second time.
    logic unheld;
    logic redescribe;

    always_ff @(posedge clock)
        if (reset) redescribe <= 1'b0;
        else       redescribe <= head_from_push && pop && !changed;

    assign unheld     = count != 2'd0 && !valid;
    assign stale      = unheld && !redescribe;
    assign describe   = selected && unheld;
    assign describing = describe;

    // Only a push into an empty queue writes the engine's memory.
    assign push_head = push && count == 2'd0;

    // ------------------------------------------------------------------------
    // Own read-modify-writes in flight
    // ------------------------------------------------------------------------

    // Bit k of the overlap is set when the head reads a word that this
    // thread's grant of k + 2 cycles ago writes.  The descriptor units form
    // it from the grants of the last four cycles, and it then only ages.  A
    // waiting head never overlaps a grant of the previous cycle, because its
    // thread was not granted then or the head is being described.
    logic [2:0] overlap;
    logic [4:0] writing;

    always_ff @(posedge clock)
        if (reset)
            overlap <= '0;
        else if (head_from_push)
            overlap <= push_overlap;
        else if (describe)
            overlap <= described_overlap;
        else
            overlap <= {overlap[1:0], 1'b0};

    always_ff @(posedge clock)
        if (reset) writing <= '0;
        else       writing <= {writing[3:0], grant && writes};

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------

    logic        interlocked;
    logic        bank_blocked;
    logic        responding;
    logic        release_wait;
    logic        credit_wait;
    logic        candidate;
    logic        held_bank;

    // A head being described this cycle is checked by the shared unit, so it
    // is eligible in the next cycle as if its descriptor had been registered
    // already.
    assign interlocked  = describe ? described_interlocked : |overlap;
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

    assign head_slots     = slots;
    assign head_bank_set  = bank_set;
    assign head_described = described_source;

    always_ff @(posedge clock)
        head_responding <= responding;

    assign grant_writes = writing[0];

    // Copies of the grant cycle, cleared after any other cycle so that the
    // copies of all threads can simply be ORed
    always_ff @(posedge clock)
        if (!grant) begin
            grant_start      <= '0;
            grant_length     <= '0;
            grant_buffer     <= 1'b0;
            grant_slot       <= 1'b0;
        end else begin
            grant_start      <= start;
            grant_length     <= length;
            grant_buffer     <= buffer;
            grant_slot       <= read_slot;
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
