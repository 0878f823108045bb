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
    logic [1:0][7:0]      busy_lanes;
    logic [1:0][3:0]      port_taken;
    logic [7:0]           taken;
    logic [7:0][3:0]      waited;
    logic [7:0]           starved;
    logic [7:0]           reserved;
    logic [7:0][2:0]      freed_count;
    logic [7:0]           freed;
    logic [1:0][3:0]      kind_starved;
    logic [1:0][3:0]      kind_freed;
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

    assign port_offered = offered;
    assign starved      = {waited[7][3], waited[6][3], waited[5][3], waited[4][3],
                           waited[3][3], waited[2][3], waited[1][3], waited[0][3]};
    assign kind_starved = starved;
    assign kind_freed   = freed;
    assign taken        = port_taken;
    assign load_ready   = port_taken[LOADER];
    assign read_ready   = port_taken[REWRITER];

    for (genvar p = 0; p < PORTS; p++) begin : freed_port
        assign freed[p] = reserved[p] && freed_count[p] == 3'd1;
    end

    // ------------------------------------------------------------------------
    // Path arbitration
    // ------------------------------------------------------------------------

    logic [1:0][3:0] conflicts;
    logic [7:0]      port_conflicts;

    for (genvar k = 0; k < 2; k++) begin : kind

        logic [3:0]      ready;
        logic [3:0]      blocked;
        logic [1:0]      chosen;
        logic [1:0]      chosen_port;
        logic [1:0][2:0] chosen_bank;
        logic [1:0]      served_second;
        logic            tie_first;
        logic            tie;
        logic            tie_freed;
        logic            winner;
        logic            partner;
        logic [3:0]      take;

        for (genvar e = 0; e < ENGINES; e++) begin : engine
            assign blocked[e] = busy_lanes[k][bank[k][e]];
            assign ready[e]   = offered[k][e] && !blocked[e];
        end

        // Freed port, then a port that has waited 8 cycles, then the port not
        // served last.
        for (genvar q = 0; q < PATHS; q++) begin : path
            logic both;

            assign both           = ready[2 * q] && ready[2 * q + 1];
            assign chosen[q]      = ready[2 * q] || ready[2 * q + 1];
            assign chosen_port[q] = !both                             ? !ready[2 * q] :
                                    kind_freed[k][2 * q]              ? 1'b0 :
                                    kind_freed[k][2 * q + 1]          ? 1'b1 :
                                    kind_starved[k][2 * q] != kind_starved[k][2 * q + 1]
                                                                      ? kind_starved[k][2 * q + 1] :
                                                                        !served_second[q];
            assign chosen_bank[q] = bank[k][2 * q + 32'(chosen_port[q])];
        end

        // The freed port wins a tie for a bank, otherwise the path that lost
        // the last tie, and the loser may still take its other port.
        assign tie       = chosen[0] && chosen[1] && chosen_bank[0] == chosen_bank[1];
        assign tie_freed = kind_freed[k][32'(chosen_port[0])] || kind_freed[k][2 + 32'(chosen_port[1])];
        assign winner    = kind_freed[k][32'(chosen_port[0])]     ? 1'b0 :
                           kind_freed[k][2 + 32'(chosen_port[1])] ? 1'b1 : tie_first;
        assign partner   = ready[2 * 32'(!winner) + 32'(!chosen_port[!winner])] &&
                           bank[k][2 * 32'(!winner) + 32'(!chosen_port[!winner])] != chosen_bank[winner];

        always_comb begin
            take = '0;
            for (int q = 0; q < PATHS; q++)
                if (chosen[q]) begin
                    if (!tie || winner == 1'(q))
                        take[2 * q + 32'(chosen_port[q])] = 1'b1;
                    else if (partner)
                        take[2 * q + 32'(!chosen_port[q])] = 1'b1;
                end
        end

        assign port_taken[k] = take;
        assign conflicts[k]  = offered[k] & ~take & blocked;

        // After reset each path counts its second port as served last.
        always_ff @(posedge clock)
            if (reset) begin
                served_second <= 2'b11;
                tie_first     <= 1'b0;
            end else begin
                for (int q = 0; q < PATHS; q++)
                    if (take[2 * q] || take[2 * q + 1])
                        served_second[q] <= take[2 * q + 1];
                if (tie && !tie_freed)
                    tie_first <= !winner;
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
    always_ff @(posedge clock)
        if (reset) begin
            waited        <= '0;
            reserved      <= '0;
            freed_count   <= '0;
            reserve_above <= '0;
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                if (taken[p]) begin
                    waited[p]   <= '0;
                    reserved[p] <= 1'b0;
                end else begin
                    waited[p] <= !port_offered[p] ? 4'd0 : waited[p] + 4'(!starved[p]);
                end
                if (freed_count[p] != '0)
                    freed_count[p] <= freed_count[p] - 3'd1;
                if (empty_grant && reserve[p] && !taken[p]) begin
                    reserved[p]    <= 1'b1;
                    freed_count[p] <= p < 4 ? 3'd4 : 3'd1;
                end
            end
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

    always_comb begin
        access_read_enable = '0;
        access_read_row    = '0;
        access_read_half   = '0;
        access_read_path   = '0;
        for (int e = 0; e < ENGINES; e++)
            if (read_ready[e]) begin
                access_read_enable[bank[REWRITER][e]] = 1'b1;
                access_read_row[bank[REWRITER][e]]    = read_row[e];
                access_read_half[bank[REWRITER][e]]   = read_half[e];
                access_read_path[bank[REWRITER][e]]   = e >= 2;
            end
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
