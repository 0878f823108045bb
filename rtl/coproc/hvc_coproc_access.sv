// ============================================================================
// hvc_coproc_access.sv
// Loader writes and rewriter reads on free bank ports
// ============================================================================

module hvc_coproc_access (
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

    // Read ports the slot takes this cycle, write ports it takes two cycles on
    input  logic [7:0]            slot_read_busy,
    input  logic [7:0]            slot_write_later,

    // Error injection
    input  logic                  inject_armed,
    input  logic [1:0]            inject_engine,
    input  logic [4:0]            inject_word,
    input  logic [71:0]           inject_mask,
    output logic                  inject_used,

    // Bank ports
    output logic [7:0]            write_enable,
    output logic [7:0][7:0]       write_row,
    output logic [7:0][71:0]      write_data,
    output logic [7:0]            read_enable,
    output logic [7:0][7:0]       read_row,
    input  logic [7:0][63:0]      word_data,
    input  logic [7:0]            word_corrected,
    input  logic [7:0]            word_uncorrectable,

    // Check results of rewriter reads, per read path
    output logic [1:0]            checked_valid,
    output logic [1:0][5:0]       checked_window,
    output logic [1:0]            checked_corrected,
    output logic [1:0]            checked_uncorrectable,

    // Starvation and counts
    output logic [7:0]            bank_masked,
    output logic [3:0]            conflicts,
    output logic [3:0]            starved
);

    // ------------------------------------------------------------------------
    // Port requests
    // ------------------------------------------------------------------------

    // Ports 0-3 are the loaders and 4-7 the rewriters.  Ports 2q and 2q+1
    // share path q, so paths 0 and 1 write and paths 2 and 3 read.
    logic [7:0]      port_valid;
    logic [7:0][2:0] port_bank;
    logic [7:0]      port_blocked;
    logic [7:0]      port_want;
    logic [7:0]      port_ready;
    logic [7:0][3:0] waited;
    logic [7:0]      starving;

    for (genvar e = 0; e < 4; e++) begin : ports
        assign port_valid[e]       = load_valid[e];
        assign port_valid[e + 4]   = read_valid[e];
        assign port_bank[e]        = load_word[e][2:0];
        assign port_bank[e + 4]    = read_word[e][2:0];
        assign port_blocked[e]     = slot_write_later[load_word[e][2:0]];
        assign port_blocked[e + 4] = slot_read_busy[read_word[e][2:0]];
    end

    assign port_want = port_valid & ~port_blocked;

    // ------------------------------------------------------------------------
    // Port order within each path
    // ------------------------------------------------------------------------

    // A starving port goes ahead of its partner, and otherwise the one not
    // served last.  The order comes from flops only.
    logic [3:0] turn;
    logic [7:0] ahead;

    for (genvar path = 0; path < 4; path++) begin : order
        logic first_late;
        logic second_late;

        assign first_late          = waited[2 * path][3];
        assign second_late         = waited[2 * path + 1][3];
        assign ahead[2 * path + 1] = first_late == second_late ? turn[path] : second_late;
        assign ahead[2 * path]     = !ahead[2 * path + 1];
    end

    always_ff @(posedge clock)
        if (reset)
            turn <= '0;
        else
            for (int path = 0; path < 4; path++)
                if (port_ready[2 * path] || port_ready[2 * path + 1])
                    turn[path] <= port_ready[2 * path];

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------

    // Both paths of a kind pick as if alone.  The path that goes first keeps
    // its pick, and the other drops its ports on that bank and picks again,
    // so it can still take its partner's word on another bank.  A dropped
    // wanting port is a lost tie, which puts its path first at the next one.
    logic [1:0] later_first;
    logic [1:0] tie;

    for (genvar kind = 0; kind < 2; kind++) begin : grant
        logic [3:0]      want;
        logic [3:0]      first;
        logic [1:0][1:0] same;
        logic [3:0]      alone;
        logic [3:0]      hit;
        logic [3:0]      rest;
        logic [3:0]      again;

        assign want  = port_want[4 * kind +: 4];
        assign first = ahead[4 * kind +: 4];

        // Port i of the first path and port j of the second on one bank
        for (genvar i = 0; i < 2; i++) begin : pair
            for (genvar j = 0; j < 2; j++) begin : partner
                assign same[i][j] = port_bank[4 * kind + i] == port_bank[4 * kind + 2 + j];
            end
        end

        for (genvar p = 0; p < 4; p++) begin : pick
            assign alone[p] = want[p] && (first[p] || !want[p ^ 1]);
        end

        // Ports on the bank that the other path picks alone
        for (genvar j = 0; j < 2; j++) begin : drop
            assign hit[j]     = alone[2] && same[j][0] || alone[3] && same[j][1];
            assign hit[2 + j] = alone[0] && same[0][j] || alone[1] && same[1][j];
        end

        assign rest = want & ~hit;

        for (genvar p = 0; p < 4; p++) begin : repick
            assign again[p] = rest[p] && (first[p] || !rest[p ^ 1]);
        end

        assign port_ready[4 * kind +: 2]     = later_first[kind] ? again[1:0] : alone[1:0];
        assign port_ready[4 * kind + 2 +: 2] = later_first[kind] ? alone[3:2] : again[3:2];
        assign tie[kind]                     = later_first[kind] ? |(want[1:0] & hit[1:0]) :
                                                                   |(want[3:2] & hit[3:2]);
    end

    always_ff @(posedge clock)
        if (reset) later_first <= '0;
        else       later_first <= later_first ^ tie;

    assign load_ready = port_ready[3:0];
    assign read_ready = port_ready[7:4];

    // ------------------------------------------------------------------------
    // Loader writes
    // ------------------------------------------------------------------------

    // A taken word is staged, encoded in the next cycle and written in the one
    // after, on a write port that the slot leaves free then.
    logic [1:0]       load_taken;
    logic [1:0]       load_second;
    logic [1:0][4:0]  load_index;
    logic [1:0][7:0]  load_row;
    logic [1:0][7:0]  load_enable;
    logic [1:0][63:0] load_picked;
    logic [1:0][7:0]  stage_enable;
    logic [1:0][7:0]  stage_row;
    logic [1:0][63:0] stage_data;
    logic [1:0][7:0]  stage_check;
    logic [1:0]       stage_inject;
    logic [1:0][7:0]  path_row;
    logic [1:0][71:0] path_data;
    logic [7:0]       write_second;

    // The armed bit is cleared a cycle after its word is taken, so that cycle
    // must not take the error again.
    logic [3:0] inject_match;

    for (genvar e = 0; e < 4; e++) begin : inject_port
        assign inject_match[e] = inject_engine == 2'(e) && load_word[e] == inject_word;
    end

    assign inject_used = |stage_inject;

    for (genvar path = 0; path < 2; path++) begin : write_path
        assign load_taken[path]  = load_ready[2 * path] || load_ready[2 * path + 1];
        assign load_second[path] = !load_ready[2 * path];
        assign load_index[path]  = load_second[path] ? load_word[2 * path + 1] : load_word[2 * path];
        assign load_row[path]    = {1'(path), load_second[path],
                                    load_second[path] ? load_buffer[2 * path + 1] : load_buffer[2 * path],
                                    load_index[path][4:3]};
        assign load_enable[path] = load_taken[path] ? 8'b1 << load_index[path][2:0] : 8'd0;
        assign load_picked[path] = load_second[path] ? load_data[2 * path + 1] : load_data[2 * path];

        hvc_coproc_ecc_encode encode (
            .data  (stage_data[path]),
            .check (stage_check[path])
        );
    end

    always_ff @(posedge clock)
        if (reset) begin
            stage_enable <= '0;
            stage_inject <= '0;
            write_enable <= '0;
        end else begin
            for (int path = 0; path < 2; path++) begin
                stage_enable[path] <= load_enable[path];
                stage_inject[path] <= inject_armed && !inject_used &&
                                      |(load_ready[2 * path +: 2] & inject_match[2 * path +: 2]);
            end
            write_enable <= stage_enable[0] | stage_enable[1];
        end

    always_ff @(posedge clock) begin
        for (int path = 0; path < 2; path++) begin
            stage_row[path]  <= load_row[path];
            stage_data[path] <= load_picked[path];
            path_row[path]   <= stage_row[path];
            path_data[path]  <= {stage_check[path], stage_data[path]} ^ (stage_inject[path] ? inject_mask : 72'd0);
        end
        write_second <= stage_enable[1];
    end

    // Each bank takes its word from one of the two paths.
    for (genvar b = 0; b < 8; b++) begin : write_bank
        assign write_row[b]  = write_second[b] ? path_row[1] : path_row[0];
        assign write_data[b] = write_second[b] ? path_data[1] : path_data[0];
    end

    // ------------------------------------------------------------------------
    // Rewriter reads
    // ------------------------------------------------------------------------

    // Each read path selects the row of its own pick, and each bank takes the
    // row of the path that reads it.
    logic [1:0]       read_second;
    logic [1:0][2:0]  read_bank;
    logic [1:0][7:0]  read_path_row;
    logic [1:0][5:0]  read_window;
    logic [7:0][3:0]  read_take;

    for (genvar path = 0; path < 2; path++) begin : read_path
        logic [3:0] buffer;
        logic [4:0] index;

        assign read_second[path]   = !read_ready[2 * path];
        assign buffer              = read_second[path] ? read_buffer[2 * path + 1] : read_buffer[2 * path];
        assign index               = read_second[path] ? read_word[2 * path + 1] : read_word[2 * path];
        assign read_bank[path]     = index[2:0];
        assign read_path_row[path] = {1'(path), read_second[path], buffer, index[4:3]};
        assign read_window[path]   = {1'(path), read_second[path], buffer};
    end

    for (genvar b = 0; b < 8; b++) begin : read_bank_port
        for (genvar e = 0; e < 4; e++) begin : take
            assign read_take[b][e] = read_ready[e] && read_word[e][2:0] == 3'(b);
        end

        assign read_enable[b] = |read_take[b];
        assign read_row[b]    = read_take[b][2] || read_take[b][3] ? read_path_row[1] : read_path_row[0];
    end

    // The checked word is in the bank's word register two cycles after the
    // read is taken.
    logic [1:0]       early_valid;
    logic [1:0]       early_second;
    logic [1:0][2:0]  early_bank;
    logic [1:0][5:0]  early_window;
    logic [1:0]       back_valid;
    logic [1:0]       back_second;
    logic [1:0][7:0]  back_select;
    logic [1:0][5:0]  back_window;
    logic [1:0][63:0] back_data;
    logic [1:0]       back_corrected;
    logic [1:0]       back_uncorrectable;

    always_ff @(posedge clock)
        if (reset) begin
            early_valid <= '0;
            back_valid  <= '0;
        end else begin
            early_valid <= {read_ready[2] || read_ready[3], read_ready[0] || read_ready[1]};
            back_valid  <= early_valid;
        end

    always_ff @(posedge clock)
        for (int path = 0; path < 2; path++) begin
            early_second[path] <= read_second[path];
            early_bank[path]   <= read_bank[path];
            early_window[path] <= read_window[path];
            back_second[path]  <= early_second[path];
            back_select[path]  <= 8'b1 << early_bank[path];
            back_window[path]  <= early_window[path];
        end

    // One-hot bank select of the returned word, shared by the path's rewriters
    for (genvar path = 0; path < 2; path++) begin : back_path
        logic [63:0] data;
        logic        corrected;
        logic        uncorrectable;

        always_comb begin
            data          = '0;
            corrected     = 1'b0;
            uncorrectable = 1'b0;
            for (int b = 0; b < 8; b++) begin
                data          = data | (back_select[path][b] ? word_data[b] : 64'd0);
                corrected     = corrected || (word_corrected[b] && back_select[path][b]);
                uncorrectable = uncorrectable || (word_uncorrectable[b] && back_select[path][b]);
            end
        end

        assign back_data[path]          = data;
        assign back_corrected[path]     = corrected;
        assign back_uncorrectable[path] = uncorrectable;
    end

    assign checked_valid         = back_valid;
    assign checked_window        = back_window;
    assign checked_corrected     = back_corrected;
    assign checked_uncorrectable = back_uncorrectable;

    for (genvar e = 0; e < 4; e++) begin : reply
        assign read_data_valid[e] = back_valid[e / 2] && back_second[e / 2] == 1'(e % 2);
        assign read_data[e]       = back_data[e / 2];
        assign read_error[e]      = back_uncorrectable[e / 2];
    end

    // ------------------------------------------------------------------------
    // Starvation
    // ------------------------------------------------------------------------

    // A port that has waited eight cycles masks its bank from the following
    // grants until it is served.  Mask and counts come from flops only.
    logic [7:0] starved_seen;
    logic [7:0] conflicted;

    always_comb
        for (int p = 0; p < 8; p++)
            starving[p] = port_valid[p] && waited[p] == 4'd8;

    always_ff @(posedge clock)
        if (reset) begin
            waited       <= '0;
            bank_masked  <= '0;
            starved_seen <= '0;
            conflicted   <= '0;
        end else begin
            for (int p = 0; p < 8; p++)
                if (!port_valid[p] || port_ready[p])
                    waited[p] <= '0;
                else if (waited[p] != 4'd8)
                    waited[p] <= waited[p] + 4'd1;
            bank_masked <= '0;
            for (int p = 0; p < 8; p++)
                if (starving[p])
                    bank_masked[port_bank[p]] <= 1'b1;
            starved_seen <= starving;
            conflicted   <= port_valid & ~port_ready & port_blocked;
        end

    // ------------------------------------------------------------------------
    // Counts of the previous cycle
    // ------------------------------------------------------------------------

    always_comb begin
        conflicts = '0;
        starved   = '0;
        for (int p = 0; p < 8; p++) begin
            conflicts = conflicts + 4'(conflicted[p]);
            starved   = starved + 4'(starving[p] && !starved_seen[p]);
        end
    end

endmodule
