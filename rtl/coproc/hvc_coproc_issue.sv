// ============================================================================
// hvc_coproc_issue.sv
// Request queues, describers, thread state and slot grant
// ============================================================================

module hvc_coproc_issue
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
    input  logic [3:0]            response_taken,
    input  logic [3:0][2:0]       response_taken_thread,

    // Handovers
    input  logic [3:0]            load_done_valid,
    input  logic [3:0][3:0]       load_done_buffer,
    input  logic [3:0][8:0]       load_done_length,

    // Releases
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

    // Grant
    input  logic                  starve_request,
    output logic                  empty_grant,
    output logic                  slot_grant,
    output logic [4:0]            slot_thread,
    output slot_record_t          slot_record,

    // Slot results and responses
    input  ecc_result_t           ecc_result,
    input  field_result_t         field_result,
    output logic                  response_write,
    output logic [1:0]            response_engine,
    output logic [2:0]            response_thread,
    output logic                  response_fill,
    output logic [1:0]            response_fill_engine,
    output logic [31:0]           response_word,

    // Counter events
    output logic                  count_request,
    output logic                  count_slot,
    output logic [15:0]           count_interlocks,
    output logic                  count_range,
    output logic                  count_starved
);

    // ------------------------------------------------------------------------
    // Round-robin picks
    // ------------------------------------------------------------------------

    // The first set bit at or after the search start, else the first set
    // bit.  The bits above the pick start the next search.
    function automatic logic [15:0] pick_of_8(input logic [7:0] bits, input logic [7:0] from);
        logic [7:0] masked;
        logic [7:0] pick;
        logic [7:0] seen_masked;
        logic [7:0] seen_bits;
        masked = bits & from;
        seen_masked[0] = 1'b0;
        seen_bits[0]   = 1'b0;
        for (int i = 1; i < 8; i++) begin
            seen_masked[i] = seen_masked[i - 1] | masked[i - 1];
            seen_bits[i]   = seen_bits[i - 1] | bits[i - 1];
        end
        for (int i = 0; i < 8; i++)
            pick[i] = masked != 0 ? masked[i] & !seen_masked[i] : bits[i] & !seen_bits[i];
        return {~(pick | (pick - 8'd1)), pick};
    endfunction

    // The same over 32 bits, from a doubled vector whose low half holds only
    // the bits from the start up, so one carry chain finds it.
    function automatic logic [63:0] pick_of_32(input logic [31:0] bits, input logic [31:0] from);
        logic [63:0] doubled;
        logic [63:0] lowest;
        logic [31:0] pick;
        doubled = {bits, bits & from};
        lowest  = doubled & (~doubled + 64'd1);
        pick    = lowest[63:32] | lowest[31:0];
        return {~(pick | (pick - 32'd1)), pick};
    endfunction

    // One-hot selection over the 32 threads, as a balanced tree
    function automatic logic [31:0] select_of_32(input logic [31:0] onehot, input logic [31:0][31:0] values);
        logic [15:0][31:0] pairs;
        logic [3:0][31:0]       quads;
        for (int i = 0; i < 16; i++)
            pairs[i] = (values[2 * i] & {32{onehot[2 * i]}}) | (values[2 * i + 1] & {32{onehot[2 * i + 1]}});
        for (int i = 0; i < 4; i++)
            quads[i] = pairs[4 * i] | pairs[4 * i + 1] | pairs[4 * i + 2] | pairs[4 * i + 3];
        return quads[0] | quads[1] | quads[2] | quads[3];
    endfunction

    // ------------------------------------------------------------------------
    // Engine port registers
    // ------------------------------------------------------------------------

    logic [3:0]             taken;
    logic [3:0]             in_valid;
    logic [3:0][2:0]        in_thread;
    logic [3:0][2:0]        in_code;
    logic [3:0][10:0]       in_offset;
    logic [3:0][4:0]        in_size;
    logic [3:0][31:0]       in_value;
    logic [15:0]            now;

    assign taken = request_valid & engine_enable;

    always_ff @(posedge clock)
        if (reset) begin
            in_valid <= '0;
            now      <= '0;
        end else begin
            in_valid <= taken;
            now      <= now + 16'd1;
        end

    always_ff @(posedge clock)
        for (int e = 0; e < ENGINES; e++)
            if (taken[e]) begin
                in_thread[e] <= request_thread[e];
                in_code[e]   <= request_code[e];
                in_offset[e] <= request_offset[e];
                in_size[e]   <= request_size[e];
                in_value[e]  <= request_value[e];
            end

    // ------------------------------------------------------------------------
    // Thread state
    // ------------------------------------------------------------------------

    // Queue
    logic [31:0][1:0]       queued;
    logic [31:0]            head;
    logic [31:0]            push;
    logic [31:0]            pop;

    // Description of the head
    logic [31:0]            described;
    logic [31:0]            described_set;
    logic [31:0]            two_slots;
    logic [31:0]            responds;
    logic [31:0]            releases;
    logic [31:0][7:0]       first_lanes;

    // Window.  A thread's start and length are held where they were formed:
    // the load values, the handed length of the current buffer, or the
    // values after the request last granted.
    logic [31:0]            buffer;
    logic [31:0]            window_after;
    logic [31:0]            window_handed;
    logic [31:0][1:0]       flag_double;
    logic [31:0][1:0]       flag_single;
    logic [31:0][1:0]       flag_range;
    logic [31:0]            handover_current;
    logic [31:0]            handover_here;

    // Issue
    logic [31:0]            busy;
    logic [31:0]            eligible;
    logic [31:0]            grant;
    logic [4:0]             grant_thread;
    logic [31:0]            ad_onehot;
    logic [31:0]            ad_clear;

    // Statistics
    logic [31:0][15:0]      busy_cycles;
    logic [31:0][7:0]       conflicts;
    logic [31:0]            packet_fresh;

    // Slot in AD
    logic                   second_due;
    logic                   ad_first;
    slot_record_t           record;
    logic [18:0]            ad_key;
    logic [47:0]            ad_extra;
    logic [15:0]            ad_mark;
    logic [43:0]            ad_description;
    logic                   ad_buffer;
    logic                   ad_refused;
    logic                   ad_front;
    logic [7:0]             ad_start;
    logic [8:0]             ad_length;
    logic [1:0][3:0]        ad_first_word;
    logic [1:0][3:0]        ad_word_count;
    logic [7:0]             ad_second_lanes;

    // ------------------------------------------------------------------------
    // Request store and describers
    // ------------------------------------------------------------------------

    logic [3:0]             dc_valid;
    logic [3:0][2:0]        dc_thread;
    logic [3:0][18:0]       dc_key;
    request_sums_t [3:0]    dc_sums;
    logic [3:0][7:0]        dc_start;
    logic [3:0][8:0]        dc_length;
    logic [3:0]             dc_buffer;
    logic [3:0][18:0]       ad_engine_key;
    logic [3:0][47:0]       ad_engine_extra;
    logic [3:0][15:0]       ad_engine_mark;
    logic [3:0][43:0]       ad_engine_description;
    logic [4:0]             ad_thread;
    logic                   ad_entry;
    logic [3:0]             responds_formed;
    logic [3:0]             two_formed;
    logic [3:0][1:0][7:0]   lanes_formed;
    logic [3:0][7:0]        start_formed;
    logic [3:0][8:0]        length_formed;

    for (genvar e = 0; e < ENGINES; e++) begin : engine

        // Code, offset and size are read by the describer and by AD, the
        // sums by the describer, and value and arrival stamp by AD.
        logic [18:0]   key_memory [16];
        request_sums_t sums_memory [16];
        logic [47:0]   extra_memory [16];
        logic [15:0]   mark_memory [16];
        logic [8:0]    handed_memory [16];
        logic [16:0]   window_memory [THREADS];
        logic [43:0]   description_memory [THREADS];

        logic [7:0]  thread_queued;
        logic [7:0]  thread_head;
        logic        store;
        logic        write_entry;
        logic [15:0] stamp;

        always_comb
            for (int t = 0; t < THREADS; t++) begin
                thread_queued[t] = queued[8 * e + t] != 2'd0;
                thread_head[t]   = head[8 * e + t];
            end

        // Store.  The stamp is c + 5, so the stall g - (c + 4) is now - stamp
        // in AD.
        assign store       = in_valid[e] && queued[8 * e + 32'(in_thread[e])] != 2'd2;
        assign write_entry = thread_head[in_thread[e]] ^ (queued[8 * e + 32'(in_thread[e])] == 2'd1);
        assign stamp       = now + 16'd4;

        always_ff @(posedge clock)
            if (store) begin
                key_memory[{in_thread[e], write_entry}]   <= {in_code[e], in_offset[e], in_size[e]};
                sums_memory[{in_thread[e], write_entry}]  <= request_sums(in_code[e], in_offset[e], in_size[e]);
                extra_memory[{in_thread[e], write_entry}] <= {in_value[e], stamp};
            end

        // Busy mark.  The thread's busy count at c + 4, where the interlock
        // count of the entry starts, is written at the end of c + 4 and read
        // in AD, at g + 1 >= c + 5.  The entry is not stored again before
        // its grant.
        logic [2:0]      mark_due;
        logic [2:0][3:0] mark_entry;
        logic [7:0]      mark_thread;
        logic [15:0]     mark_value;

        always_ff @(posedge clock)
            if (reset)
                mark_due <= '0;
            else
                mark_due <= {mark_due[1:0], store};

        always_ff @(posedge clock) begin
            mark_entry  <= {mark_entry[1:0], in_thread[e], write_entry};
            mark_thread <= 8'd1 << mark_entry[1][3:1];
        end

        always_comb begin
            mark_value = '0;
            for (int t = 0; t < THREADS; t++)
                mark_value = mark_value | (busy_cycles[8 * e + t] & {16{mark_thread[t]}});
        end

        always_ff @(posedge clock)
            if (mark_due[2])
                mark_memory[mark_entry[2]] <= mark_value;

        // Handed lengths of each buffer
        always_ff @(posedge clock)
            if (load_done_valid[e])
                handed_memory[load_done_buffer[e]] <= load_done_length[e];

        // Pick of the describer
        logic [7:0] forming;
        logic [7:0] pickable;
        logic [7:0] pick_above;
        logic [7:0] pick_next;
        logic       pick_head;
        logic [7:0] pick;
        logic [2:0] pick_thread;
        logic       pick_after;
        logic       pick_handed;
        logic       pick_buffer;
        logic       pick_handover;

        always_comb
            for (int t = 0; t < THREADS; t++) begin
                forming[t]  = dc_valid[e] && dc_thread[e] == 3'(t);
                pickable[t] = thread_queued[t] && !described[8 * e + t] && !forming[t] &&
                              !(second_due && ad_onehot[8 * e + t]);
            end

        assign {pick_next, pick} = pick_of_8(pickable, pick_above);

        always_comb begin
            pick_thread   = '0;
            pick_after    = 1'b0;
            pick_handed   = 1'b0;
            pick_buffer   = 1'b0;
            pick_handover = 1'b0;
            pick_head     = 1'b0;
            for (int t = 0; t < THREADS; t++)
                if (pick[t]) begin
                    pick_thread   = pick_thread | 3'(t);
                    pick_head     = pick_head | thread_head[t];
                    pick_after    = pick_after | (window_after[8 * e + t] && !handover_here[8 * e + t]);
                    pick_handed   = pick_handed | (window_handed[8 * e + t] && !handover_here[8 * e + t]);
                    pick_buffer   = pick_buffer | buffer[8 * e + t];
                    pick_handover = pick_handover | handover_here[8 * e + t];
                end
        end

        // Window of the picked thread.  The values after a grant stay in the
        // window memory until the thread's next head is formed, and no head
        // is picked from then until the next grant or handover.
        logic [7:0] after_start;
        logic [8:0] after_length;
        logic [8:0] handed_length;

        assign {after_start, after_length} = window_memory[pick_thread];
        assign handed_length               = handed_memory[{pick_thread, pick_buffer}];

        // DS: both entries of the thread are read and the head taken, and a
        // handover of this cycle is seen at once.
        always_ff @(posedge clock)
            if (reset) begin
                dc_valid[e] <= 1'b0;
                pick_above  <= '0;
            end else begin
                dc_valid[e] <= pickable != '0;
                if (pickable != '0)
                    pick_above <= pick_next;
            end

        always_ff @(posedge clock) begin
            dc_thread[e] <= pick_thread;
            dc_key[e]    <= pick_head ? key_memory[{pick_thread, 1'b1}] : key_memory[{pick_thread, 1'b0}];
            dc_sums[e]   <= pick_head ? sums_memory[{pick_thread, 1'b1}] : sums_memory[{pick_thread, 1'b0}];
            dc_start[e]  <= pick_after ? after_start : LOAD_START;
            dc_length[e] <= (after_length & {9{pick_after}}) | (handed_length & {9{pick_handed}}) |
                            (load_done_length[e] & {9{pick_handover}});
            dc_buffer[e] <= pick_buffer;
        end

        // DC
        logic             refused;
        logic             front;
        logic [1:0][3:0]  first_word;
        logic [1:0][3:0]  word_count;

        hvc_coproc_describe describe (
            .code         (dc_key[e][18:16]),
            .offset       (dc_key[e][15:5]),
            .size         (dc_key[e][4:0]),
            .start        (dc_start[e]),
            .length       (dc_length[e]),
            .sums         (dc_sums[e]),
            .refused      (refused),
            .responds     (responds_formed[e]),
            .front        (front),
            .two_slots    (two_formed[e]),
            .first_word   (first_word),
            .word_count   (word_count),
            .lanes        (lanes_formed[e]),
            .start_after  (start_formed[e]),
            .length_after (length_formed[e])
        );

        always_ff @(posedge clock)
            if (dc_valid[e])
                window_memory[dc_thread[e]] <= {start_formed[e], length_formed[e]};

        always_ff @(posedge clock)
            if (dc_valid[e])
                description_memory[dc_thread[e]] <= {dc_buffer[e], refused, front, dc_start[e], dc_length[e],
                                                      first_word[0], word_count[0], first_word[1], word_count[1],
                                                      lanes_formed[e][1]};

        // AD reads
        assign ad_engine_key[e]         = key_memory[{ad_thread[2:0], ad_entry}];
        assign ad_engine_extra[e]       = extra_memory[{ad_thread[2:0], ad_entry}];
        assign ad_engine_mark[e]        = mark_memory[{ad_thread[2:0], ad_entry}];
        assign ad_engine_description[e] = description_memory[ad_thread[2:0]];

    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    logic [31:0] grant_above;
    logic [31:0] grant_next;
    logic [31:0] grant_pick;
    logic        blocked;
    logic        granted;
    logic        grant_entry;
    logic        grant_two;
    logic [7:0]  grant_read_lanes;

    assign {grant_next, grant_pick} = pick_of_32(eligible, grant_above);

    // A second slot or an empty grant holds every thread.
    assign blocked     = second_due || starve_request;
    assign grant       = blocked ? '0 : grant_pick;
    assign granted     = !blocked && eligible != '0;
    assign empty_grant = !second_due && starve_request;

    // Only what AD needs at its start is selected here, the rest in AD.
    logic [31:0][31:0] grant_fields;
    logic [21:0]       grant_unused;

    always_comb
        for (int n = 0; n < GLOBAL_THREADS; n++)
            grant_fields[n] = {22'd0, head[n], two_slots[n], first_lanes[n]};

    assign {grant_unused, grant_entry, grant_two, grant_read_lanes} = select_of_32(grant_pick, grant_fields);

    for (genvar k = 0; k < 5; k++) begin : grant_index
        logic [31:0] has_bit;

        for (genvar n = 0; n < GLOBAL_THREADS; n++) begin : thread
            assign has_bit[n] = n[k];
        end

        assign grant_thread[k] = (grant_pick & has_bit) != '0;
    end

    assign slot_grant  = granted || second_due;
    assign slot_thread = second_due ? ad_thread : grant_thread;

    // AD registers: the second slot repeats the first slot's thread.
    logic        ad_valid;
    logic        ad_second;
    logic [7:0]  ad_read_lanes;
    logic [7:0]  ad_write_lanes;
    logic        empty_last;

    always_ff @(posedge clock)
        if (reset) begin
            grant_above <= '0;
            second_due  <= 1'b0;
            ad_valid    <= 1'b0;
            ad_second   <= 1'b0;
            ad_onehot   <= '0;
            empty_last  <= 1'b0;
        end else begin
            if (granted)
                grant_above <= grant_next;
            second_due <= granted && grant_two;
            ad_valid   <= slot_grant;
            ad_second  <= second_due;
            if (!second_due)
                ad_onehot <= grant;
            empty_last <= empty_grant;
        end

    always_ff @(posedge clock)
        if (second_due) begin
            ad_read_lanes <= ad_second_lanes;
        end else begin
            ad_thread     <= grant_thread;
            ad_entry      <= grant_entry;
            ad_read_lanes <= granted ? grant_read_lanes : '0;
        end

    // A first slot writes the words that it reads unless it is an EXTRACT.
    assign ad_write_lanes = ad_read_lanes & {8{ad_second || ad_key[18:16] != CODE_EXTRACT}};

    assign ad_first = ad_valid && !ad_second;
    assign ad_clear = ad_first ? ad_onehot : '0;

    // Last slot of a request
    assign pop = (grant & ~two_slots) | (second_due ? ad_onehot : '0);

    // The waiting figures are selected in AD.  The thread granted in g is
    // not busy in g and does not count a conflict in g, so its figures in
    // g + 1 are those of the grant.
    logic [31:0][31:0] ad_fields;
    logic [6:0]        ad_unused;
    logic [15:0]       ad_busy_cycles;
    logic [7:0]        ad_conflicts;
    logic              ad_fresh;

    always_comb
        for (int n = 0; n < GLOBAL_THREADS; n++)
            ad_fields[n] = {7'd0, busy_cycles[n], conflicts[n], packet_fresh[n]};

    assign {ad_unused, ad_busy_cycles, ad_conflicts, ad_fresh} = select_of_32(ad_onehot, ad_fields);

    // ------------------------------------------------------------------------
    // Threads
    // ------------------------------------------------------------------------

    for (genvar n = 0; n < GLOBAL_THREADS; n++) begin : thread

        localparam int E = n / THREADS;
        localparam int T = n % THREADS;

        // Queue
        logic [1:0] queued_next;
        logic       arriving;

        assign push[n]     = in_valid[E] && in_thread[E] == 3'(T) && queued[n] != 2'd2;
        assign arriving    = taken[E] && request_thread[E] == 3'(T);
        assign queued_next = queued[n] + 2'(push[n]) - 2'(pop[n]);

        // The space bit counts the request that enters IN this cycle.
        always_ff @(posedge clock)
            if (reset) begin
                queued[n]           <= '0;
                head[n]             <= 1'b0;
                request_space[E][T] <= 1'b1;
            end else begin
                queued[n]           <= queued_next;
                head[n]             <= head[n] ^ pop[n];
                request_space[E][T] <= 3'(queued_next) + 3'(arriving) < 3'd2;
            end

        // Description
        assign described_set[n] = dc_valid[E] && dc_thread[E] == 3'(T);

        always_ff @(posedge clock)
            if (described_set[n]) begin
                two_slots[n]   <= two_formed[E];
                responds[n]    <= responds_formed[E];
                releases[n]    <= dc_key[E][18:16] == CODE_RELEASE;
                first_lanes[n] <= lanes_formed[E][0];
            end

        // Window.  The grant's own buffer switch comes first, so a handover
        // in the cycle of a RELEASE grant finds the new buffer current.  The
        // memory of handed lengths is not reset, so a RELEASE into a buffer
        // not handed over since reset takes length 0 from the source instead.
        // Outside the values after a grant, the window is the handed one
        // exactly when its buffer has been handed over since reset.
        logic       handover;
        logic       handover_buffer;
        logic       release_now;
        logic [1:0] handed_known;

        assign handover            = load_done_valid[E] && load_done_buffer[E][3:1] == 3'(T);
        assign handover_buffer     = load_done_buffer[E][0];
        assign release_now         = grant[n] && releases[n];
        assign handover_current[n] = handover && handover_buffer == (buffer[n] ^ release_now);
        assign handover_here[n]    = handover && handover_buffer == buffer[n];
        assign window_handed[n]    = !window_after[n] && handed_known[buffer[n]];

        always_ff @(posedge clock)
            if (reset) begin
                buffer[n]       <= 1'b0;
                window_after[n] <= 1'b0;
                handed_known    <= '0;
            end else begin
                if (grant[n])
                    window_after[n] <= 1'b1;
                if (release_now) begin
                    buffer[n]       <= !buffer[n];
                    window_after[n] <= 1'b0;
                end
                if (handover)
                    handed_known[handover_buffer] <= 1'b1;
                if (handover_current[n])
                    window_after[n] <= 1'b0;
            end

        // Sticky flags of each buffer
        logic ecc_here;
        logic range_here;

        assign ecc_here   = ecc_result.valid && {ecc_result.engine, ecc_result.thread} == 5'(n);
        assign range_here = ad_clear[n] && record.refused;

        always_ff @(posedge clock)
            if (reset) begin
                flag_double[n] <= '0;
                flag_single[n] <= '0;
                flag_range[n]  <= '0;
            end else begin
                if (ecc_here && ecc_result.uncorrectable_count != '0)
                    flag_double[n][ecc_result.buffer] <= 1'b1;
                if (ecc_here && ecc_result.corrected_count != '0)
                    flag_single[n][ecc_result.buffer] <= 1'b1;
                if (range_here)
                    flag_range[n][record.buffer] <= 1'b1;
                if (handover) begin
                    flag_double[n][handover_buffer] <= 1'b0;
                    flag_single[n][handover_buffer] <= 1'b0;
                    flag_range[n][handover_buffer]  <= 1'b0;
                end
            end

        // Busy until write-back or until the response is taken
        logic [2:0] busy_count;
        logic [2:0] busy_count_next;
        logic       waiting_response;
        logic       waiting_response_next;
        logic       described_next;

        assign busy_count_next       = grant[n] && !responds[n] ? (two_slots[n] ? 3'd7 : 3'd6) :
                                       busy_count - 3'(busy_count != '0);
        assign waiting_response_next = grant[n] && responds[n] ||
                                       waiting_response && !(response_taken[E] && response_taken_thread[E] == 3'(T));
        assign busy[n]               = busy_count != '0 || waiting_response;

        // A handover into the current buffer discards a description formed
        // now or earlier.
        assign described_next = (described[n] || described_set[n]) && !pop[n] && !handover_current[n];

        always_ff @(posedge clock)
            if (reset) begin
                busy_count       <= '0;
                waiting_response <= 1'b0;
                described[n]     <= 1'b0;
                eligible[n]      <= 1'b0;
            end else begin
                busy_count       <= busy_count_next;
                waiting_response <= waiting_response_next;
                described[n]     <= described_next;
                eligible[n]      <= described_next && busy_count_next == '0 && !waiting_response_next;
            end

        // Statistics
        always_ff @(posedge clock)
            if (reset) begin
                busy_cycles[n]  <= '0;
                conflicts[n]    <= '0;
                packet_fresh[n] <= 1'b1;
            end else begin
                busy_cycles[n] <= busy_cycles[n] + 16'(busy[n]);
                if (ad_clear[n])
                    conflicts[n] <= '0;
                else if (eligible[n] && empty_grant && conflicts[n] != 8'hFF)
                    conflicts[n] <= conflicts[n] + 8'd1;
                if (ad_clear[n])
                    packet_fresh[n] <= 1'b0;
            end

    end

    // ------------------------------------------------------------------------
    // Slot record
    // ------------------------------------------------------------------------

    assign ad_key         = ad_engine_key[ad_thread[4:3]];
    assign ad_extra       = ad_engine_extra[ad_thread[4:3]];
    assign ad_mark        = ad_engine_mark[ad_thread[4:3]];
    assign ad_description = ad_engine_description[ad_thread[4:3]];

    assign {ad_buffer, ad_refused, ad_front, ad_start, ad_length, ad_first_word[0], ad_word_count[0],
            ad_first_word[1], ad_word_count[1], ad_second_lanes} = ad_description;

    always_comb begin
        record             = '0;
        record.valid       = ad_valid;
        record.code        = ad_key[18:16];
        record.engine      = ad_thread[4:3];
        record.thread      = ad_thread[2:0];
        record.buffer      = ad_buffer;
        record.second      = ad_second;
        record.refused     = ad_refused;
        record.start       = ad_start;
        record.length      = ad_length;
        record.offset      = ad_key[15:5];
        record.size        = ad_key[4:0];
        record.value       = ad_extra[47:16];
        record.front       = ad_front;
        record.first_word  = ad_first_word[ad_second];
        record.word_count  = ad_word_count[ad_second];
        record.read_lanes  = ad_read_lanes;
        record.write_lanes = ad_write_lanes;
    end

    assign slot_record = record;

    // ------------------------------------------------------------------------
    // Packet statistics
    // ------------------------------------------------------------------------

    // Per thread: stalls, conflicts, interlocks, requests and classes 4:0
    logic [41:0] packet_memory [GLOBAL_THREADS];

    logic [1:0]        selected_double;
    logic [1:0]        selected_single;
    logic [1:0]        selected_range;
    logic [31:0][31:0] flags_by_thread;
    logic [25:0]       flags_unused;

    always_comb
        for (int n = 0; n < GLOBAL_THREADS; n++)
            flags_by_thread[n] = {26'd0, flag_double[n], flag_single[n], flag_range[n]};

    assign {flags_unused, selected_double, selected_single, selected_range} = select_of_32(ad_onehot, flags_by_thread);

    // The packet's figures are formed in AD and registered.  The sums, the
    // write of the statistics memory and the release outputs follow in PS,
    // cycle g + 2 of the first slot.  AD reads the memory while PS writes
    // it without forwarding: the first slots of one thread are at least six
    // cycles apart (interlock, section 4.4), so AD and PS never hold the same
    // thread's first slots.
    logic [41:0] packet;
    logic [15:0] own_stalls;
    logic [15:0] own_interlocks;

    logic        ps_valid;
    logic        ps_release;
    logic [4:0]  ps_thread;
    logic        ps_buffer;
    logic [7:0]  ps_start;
    logic [8:0]  ps_length;
    logic [2:0]  ps_status;
    logic        ps_drop;
    logic [4:0]  ps_class;
    logic [41:0] ps_packet;
    logic [15:0] ps_own_stalls;
    logic [15:0] ps_own_interlocks;
    logic [7:0]  ps_conflicts;
    logic [2:0]  window_status;
    logic        ad_release;

    logic [15:0] packet_stalls;
    logic [7:0]  packet_conflicts;
    logic [7:0]  packet_interlocks;
    logic [4:0]  packet_requests;
    logic [4:0]  packet_classes;
    logic [16:0] stalls_sum;
    logic [8:0]  conflicts_sum;
    logic [16:0] interlocks_sum;
    logic [15:0] sum_stalls;
    logic [7:0]  sum_conflicts;
    logic [7:0]  sum_interlocks;
    logic [4:0]  sum_requests;
    logic [4:0]  sum_classes;

    assign packet = ad_fresh ? '0 : packet_memory[ad_thread];

    assign own_stalls     = now - ad_extra[15:0];
    assign own_interlocks = ad_busy_cycles - ad_mark;
    assign window_status  = {selected_single[ad_buffer], selected_range[ad_buffer], selected_double[ad_buffer]};
    assign ad_release     = ad_first && record.code == CODE_RELEASE;

    always_ff @(posedge clock)
        if (reset) begin
            ps_valid   <= 1'b0;
            ps_release <= 1'b0;
        end else begin
            ps_valid   <= ad_first;
            ps_release <= ad_release;
        end

    always_ff @(posedge clock) begin
        ps_thread         <= ad_thread;
        ps_buffer         <= ad_buffer;
        ps_start          <= ad_start;
        ps_length         <= ad_length;
        ps_status         <= window_status;
        ps_drop           <= record.value[1:0] != 2'd0;
        ps_class          <= record.code <= CODE_LENGTH ? 5'(1 << record.code) : 5'd0;
        ps_packet         <= packet;
        ps_own_stalls     <= own_stalls;
        ps_own_interlocks <= own_interlocks;
        ps_conflicts      <= ad_conflicts;
    end

    assign {packet_stalls, packet_conflicts, packet_interlocks, packet_requests, packet_classes} = ps_packet;

    assign stalls_sum     = 17'(packet_stalls) + 17'(ps_own_stalls);
    assign conflicts_sum  = 9'(packet_conflicts) + 9'(ps_conflicts);
    assign interlocks_sum = 17'(packet_interlocks) + 17'(ps_own_interlocks);

    assign sum_stalls     = stalls_sum[16] ? 16'hFFFF : stalls_sum[15:0];
    assign sum_conflicts  = conflicts_sum[8] ? 8'hFF : conflicts_sum[7:0];
    assign sum_interlocks = interlocks_sum[16:8] != '0 ? 8'hFF : interlocks_sum[7:0];
    assign sum_requests   = packet_requests == 5'd31 ? 5'd31 : packet_requests + 5'd1;
    assign sum_classes    = packet_classes | ps_class;

    always_ff @(posedge clock)
        if (ps_valid)
            packet_memory[ps_thread] <= ps_release ? '0 : {sum_stalls, sum_conflicts, sum_interlocks, sum_requests,
                                                           sum_classes};

`ifndef SYNTHESIS
    always_ff @(posedge clock)
        if (!reset && ad_first && ps_valid && ad_thread == ps_thread)
            $error("%m: packet statistics of thread %0d read in AD while PS writes them", ad_thread);
`endif

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    for (genvar e = 0; e < ENGINES; e++) begin : release_port
        assign release_valid[e]      = ps_release && ps_thread[4:3] == 2'(e);
        assign release_buffer[e]     = {ps_thread[2:0], ps_buffer};
        assign release_start[e]      = ps_start;
        assign release_length[e]     = ps_length;
        assign release_status[e]     = ps_status;
        assign release_action[e]     = {1'b0, ps_drop};
        assign release_requests[e]   = sum_requests;
        assign release_classes[e]    = {ps_status[0], 1'b0, sum_classes};
        assign release_stalls[e]     = sum_stalls;
        assign release_conflicts[e]  = sum_conflicts;
        assign release_interlocks[e] = sum_interlocks;
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    // An entry is taken at the end of MV and its data written in the cycle
    // after, when the field path has registered the EXTRACT result.  LENGTH
    // and RELEASE data are formed in AD and carried along.
    logic [3:0]       stage_valid;
    logic [3:0]       stage_extract;
    logic [3:0]       stage_refused;
    logic [3:0][4:0]  stage_thread;
    logic [3:0][31:0] stage_word;
    logic [31:0]      formed_word;

    assign formed_word = record.code == CODE_LENGTH ? {8'd0, ad_start, 7'd0, ad_length} : {29'd0, window_status};

    always_ff @(posedge clock)
        if (reset)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[2:0], ad_first && (record.code == CODE_EXTRACT ||
                                                          record.code == CODE_LENGTH || ad_release)};

    always_ff @(posedge clock) begin
        stage_extract <= {stage_extract[2:0], record.code == CODE_EXTRACT};
        stage_refused <= {stage_refused[2:0], ad_refused};
        stage_thread  <= {stage_thread[2:0], ad_thread};
        stage_word    <= {stage_word[2:0], formed_word};
    end

    assign response_write       = stage_valid[2];
    assign response_engine      = stage_thread[2][4:3];
    assign response_thread      = stage_thread[2][2:0];

    // A refused EXTRACT returns 0 whatever the field path shows.
    assign response_fill        = stage_valid[3];
    assign response_fill_engine = stage_thread[3][4:3];
    assign response_word        = !stage_extract[3] ? stage_word[3] :
                                  stage_refused[3]  ? 32'd0 : field_result.data;

    logic unused_field;

    assign unused_field = ^{field_result.valid, field_result.engine, field_result.thread, stage_thread[3][2:0]};

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    // Requests and interlock stalls are counted in AD, one cycle after the grant.
    assign count_request    = ad_first;
    assign count_slot       = ad_valid;
    assign count_interlocks = ad_first ? own_interlocks : '0;
    assign count_range      = ad_first && ad_refused;
    assign count_starved    = empty_last;

endmodule
