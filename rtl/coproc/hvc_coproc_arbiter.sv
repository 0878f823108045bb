// ============================================================================
// hvc_coproc_arbiter.sv
// Oldest-first grant over the thread queues
// ============================================================================

module hvc_coproc_arbiter #(
    parameter int THREADS = 32
) (
    input  logic               clock,
    input  logic               reset,
    input  logic [THREADS-1:0] eligible,
    input  logic [THREADS-1:0] new_head,
    input  logic [THREADS-1:0][1:0] slots,
    output logic [THREADS-1:0] grant,
    output logic               grant_valid,
    output logic               later_slot
);

    // ------------------------------------------------------------------------
    // Age matrix
    // ------------------------------------------------------------------------

    // Pair (i, j) with i < j is set when the head of queue i is older than the
    // head of queue j.  A new head is younger than every other; among heads
    // that arrive together the lower index is older.  The order takes a new
    // head one cycle late, which is safe because a new head is never eligible
    // in its first cycle, and it keeps the grant out of the update.
    // The pairs have no reset, because a pair is only read while both heads
    // are eligible, and both have arrived since the reset by then.  Arrival
    // of head j sets pair (i, j) and arrival of head i clears it, so each
    // flop takes its set and enable straight from the two strobes.
    localparam int PAIRS = THREADS * (THREADS - 1) / 2;

    logic [THREADS-1:0] arrived;

    always_ff @(posedge clock)
        if (reset) arrived <= '0;
        else       arrived <= new_head;

    function automatic int pair(input int i, input int j);
        return i * (2 * THREADS - i - 1) / 2 + j - i - 1;
    endfunction

    logic [PAIRS-1:0]                order;
    logic [THREADS-1:0][THREADS-1:0] older;

    for (genvar i = 0; i < THREADS; i++) begin : row
        for (genvar j = 0; j < THREADS; j++) begin : column
            if (i < j) begin : kept
                always_ff @(posedge clock)
                    if (arrived[j])      order[pair(i, j)] <= 1'b1;
                    else if (arrived[i]) order[pair(i, j)] <= 1'b0;
                assign older[i][j] = order[pair(i, j)];
            end else if (i > j) begin : mirrored
                assign older[i][j] = !order[pair(j, i)];
            end else begin : diagonal
                assign older[i][j] = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    logic [THREADS-1:0] winner;
    logic [1:0]         winner_slots;
    logic [1:0]         remaining;
    logic [THREADS-1:0] held_grant;

    for (genvar i = 0; i < THREADS; i++) begin : contest
        logic [THREADS-1:0] rivals;

        for (genvar j = 0; j < THREADS; j++) begin : rival
            assign rivals[j] = eligible[j] && older[j][i];
        end

        assign winner[i] = eligible[i] && !(|rivals);
    end

    // The cycles after the first slot of an edit belong to its later slots,
    // so its slots run back to back.
    always_comb begin
        winner_slots = '0;
        for (int t = 0; t < THREADS; t++)
            winner_slots = winner_slots | (slots[t] & {2{winner[t]}});
    end

    assign grant       = remaining != 2'd0 ? held_grant : winner;
    assign grant_valid = remaining != 2'd0 || |eligible;
    assign later_slot  = remaining != 2'd0;

    always_ff @(posedge clock)
        if (reset) begin
            remaining  <= '0;
            held_grant <= '0;
        end else if (remaining != 2'd0) begin
            remaining  <= remaining - 2'd1;
        end else begin
            remaining  <= |eligible ? winner_slots - 2'd1 : 2'd0;
            held_grant <= winner;
        end

endmodule
