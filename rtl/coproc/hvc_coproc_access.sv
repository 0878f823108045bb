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
    input  logic [3:0][3:0]       load_word,
    input  logic [3:0][127:0]     load_data,
    output logic [3:0]            load_ready,

    // Rewriters
    input  logic [3:0]            read_valid,
    input  logic [3:0][3:0]       read_buffer,
    input  logic [3:0][3:0]       read_word,
    output logic [3:0]            read_ready,
    output logic [3:0]            read_data_valid,
    output logic [3:0][127:0]     read_data,
    output logic [3:0]            read_error,

    // Read ports the slot takes this cycle, write ports it takes two cycles on
    input  logic [7:0]            slot_read_busy,
    input  logic [7:0]            slot_write_later,

    // Error injection
    input  logic                  inject_armed,
    input  logic [1:0]            inject_engine,
    input  logic [3:0]            inject_word,
    input  logic [136:0]          inject_mask,
    output logic                  inject_used,

    // Bank ports
    output logic [7:0]            write_enable,
    output logic [6:0]            write_row,
    output logic [136:0]          write_data,
    output logic [7:0]            read_enable,
    output logic [6:0]            read_row,
    input  logic [7:0][127:0]     word_data,
    input  logic [7:0]            word_corrected,
    input  logic [7:0]            word_uncorrectable,

    // Check results of rewriter reads
    output logic                  checked_valid,
    output logic [5:0]            checked_window,
    output logic                  checked_corrected,
    output logic                  checked_uncorrectable,

    // Starvation and counts
    output logic [7:0]            bank_masked,
    output logic [3:0]            conflicts,
    output logic [3:0]            starved
);

    // ------------------------------------------------------------------------
    // Port requests
    // ------------------------------------------------------------------------

    // Ports 0-3 are the loaders and 4-7 the rewriters.
    logic [7:0]      port_valid;
    logic [7:0][2:0] port_bank;
    logic [7:0]      port_blocked;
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

    // ------------------------------------------------------------------------
    // One loader and one rewriter per cycle
    // ------------------------------------------------------------------------

    // The first request at or after position first wins.  Each pick bit is a
    // function of six inputs, which keeps the port path two gates deep.
    function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [1:0] first);
        logic [3:0] pick;
        for (int k = 0; k < 4; k++) begin
            logic [1:0] own;
            logic       clear;
            own   = 2'(k) - first;
            clear = 1'b1;
            for (int j = 0; j < 4; j++) begin
                logic [1:0] other;
                other = 2'(j) - first;
                if (other < own)
                    clear = clear && !request[j];
            end
            pick[k] = request[k] && clear;
        end
        return pick;
    endfunction

    logic [1:0] turn;
    logic [3:0] load_want;
    logic [3:0] read_want;

    always_ff @(posedge clock)
        if (reset) turn <= '0;
        else       turn <= turn + 2'd1;

    // A starving port goes ahead of the others in its group.
    assign load_want  = port_valid[3:0] & ~port_blocked[3:0];
    assign read_want  = port_valid[7:4] & ~port_blocked[7:4];
    assign load_ready = rotate_pick(|(load_want & starving[3:0]) ? load_want & starving[3:0] : load_want, turn);
    assign read_ready = rotate_pick(|(read_want & starving[7:4]) ? read_want & starving[7:4] : read_want, turn);
    assign port_ready = {read_ready, load_ready};

    // ------------------------------------------------------------------------
    // Loader write
    // ------------------------------------------------------------------------

    // A taken word is staged, encoded in the next cycle and written in the one
    // after, on a write port that the slot leaves free then.
    logic [1:0]   load_engine;
    logic [3:0]   load_index;
    logic         stage_valid;
    logic [7:0]   stage_enable;
    logic [6:0]   stage_row;
    logic [127:0] stage_data;
    logic         stage_inject;
    logic [8:0]   stage_check;

    assign load_engine = {load_ready[3] || load_ready[2], load_ready[3] || load_ready[1]};
    assign load_index  = load_word[load_engine];
    // The armed bit is cleared a cycle after its word is taken, so that cycle
    // must not take the error again.
    logic take_inject;

    assign take_inject = |load_ready && inject_armed && !stage_inject && inject_engine == load_engine &&
                         inject_word == load_index;
    assign inject_used = stage_inject;

    always_ff @(posedge clock)
        if (reset) begin
            stage_valid  <= 1'b0;
            write_enable <= '0;
        end else begin
            stage_valid  <= |load_ready;
            write_enable <= stage_valid ? stage_enable : 8'd0;
        end

    always_ff @(posedge clock) begin
        stage_enable <= 8'b1 << load_index[2:0];
        stage_row    <= {load_engine, load_buffer[load_engine], load_index[3]};
        stage_data   <= load_data[load_engine];
        stage_inject <= take_inject;
        write_row    <= stage_row;
        write_data   <= {stage_check, stage_data} ^ (stage_inject ? inject_mask : 137'd0);
    end

    hvc_coproc_ecc_encode load_encode (
        .data  (stage_data),
        .check (stage_check)
    );

    // ------------------------------------------------------------------------
    // Rewriter read
    // ------------------------------------------------------------------------

    logic [1:0] read_engine;
    logic [2:0] read_index;

    assign read_engine = {read_ready[3] || read_ready[2], read_ready[3] || read_ready[1]};

    // Bank and row straight from the one-hot pick, without an encoded select
    logic [3:0][2:0] read_index_part;
    logic [3:0][7:0] read_enable_part;
    logic [3:0][6:0] read_row_part;

    for (genvar e = 0; e < 4; e++) begin : read_pick
        logic [3:0] index;

        assign index               = read_word[e];
        assign read_index_part[e]  = index[2:0] & {3{read_ready[e]}};
        assign read_enable_part[e] = (8'b1 << index[2:0]) & {8{read_ready[e]}};
        assign read_row_part[e]    = {2'(e), read_buffer[e], index[3]} & {7{read_ready[e]}};
    end

    assign read_index  = read_index_part[0] | read_index_part[1] | read_index_part[2] | read_index_part[3];
    assign read_enable = read_enable_part[0] | read_enable_part[1] | read_enable_part[2] | read_enable_part[3];
    assign read_row    = read_row_part[0] | read_row_part[1] | read_row_part[2] | read_row_part[3];

    // The checked word is in the bank's check register two cycles after the
    // read is taken.
    logic [1:0] read_stage_valid;
    logic [1:0] read_stage_engine [2];
    logic [2:0] read_stage_bank [1];
    logic [5:0] read_stage_window [2];

    always_ff @(posedge clock)
        if (reset)
            read_stage_valid <= '0;
        else
            read_stage_valid <= {read_stage_valid[0], |read_ready};

    always_ff @(posedge clock) begin
        read_stage_engine[0] <= read_engine;
        read_stage_bank[0]   <= read_index;
        read_stage_window[0] <= {read_engine, read_buffer[read_engine]};
        read_stage_engine[1] <= read_stage_engine[0];
        read_stage_window[1] <= read_stage_window[0];
    end

    // One-hot bank select for the returned word, shared by the rewriters
    logic [7:0]   read_stage_select;
    logic [127:0] read_word_data;
    logic         read_corrected;
    logic         read_uncorrectable;

    always_ff @(posedge clock)
        read_stage_select <= 8'b1 << read_stage_bank[0];

    always_comb begin
        read_word_data     = '0;
        read_corrected     = 1'b0;
        read_uncorrectable = 1'b0;
        for (int b = 0; b < 8; b++) begin
            read_word_data     = read_word_data | (word_data[b] & {128{read_stage_select[b]}});
            read_corrected     = read_corrected | (word_corrected[b] && read_stage_select[b]);
            read_uncorrectable = read_uncorrectable | (word_uncorrectable[b] && read_stage_select[b]);
        end
    end

    for (genvar e = 0; e < 4; e++) begin : reply
        assign read_data_valid[e] = read_stage_valid[1] && read_stage_engine[1] == 2'(e);
        assign read_data[e]       = read_word_data;
        assign read_error[e]      = read_uncorrectable;
    end

    assign checked_valid         = read_stage_valid[1];
    assign checked_window        = read_stage_window[1];
    assign checked_corrected     = read_corrected;
    assign checked_uncorrectable = read_uncorrectable;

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
