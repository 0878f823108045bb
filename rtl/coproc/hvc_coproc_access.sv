// ============================================================================
// hvc_coproc_access.sv
// Loader writes and rewriter reads on the free bank ports
// ============================================================================

module hvc_coproc_access
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Loaders
    input  logic [3:0]            load_valid,
    input  logic [3:0][3:0]       load_buffer,
    input  logic [3:0][4:0]       load_word,
    input  logic [3:0][63:0]      load_data,
    output logic [3:0]            load_ready,

    // Rewriters
    input  logic [3:0]            read_valid,
    input  logic [3:0][3:0]       read_buffer,
    input  logic [3:0][4:0]       read_word,
    output logic [3:0]            read_ready,
    output logic [3:0]            read_data_valid,
    output logic [3:0][63:0]      read_data,
    output logic [3:0]            read_error,

    // Lanes of the slot in AD
    input  logic [7:0]            slot_read_lanes,
    input  logic [7:0]            slot_write_lanes,

    // Empty grants
    output logic                  starve_request,
    input  logic                  empty_grant,

    // Error injection
    input  logic                  inject_armed,
    input  logic [1:0]            inject_engine,
    input  logic [4:0]            inject_word,
    input  logic [71:0]           inject_mask,
    output logic                  inject_used,

    // Bank ports
    output logic [7:0]            access_read_enable,
    output logic [7:0][6:0]       access_read_row,
    output logic [7:0]            access_read_half,
    output logic [7:0]            access_read_path,
    output logic [7:0]            access_write_enable,
    output logic [7:0][6:0]       access_write_row,
    output logic [7:0]            access_write_half,
    output logic [7:0][71:0]      access_write_codeword,
    input  logic [1:0][63:0]      path_read_data,
    input  logic [1:0]            path_read_corrected,
    input  logic [1:0]            path_read_uncorrectable,

    // Counter events
    output logic [3:0]            count_conflicts,
    output logic [1:0]            count_corrected,
    output logic [1:0]            count_uncorrectable
);

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // Ports 0 to 3 are the loaders and 4 to 7 the rewriters, engines 2q and
    // 2q + 1 of a kind share path q.
    localparam int LOADER   = 0;
    localparam int REWRITER = 1;

    logic [1:0][3:0]      offered;
    logic [7:0]           port_offered;
    logic [1:0][3:0][2:0] bank;
    logic [1:0][3:0][7:0] bank_lanes;
    logic [1:0][7:0]      busy_lanes;
    (* keep *)
    logic [1:0][3:0]      port_free;
    (* keep *)
    logic [1:0][3:0][3:0] port_busy;
    logic [1:0][3:0]      port_taken;
    logic [7:0]           taken;
    logic [7:0][3:0]      waited;
    logic [7:0][3:0]      waited_next;
    logic [7:0]           starved_next;
    logic [7:0]           reserved_next;
    logic [7:0][2:0]      freed_count_next;
    logic [7:0]           freed_next;
    logic [7:0]           starved;
    logic [7:0]           reserved;
    logic [7:0][2:0]      freed_count;
    logic [1:0][1:0]      served_second;
    logic [1:0][1:0]      served_second_next;
    logic [1:0][1:0]      preferred_port;
    logic [1:0]           tie_first;
    logic [1:0]           tie_first_next;
    logic [1:0][3:0]      pair_winner;
    logic [1:0][3:0]      pair_freed;
    logic [7:0]           slot_write_delay [3];

    // A loader write taken now lands at the end of x + 2, the write-back of
    // the slot granted four cycles ago, which is in AD three cycles ago.
    always_ff @(posedge clock)
        if (reset) begin
            slot_write_delay[0] <= '0;
            slot_write_delay[1] <= '0;
            slot_write_delay[2] <= '0;
        end else begin
            slot_write_delay[0] <= slot_write_lanes;
            slot_write_delay[1] <= slot_write_delay[0];
            slot_write_delay[2] <= slot_write_delay[1];
        end

    for (genvar e = 0; e < ENGINES; e++) begin : port
        assign offered[LOADER][e]   = load_valid[e];
        assign offered[REWRITER][e] = read_valid[e];
        assign bank[LOADER][e]      = load_word[e][3:1];
        assign bank[REWRITER][e]    = read_word[e][3:1];
    end

    assign busy_lanes[LOADER]   = slot_write_delay[2];
    assign busy_lanes[REWRITER] = slot_read_lanes;

    // The busy lanes arrive late, so each port's bank is decoded first and
    // a port is free when its bank is not busy.  The kept pairs hold the
    // mapper to two levels of logic behind the busy lanes.
    function automatic logic [3:0] busy_pairs(input logic [7:0] busy, input logic [7:0] lanes);
        for (int i = 0; i < 4; i++)
            busy_pairs[i] = busy[2 * i] && lanes[2 * i] || busy[2 * i + 1] && lanes[2 * i + 1];
    endfunction

    for (genvar k = 0; k < 2; k++) begin : decode
        for (genvar e = 0; e < ENGINES; e++) begin : engine
            assign bank_lanes[k][e] = 8'd1 << bank[k][e];
            assign port_busy[k][e]  = busy_pairs(busy_lanes[k], bank_lanes[k][e]);
            assign port_free[k][e]  = port_busy[k][e] == '0;
        end
    end

    assign port_offered = offered;
    assign starved      = {waited[7][3], waited[6][3], waited[5][3], waited[4][3],
                           waited[3][3], waited[2][3], waited[1][3], waited[0][3]};
    assign taken        = port_taken;
    assign load_ready   = port_taken[LOADER];
    assign read_ready   = port_taken[REWRITER];

    // ------------------------------------------------------------------------
    // Path arbitration
    // ------------------------------------------------------------------------

    // Port of a path served when both of its ports are ready: the freed
    // port, then a port that has waited 8 cycles, then the port not served
    // last.  It is registered with the state that it depends on.
    function automatic logic preferred(input logic [1:0] port_freed, input logic [1:0] port_starved,
                                       input logic second_last);
        return port_freed[0]                   ? 1'b0 :
               port_freed[1]                   ? 1'b1 :
               port_starved[0] != port_starved[1] ? port_starved[1] : !second_last;
    endfunction

    // Ports taken from a set of ready ports, with the tie update in bits 5
    // (load) and 4 (new first path).  The freed port wins a tie for a bank,
    // otherwise the path that lost the last tie, and the loser may still
    // take its other port.  The winner and the freed flag of a tie are
    // registered for each pair of chosen ports {path 1, path 0}.
    function automatic logic [5:0] arbitrate(input logic [3:0] ready, input logic [3:0][2:0] port_bank,
                                             input logic [1:0] path_preferred, input logic [3:0] tie_winner,
                                             input logic [3:0] tie_freed);
        logic [1:0]      chosen;
        logic [1:0]      chosen_port;
        logic [1:0][2:0] chosen_bank;
        logic [1:0]      pair;
        logic            tie;
        logic            winner;
        logic            partner;
        logic [3:0]      take;

        for (int q = 0; q < PATHS; q++) begin
            chosen[q]      = ready[2 * q] || ready[2 * q + 1];
            chosen_port[q] = ready[2 * q] && ready[2 * q + 1] ? path_preferred[q] : !ready[2 * q];
            chosen_bank[q] = port_bank[2 * q + 32'(chosen_port[q])];
        end

        pair    = {chosen_port[1], chosen_port[0]};
        tie     = chosen[0] && chosen[1] && chosen_bank[0] == chosen_bank[1];
        winner  = tie_winner[pair];
        partner = ready[2 * 32'(!winner) + 32'(!chosen_port[!winner])] &&
                  port_bank[2 * 32'(!winner) + 32'(!chosen_port[!winner])] != chosen_bank[winner];

        take = '0;
        for (int q = 0; q < PATHS; q++)
            if (chosen[q]) begin
                if (!tie || winner == 1'(q))
                    take[2 * q + 32'(chosen_port[q])] = 1'b1;
                else if (partner)
                    take[2 * q + 32'(!chosen_port[q])] = 1'b1;
            end

        return {tie && !tie_freed[pair], !winner, take};
    endfunction

    // Every set of free ports is arbitrated from the registered state and
    // the requests, and the free ports only select the outcome.  The kept
    // nets stop the mapper from trading depth for area behind the busy
    // lanes.
    (* keep *)
    logic [1:0][15:0][5:0] outcome;
    logic [1:0][3:0]       conflicts;
    logic [7:0]            port_conflicts;

    for (genvar k = 0; k < 2; k++) begin : kind
        (* keep *) logic [3:0][5:0] quarter;
        (* keep *) logic [5:0]      result;

        always_comb
            for (int c = 0; c < 16; c++)
                outcome[k][c] = arbitrate(offered[k] & 4'(c), bank[k], preferred_port[k], pair_winner[k],
                                          pair_freed[k]);

        for (genvar g = 0; g < 4; g++) begin : group
            assign quarter[g] = outcome[k][4 * g + 32'(port_free[k][1:0])];
        end

        assign result        = quarter[port_free[k][3:2]];
        assign port_taken[k] = result[3:0];

        // A port is only taken when free, so every blocked request is a
        // conflict.
        assign conflicts[k] = offered[k] & ~port_free[k];

        for (genvar q = 0; q < PATHS; q++) begin : path
            assign served_second_next[k][q] = result[2 * q] || result[2 * q + 1] ? result[2 * q + 1] :
                                                                                 served_second[k][q];

            always_ff @(posedge clock)
                if (reset)
                    preferred_port[k][q] <= 1'b0;
                else
                    preferred_port[k][q] <= preferred(freed_next[4 * k + 2 * q +: 2], starved_next[4 * k + 2 * q +: 2],
                                                      served_second_next[k][q]);
        end

        assign tie_first_next[k] = result[5] ? result[4] : tie_first[k];

        for (genvar i = 0; i < 2; i++) begin : first_port
            for (genvar j = 0; j < 2; j++) begin : second_port
                always_ff @(posedge clock)
                    if (reset) begin
                        pair_winner[k][2 * j + i] <= 1'b0;
                        pair_freed[k][2 * j + i]  <= 1'b0;
                    end else begin
                        pair_winner[k][2 * j + i] <= freed_next[4 * k + i]     ? 1'b0 :
                                                     freed_next[4 * k + 2 + j] ? 1'b1 : tie_first_next[k];
                        pair_freed[k][2 * j + i]  <= freed_next[4 * k + i] || freed_next[4 * k + 2 + j];
                    end
            end
        end

        // After reset each path counts its second port as served last.
        always_ff @(posedge clock)
            if (reset) begin
                served_second[k] <= 2'b11;
                tie_first[k]     <= 1'b0;
            end else begin
                served_second[k] <= served_second_next[k];
                tie_first[k]     <= tie_first_next[k];
            end

    end

    assign port_conflicts = conflicts;

    always_comb begin
        count_conflicts = '0;
        for (int p = 0; p < PORTS; p++)
            count_conflicts = count_conflicts + 4'(port_conflicts[p]);
    end

    // ------------------------------------------------------------------------
    // Starvation and reservations
    // ------------------------------------------------------------------------

    logic [7:0] unreserved;
    logic [7:0] reserve_above;
    logic [7:0] reserve_pool;
    logic [7:0] reserve_masked;
    logic [7:0] reserve;

    assign unreserved     = starved & ~reserved;
    assign starve_request = unreserved != '0;
    assign reserve_masked = unreserved & reserve_above;
    assign reserve_pool   = reserve_masked != '0 ? reserve_masked : unreserved;
    assign reserve        = reserve_pool & (~reserve_pool + 8'd1);

    // A port taken in its own empty grant's cycle keeps no reservation.
    always_comb
        for (int p = 0; p < PORTS; p++) begin
            waited_next[p]      = taken[p] || !port_offered[p] ? 4'd0 : waited[p] + 4'(!starved[p]);
            reserved_next[p]    = reserved[p] && !taken[p];
            freed_count_next[p] = freed_count[p] != '0 ? freed_count[p] - 3'd1 : freed_count[p];
            if (empty_grant && reserve[p] && !taken[p]) begin
                reserved_next[p]    = 1'b1;
                freed_count_next[p] = p < 4 ? 3'd4 : 3'd1;
            end
        end

    // The next freed and starved flags depend on the late taken ports only
    // through a final AND, and the kept terms hold the mapper to that form.
    (* keep *) logic [7:0] freeing;
    (* keep *) logic [7:0] starving;

    for (genvar p = 0; p < PORTS; p++) begin : starved_port
        assign freeing[p]      = empty_grant && reserve[p] ? p >= 4 : reserved[p] && freed_count[p] == 3'd2;
        assign starving[p]     = port_offered[p] && (starved[p] || waited[p] == 4'd7);
        assign freed_next[p]   = freeing[p] && !taken[p];
        assign starved_next[p] = starving[p] && !taken[p];
    end

    always_ff @(posedge clock)
        if (reset) begin
            waited        <= '0;
            reserved      <= '0;
            freed_count   <= '0;
            reserve_above <= '0;
        end else begin
            waited      <= waited_next;
            reserved    <= reserved_next;
            freed_count <= freed_count_next;
            if (empty_grant)
                reserve_above <= ~(reserve_pool ^ (reserve_pool - 8'd1));
        end

    // ------------------------------------------------------------------------
    // Rewriter reads
    // ------------------------------------------------------------------------

    logic [1:0] read_first;
    logic [1:0] read_second;
    logic [1:0] read_third;
    logic [1:0] read_first_high;
    logic [1:0] read_second_high;
    logic [1:0] read_third_high;

    logic [3:0][6:0] read_row;
    logic [3:0]      read_half;

    for (genvar e = 0; e < ENGINES; e++) begin : read_address
        assign read_row[e]  = {2'(e), read_buffer[e], read_word[e][4]};
        assign read_half[e] = read_word[e][0];
    end

    // A path reads a bank only through the port that it would choose there,
    // so the row of a bank follows from the path that reads it.  While the
    // bank is free, that path depends on the busy lanes only through the
    // other port of each path, and all four cases are arbitrated ahead of
    // them.  A bank targeted by one path alone is read from that path.
    for (genvar b = 0; b < BANKS; b++) begin : read_bank
        logic [3:0]      target;
        logic [1:0]      path_target;
        logic [1:0][7:0] other_lanes;
        logic [1:0][6:0] path_row;
        logic [1:0]      path_half;
        logic [8:0]      selected;

        (* keep *) logic [1:0][3:0] other_busy;
        (* keep *) logic [1:0]      other_free;
        (* keep *) logic [3:0][8:0] case_read;

        for (genvar e = 0; e < ENGINES; e++) begin : engine
            assign target[e] = offered[REWRITER][e] && bank[REWRITER][e] == 3'(b);
        end

        for (genvar q = 0; q < PATHS; q++) begin : path
            logic [1:0] reader;

            assign path_target[q] = target[2 * q] || target[2 * q + 1];
            assign reader         = !target[2 * q]     ? 2'(2 * q + 1) :
                                    !target[2 * q + 1] ? 2'(2 * q) :
                                    2'(2 * q) + 2'(preferred_port[REWRITER][q]);
            assign path_row[q]    = read_row[reader];
            assign path_half[q]   = read_half[reader];
            assign other_lanes[q] = target[2 * q] ? bank_lanes[REWRITER][2 * q + 1] : bank_lanes[REWRITER][2 * q];
            assign other_busy[q]  = busy_pairs(slot_read_lanes, other_lanes[q]);
            assign other_free[q]  = other_busy[q] == '0;
        end

        always_comb
            for (int x = 0; x < 4; x++) begin
                logic [3:0] ready;
                logic [3:0] hypothesis;
                for (int e = 0; e < ENGINES; e++)
                    ready[e] = target[e] || path_target == 2'b11 && offered[REWRITER][e] && x[e / 2];
                hypothesis = 4'(arbitrate(ready, bank[REWRITER], preferred_port[REWRITER], pair_winner[REWRITER],
                                          pair_freed[REWRITER]));
                case_read[x] = (hypothesis & target & 4'b1100) != '0 ? {1'b1, path_row[1], path_half[1]} :
                                                                       {1'b0, path_row[0], path_half[0]};
            end

        assign selected              = case_read[other_free];
        assign access_read_enable[b] = (read_ready & target) != '0;
        assign access_read_path[b]   = selected[8];
        assign access_read_row[b]    = selected[7:1];
        assign access_read_half[b]   = selected[0];
    end

    always_ff @(posedge clock)
        if (reset) begin
            read_first  <= '0;
            read_second <= '0;
            read_third  <= '0;
        end else begin
            read_first  <= {read_ready[3] || read_ready[2], read_ready[1] || read_ready[0]};
            read_second <= read_first;
            read_third  <= read_second;
        end

    always_ff @(posedge clock) begin
        read_first_high  <= {read_ready[3], read_ready[1]};
        read_second_high <= read_first_high;
        read_third_high  <= read_second_high;
    end

    for (genvar e = 0; e < ENGINES; e++) begin : read_result
        assign read_data_valid[e] = read_third[e / 2] && read_third_high[e / 2] == 1'(e % 2);
        assign read_data[e]       = path_read_data[e / 2];
        assign read_error[e]      = path_read_uncorrectable[e / 2];
    end

    assign count_corrected     = read_third & path_read_corrected;
    assign count_uncorrectable = read_third & path_read_uncorrectable;

    // ------------------------------------------------------------------------
    // Loader writes
    // ------------------------------------------------------------------------

    logic [1:0]       write_valid;
    logic [1:0][2:0]  write_lane;
    logic [1:0][6:0]  write_row;
    logic [1:0]       write_half;
    logic [1:0][63:0] write_data;
    logic [1:0]       write_inject;
    logic [1:0][71:0] codeword;
    logic [3:0]       inject_here;

    for (genvar e = 0; e < ENGINES; e++) begin : inject
        assign inject_here[e] = inject_armed && inject_engine == 2'(e) && load_word[e] == inject_word;
    end

    assign inject_used = (inject_here & load_ready) != '0;

    // Stage 1: the word taken
    always_ff @(posedge clock)
        if (reset)
            write_valid <= '0;
        else
            write_valid <= {load_ready[3] || load_ready[2], load_ready[1] || load_ready[0]};

    for (genvar q = 0; q < PATHS; q++) begin : load_path
        logic [1:0] engine;
        logic [4:0] word;

        assign engine = load_ready[2 * q + 1] ? 2'(2 * q + 1) : 2'(2 * q);
        assign word   = load_word[engine];

        always_ff @(posedge clock) begin
            write_lane[q]   <= word[3:1];
            write_row[q]    <= {engine, load_buffer[engine], word[4]};
            write_half[q]   <= word[0];
            write_data[q]   <= load_data[engine];
            write_inject[q] <= inject_here[engine];
        end
    end

    // Stage 2: encoded, with any injected error, on its lane
    for (genvar q = 0; q < PATHS; q++) begin : encode
        logic [7:0] check;

        hvc_coproc_ecc_encode ecc_encode (
            .data  (write_data[q]),
            .check (check)
        );

        assign codeword[q] = {check, write_data[q]} ^ (write_inject[q] ? inject_mask : 72'd0);
    end

    always_ff @(posedge clock)
        if (reset)
            access_write_enable <= '0;
        else
            for (int b = 0; b < BANKS; b++)
                access_write_enable[b] <= write_valid[0] && write_lane[0] == 3'(b) ||
                                          write_valid[1] && write_lane[1] == 3'(b);

    for (genvar b = 0; b < BANKS; b++) begin : write_lane_port
        logic from_second;

        assign from_second = write_valid[1] && write_lane[1] == 3'(b);

        always_ff @(posedge clock) begin
            access_write_row[b]      <= write_row[from_second];
            access_write_half[b]     <= write_half[from_second];
            access_write_codeword[b] <= codeword[from_second];
        end
    end

endmodule
