// ============================================================================
// hvc_sdram_sequencer.sv
// SDRAM initialization, refresh, trace writes and readout bursts
// ============================================================================

module hvc_sdram_sequencer #(
    parameter int INIT_CYCLES    = 20000,
    parameter int INIT_REFRESHES = 8
) (
    input  logic         clock,
    input  logic         reset,

    // settings, taken from clk_core
    input  logic [11:0]  refresh_interval,
    input  logic [27:0]  timing,

    // trace records, index in bits 148:128
    input  logic         record_valid,
    input  logic [148:0] record_data,
    output logic         record_take,

    // readout request, one cycle
    input  logic         request_valid,
    input  logic [3:0]   request_tag,
    input  logic [22:0]  request_word,
    input  logic [15:0]  request_count,

    // readout FIFO write side
    input  logic         fifo_ready,
    input  logic         fifo_clear,
    input  logic [5:0]   fifo_read_pointer,
    output logic         fifo_write,
    output logic [4:0]   fifo_address,
    output logic [35:0]  fifo_data,
    output logic [5:0]   fifo_publish_pointer,

    // towards the I/O registers
    output logic         sdram_cke,
    output logic [3:0]   sdram_command,
    output logic [1:0]   sdram_bank,
    output logic [12:0]  sdram_address,
    output logic [15:0]  dq_out,
    output logic         dq_drive,
    input  logic [15:0]  dq_in,

    // status and counters
    output logic         initialized,
    output logic         readout_busy,
    output logic [31:0]  write_bursts,
    output logic [31:0]  read_bursts,
    output logic [31:0]  refreshes,
    output logic [31:0]  activates
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
    localparam logic [3:0] COMMAND_NOP       = 4'b0111;
    localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam logic [3:0] COMMAND_READ      = 4'b0101;
    localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
    localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam logic [3:0] COMMAND_MODE      = 4'b0000;

    typedef enum logic [2:0] {
        INIT_WAIT,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        RUNNING
    } state_t;

    typedef enum logic [2:0] {
        ISSUE_NONE,
        ISSUE_ACTIVE,
        ISSUE_READ,
        ISSUE_WRITE,
        ISSUE_PRECHARGE,
        ISSUE_PRECHARGE_ALL,
        ISSUE_REFRESH,
        ISSUE_MODE
    } issue_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Timing settings, taken at initialization
    // ------------------------------------------------------------------------

    logic [1:0] cas_latency;
    logic [3:0] t_rcd;
    logic [3:0] t_rp;
    logic [3:0] t_ras;
    logic [3:0] t_rc;
    logic [3:0] t_rfc;
    logic [3:0] t_wr;

    // Bits 3:2 of SDRAM_TIMING are not used.
    logic [1:0] unused_timing;
    assign unused_timing = timing[3:2];

    function automatic logic [3:0] less_one(input logic [3:0] cycles);
        return cycles == 4'd0 ? 4'd0 : cycles - 4'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Bank state and spacing counters
    // ------------------------------------------------------------------------

    // Each counter holds the cycles still to wait after the command that
    // loaded it, so a command is allowed in a cycle when its counters are
    // zero.  The choice is made a cycle ahead, where a counter at one or zero
    // will be zero, because no command is issued in that cycle.
    logic [3:0]        bank_open;
    logic [3:0][12:0]  bank_row;
    logic [3:0][3:0]   wait_rcd;
    logic [3:0][3:0]   wait_ras;
    logic [3:0][3:0]   wait_rc;
    logic [3:0][3:0]   wait_rp;
    logic [3:0]        wait_rfc;
    logic [1:0]        wait_mode;
    logic [2:0]        wait_bus;
    logic [3:0]        wait_turn;
    logic [4:0]        wait_wr;

    logic [3:0] soon_rcd;
    logic [3:0] soon_ras;
    logic [3:0] soon_rc;
    logic [3:0] soon_rp;

    for (genvar bank = 0; bank < 4; bank++) begin : bank_soon
        assign soon_rcd[bank] = wait_rcd[bank] <= 4'd1;
        assign soon_ras[bank] = wait_ras[bank] <= 4'd1;
        assign soon_rc[bank]  = wait_rc[bank]  <= 4'd1;
        assign soon_rp[bank]  = wait_rp[bank]  <= 4'd1;
    end

    logic soon_rfc;
    logic soon_mode;
    logic soon_bus;
    logic soon_turn;
    logic soon_wr;

    assign soon_rfc  = wait_rfc  <= 4'd1;
    assign soon_mode = wait_mode <= 2'd1;
    assign soon_bus  = wait_bus  <= 3'd1;
    assign soon_turn = wait_turn <= 4'd1;
    assign soon_wr   = wait_wr   <= 5'd1;

    // ------------------------------------------------------------------------
    // Refresh timer
    // ------------------------------------------------------------------------

    logic [11:0] refresh_count;
    logic        refresh_due;
    logic        refresh_done;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            refresh_count <= '0;
            refresh_due   <= 1'b0;
        end else if (state != RUNNING) begin
            refresh_count <= refresh_interval;
            refresh_due   <= 1'b0;
        end else begin
            if (refresh_count <= 12'd1) begin
                refresh_count <= refresh_interval;
                refresh_due   <= 1'b1;
            end else begin
                refresh_count <= refresh_count - 12'd1;
                if (refresh_done)
                    refresh_due <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Readout request
    // ------------------------------------------------------------------------

    logic        read_active;
    logic [20:0] read_block;
    logic [1:0]  read_first;
    logic [16:0] read_left;
    logic [3:0]  read_tag;
    logic [2:0]  read_small;
    logic [2:0]  read_reach;
    logic [2:0]  read_room;
    logic [3:0]  read_keep;
    logic [2:0]  read_words;
    logic        read_last;
    logic        read_issued;

    // Words of the next burst that belong to the request, registered, since
    // a READ comes at least three cycles after the request last changed.
    assign read_small = read_left[16:3] != '0 ? 3'd7 : read_left[2:0];
    assign read_reach = read_small > 3'd4 ? 3'd4 : read_small;
    assign read_room  = 3'd4 - 3'(read_first);

    always_ff @(posedge clock) begin
        for (int slot = 0; slot < 4; slot++)
            read_keep[slot] <= 2'(slot) >= read_first && 3'(slot) - 3'(read_first) < read_reach;
        read_words <= read_room < read_reach ? read_room : read_reach;
        read_last  <= read_small <= read_room || &read_block;
    end

    // A new request replaces an unfinished one at the next burst boundary.
    // Words still in flight keep the old tag, and the clk_usb side drops them.
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            read_active <= 1'b0;
            read_block  <= '0;
            read_first  <= '0;
            read_left   <= '0;
            read_tag    <= '0;
        end else if (fifo_clear) begin
            read_active <= 1'b0;
            read_block  <= '0;
            read_first  <= '0;
            read_left   <= '0;
            read_tag    <= '0;
        end else if (request_valid && initialized) begin
            read_active <= request_count != 16'd0;
            read_block  <= request_word[22:2];
            read_first  <= request_word[1:0];
            read_left   <= {1'b0, request_count};
            read_tag    <= request_tag;
        end else if (read_issued) begin
            // The request is clipped at the end of trace memory.
            read_first  <= '0;
            read_left   <= read_left - 17'(read_words);
            read_block  <= read_block + 21'd1;
            read_active <= !read_last;
        end

    assign readout_busy = read_active;

    // ------------------------------------------------------------------------
    // Readout FIFO space
    // ------------------------------------------------------------------------

    logic [5:0] reserve_pointer;
    logic [5:0] write_pointer;
    logic [5:0] reserved;

    assign reserved = reserve_pointer - fifo_read_pointer;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            reserve_pointer <= '0;
        else if (fifo_clear)
            reserve_pointer <= '0;
        else if (read_issued)
            reserve_pointer <= reserve_pointer + 6'(read_words);

    // ------------------------------------------------------------------------
    // Plan: row hits of the waiting write and read
    // ------------------------------------------------------------------------

    // A command is chosen in three steps, each a cycle: the plan classifies
    // the waiting write and read against the open rows, the choice picks a
    // command from the plan and the counters, and the command is issued.
    // Every command and every new request makes the next two cycles quiet,
    // so plan and choice always see the state that the command left.  No
    // spacing of the default timing is shorter than three cycles.
    logic [1:0]  plan_write_bank;
    logic [12:0] plan_write_row;
    logic [8:0]  plan_write_column;
    logic [1:0]  plan_read_bank;
    logic [12:0] plan_read_row;
    logic [8:0]  plan_read_column;
    logic        plan_write;
    logic        plan_write_hit;
    logic        plan_write_open;
    logic        plan_read;
    logic        plan_read_hit;
    logic        plan_read_open;
    logic [1:0]  recent;
    logic        quiet;

    // Kept as a net so that synthesis does not copy the choice logic into
    // the select of every wide data multiplexer behind it.
    (* keep *) issue_t issue;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            plan_write      <= 1'b0;
            plan_write_hit  <= 1'b0;
            plan_write_open <= 1'b0;
            plan_read       <= 1'b0;
            plan_read_hit   <= 1'b0;
            plan_read_open  <= 1'b0;
            recent          <= 2'b11;
        end else begin
            plan_write      <= record_valid && !record_take;
            plan_write_open <= bank_open[record_data[135:134]];
            plan_write_hit  <= bank_open[record_data[135:134]]
                               && bank_row[record_data[135:134]] == record_data[148:136];
            plan_read_open  <= bank_open[read_block[7:6]];
            plan_read_hit   <= bank_open[read_block[7:6]] && bank_row[read_block[7:6]] == read_block[20:8];
            plan_read       <= read_active && !request_valid && fifo_ready && reserved <= 6'd28;
            recent          <= {recent[0], issue != ISSUE_NONE || request_valid};
        end

    // Without a record the write plan is zero, so the address pins of a NOP
    // never carry contents of a FIFO word that was never written.
    always_ff @(posedge clock) begin
        plan_write_bank   <= record_valid ? record_data[135:134] : 2'b00;
        plan_write_row    <= record_valid ? record_data[148:136] : 13'd0;
        plan_write_column <= record_valid ? {record_data[133:128], 3'b000} : 9'd0;
        plan_read_bank    <= read_block[7:6];
        plan_read_row     <= read_block[20:8];
        plan_read_column  <= {read_block[5:0], 3'b000};
    end

    assign quiet = recent == 2'b00;

    // ------------------------------------------------------------------------
    // Choice: refresh, then trace writes, then readout
    // ------------------------------------------------------------------------

    issue_t      choice;
    logic [1:0]  choice_bank;
    logic [12:0] choice_row;
    logic [8:0]  choice_column;
    issue_t      chosen;
    logic [1:0]  issue_bank;
    logic [12:0] issue_row;
    logic [8:0]  issue_column;
    logic        pre_all_ready;
    logic        refresh_ready;
    logic [2:0]  init_refreshes_left;
    logic [14:0] init_count;

    assign pre_all_ready = &(soon_ras | ~bank_open) && soon_wr && soon_bus;
    assign refresh_ready = bank_open == 4'd0 && &soon_rp && &soon_rc && soon_rfc && soon_mode;

    always_comb begin
        choice        = ISSUE_NONE;
        choice_bank   = plan_write_bank;
        choice_row    = plan_write_row;
        choice_column = plan_write_column;
        case (state)
            INIT_WAIT: ;
            INIT_PRECHARGE:
                choice = ISSUE_PRECHARGE_ALL;
            INIT_REFRESH:
                if (refresh_ready)
                    choice = ISSUE_REFRESH;
            INIT_MODE:
                if (refresh_ready)
                    choice = ISSUE_MODE;
            RUNNING:
                if (refresh_due) begin
                    if (bank_open != 4'd0) begin
                        if (pre_all_ready)
                            choice = ISSUE_PRECHARGE_ALL;
                    end else if (refresh_ready) begin
                        choice = ISSUE_REFRESH;
                    end
                end else if (plan_write) begin
                    if (plan_write_hit) begin
                        if (soon_rcd[plan_write_bank] && soon_bus && soon_turn)
                            choice = ISSUE_WRITE;
                    end else if (plan_write_open) begin
                        if (soon_ras[plan_write_bank] && soon_wr && soon_bus)
                            choice = ISSUE_PRECHARGE;
                    end else if (soon_rp[plan_write_bank] && soon_rc[plan_write_bank] && soon_rfc && soon_mode) begin
                        choice = ISSUE_ACTIVE;
                    end
                end else if (plan_read) begin
                    choice_bank   = plan_read_bank;
                    choice_row    = plan_read_row;
                    choice_column = plan_read_column;
                    if (plan_read_hit) begin
                        if (soon_rcd[plan_read_bank] && soon_bus)
                            choice = ISSUE_READ;
                    end else if (plan_read_open) begin
                        if (soon_ras[plan_read_bank] && soon_wr && soon_bus)
                            choice = ISSUE_PRECHARGE;
                    end else if (soon_rp[plan_read_bank] && soon_rc[plan_read_bank] && soon_rfc && soon_mode) begin
                        choice = ISSUE_ACTIVE;
                    end
                end
            default: ;
        endcase
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) chosen <= ISSUE_NONE;
        else       chosen <= choice;

    always_ff @(posedge clock) begin
        issue_bank   <= choice_bank;
        issue_row    <= choice_row;
        issue_column <= choice_column;
    end

    // The record FIFO can be cleared between choice and issue by a reset of
    // the trace side, and a request can end, so both are checked again.
    always_comb begin
        issue = ISSUE_NONE;
        if (quiet && !(chosen == ISSUE_WRITE && !record_valid) && !(chosen == ISSUE_READ && !read_active))
            issue = chosen;
    end

    // The record is taken from the FIFO a cycle after its WRITE, which keeps
    // the FIFO's read logic off the choice path.  The plan ignores the head
    // in that cycle.
    always_ff @(posedge clock or posedge reset)
        if (reset) record_take <= 1'b0;
        else       record_take <= issue == ISSUE_WRITE;

    assign read_issued  = issue == ISSUE_READ;
    assign refresh_done = issue == ISSUE_REFRESH;

    // ------------------------------------------------------------------------
    // Initialization sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state               <= INIT_WAIT;
            init_count          <= 15'(INIT_CYCLES - 1);
            init_refreshes_left <= 3'(INIT_REFRESHES - 1);
            initialized         <= 1'b0;
            cas_latency         <= 2'd2;
            t_rcd               <= 4'd3;
            t_rp                <= 4'd3;
            t_ras               <= 4'd5;
            t_rc                <= 4'd7;
            t_rfc               <= 4'd7;
            t_wr                <= 4'd2;
        end else begin
            case (state)
                INIT_WAIT:
                    if (init_count == 15'd0) begin
                        cas_latency <= timing[1:0];
                        t_rcd       <= timing[7:4];
                        t_rp        <= timing[11:8];
                        t_ras       <= timing[15:12];
                        t_rc        <= timing[19:16];
                        t_rfc       <= timing[23:20];
                        t_wr        <= timing[27:24];
                        state       <= INIT_PRECHARGE;
                    end else begin
                        init_count <= init_count - 15'd1;
                    end
                INIT_PRECHARGE:
                    state <= INIT_REFRESH;
                INIT_REFRESH:
                    if (issue == ISSUE_REFRESH) begin
                        if (init_refreshes_left == 3'd0)
                            state <= INIT_MODE;
                        else
                            init_refreshes_left <= init_refreshes_left - 3'd1;
                    end
                INIT_MODE:
                    if (issue == ISSUE_MODE) begin
                        state       <= RUNNING;
                        initialized <= 1'b1;
                    end
                default: ;
            endcase
        end

    // ------------------------------------------------------------------------
    // Bank state and counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            bank_open <= '0;
            wait_rcd  <= '0;
            wait_ras  <= '0;
            wait_rc   <= '0;
            wait_rp   <= '0;
            wait_rfc  <= '0;
            wait_mode <= '0;
            wait_bus  <= '0;
            wait_turn <= '0;
            wait_wr   <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (wait_rcd[bank] != 4'd0) wait_rcd[bank] <= wait_rcd[bank] - 4'd1;
                if (wait_ras[bank] != 4'd0) wait_ras[bank] <= wait_ras[bank] - 4'd1;
                if (wait_rc[bank]  != 4'd0) wait_rc[bank]  <= wait_rc[bank]  - 4'd1;
                if (wait_rp[bank]  != 4'd0) wait_rp[bank]  <= wait_rp[bank]  - 4'd1;
            end
            if (wait_rfc  != 4'd0) wait_rfc  <= wait_rfc  - 4'd1;
            if (wait_mode != 2'd0) wait_mode <= wait_mode - 2'd1;
            if (wait_bus  != 3'd0) wait_bus  <= wait_bus  - 3'd1;
            if (wait_turn != 4'd0) wait_turn <= wait_turn - 4'd1;
            if (wait_wr   != 5'd0) wait_wr   <= wait_wr   - 5'd1;

            case (issue)
                ISSUE_ACTIVE: begin
                    bank_open[issue_bank] <= 1'b1;
                    wait_rcd[issue_bank]  <= less_one(t_rcd);
                    wait_ras[issue_bank]  <= less_one(t_ras);
                    wait_rc[issue_bank]   <= less_one(t_rc);
                end
                ISSUE_WRITE: begin
                    // The next burst follows the eighth data word, and a
                    // precharge waits tWR after it.
                    wait_bus <= 3'd7;
                    wait_wr  <= 5'd6 + 5'(t_wr);
                end
                ISSUE_READ: begin
                    // Write data turns the bus on a cycle early, so it must
                    // wait for the read burst, its release time and a spare cycle.
                    wait_bus  <= 3'd7;
                    wait_turn <= 4'd10 + 4'(cas_latency);
                end
                ISSUE_PRECHARGE: begin
                    bank_open[issue_bank] <= 1'b0;
                    wait_rp[issue_bank]   <= less_one(t_rp);
                end
                ISSUE_PRECHARGE_ALL: begin
                    bank_open <= '0;
                    for (int bank = 0; bank < 4; bank++)
                        wait_rp[bank] <= less_one(t_rp);
                end
                ISSUE_REFRESH:
                    wait_rfc <= less_one(t_rfc);
                ISSUE_MODE:
                    wait_mode <= 2'd1;
                default: ;
            endcase
        end

    always_ff @(posedge clock)
        if (issue == ISSUE_ACTIVE)
            bank_row[issue_bank] <= issue_row;

    // ------------------------------------------------------------------------
    // Command, address and write data registers
    // ------------------------------------------------------------------------

    // Mode register: burst of 8, sequential, CAS latency, programmed write bursts.
    logic [12:0] mode_value;
    assign mode_value = {6'b000000, 1'b0, cas_latency, 1'b0, 3'b011};

    logic [111:0] write_shift;
    logic [3:0]   drive_left;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            sdram_cke     <= 1'b0;
            sdram_command <= COMMAND_INHIBIT;
            sdram_bank    <= '0;
            sdram_address <= '0;
            drive_left    <= '0;
            dq_drive      <= 1'b0;
        end else begin
            sdram_cke     <= 1'b1;
            sdram_command <= COMMAND_NOP;
            sdram_bank    <= issue_bank;
            sdram_address <= {2'b00, 1'b0, 1'b0, issue_column};
            case (issue)
                ISSUE_ACTIVE:        begin sdram_command <= COMMAND_ACTIVE;    sdram_address <= issue_row; end
                ISSUE_READ:                sdram_command <= COMMAND_READ;
                ISSUE_WRITE:               sdram_command <= COMMAND_WRITE;
                ISSUE_PRECHARGE:           sdram_command <= COMMAND_PRECHARGE;
                ISSUE_PRECHARGE_ALL: begin sdram_command <= COMMAND_PRECHARGE; sdram_address[10] <= 1'b1; end
                ISSUE_REFRESH:             sdram_command <= COMMAND_REFRESH;
                ISSUE_MODE:          begin sdram_command <= COMMAND_MODE;      sdram_bank <= '0;
                                           sdram_address <= mode_value; end
                default: ;
            endcase

            // The bus is driven from the cycle before the first word to the
            // last one, because the output enable is a fabric register ahead
            // of the I/O registers that hold the words.
            if (issue == ISSUE_WRITE) begin
                drive_left <= 4'd8;
                dq_drive   <= 1'b1;
            end else begin
                if (drive_left != 4'd0)
                    drive_left <= drive_left - 4'd1;
                else
                    dq_drive <= 1'b0;
            end
        end

    // Loaded whenever a chosen WRITE meets a quiet cycle, issued or not, so
    // that the load does not wait for the last check of the issue.  A WRITE
    // is chosen only when the previous burst has left these registers.
    always_ff @(posedge clock)
        if (chosen == ISSUE_WRITE && quiet) begin
            dq_out      <= record_data[127:112];
            write_shift <= record_data[111:0];
        end else begin
            dq_out      <= write_shift[111:96];
            write_shift <= {write_shift[95:0], 16'h0000};
        end

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    // The I/O register holds word 0 of a burst CAS latency + 2 cycles after
    // the READ leaves this register: one for the command's I/O register and
    // CAS latency + 1 for the capture edge of the read budget.
    logic [13:0] capture_word;
    logic [13:0] capture_start;
    logic [7:0]  pending_info;
    logic [7:0]  burst_info;
    logic [2:0]  word_index;
    logic [15:0] high_half;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            capture_word  <= '0;
            capture_start <= '0;
        end else if (read_issued) begin
            capture_word  <= (capture_word >> 1)  | (14'h00FF << (4'd2 + 4'(cas_latency)));
            capture_start <= (capture_start >> 1) | (14'h0001 << (4'd2 + 4'(cas_latency)));
        end else begin
            capture_word  <= capture_word >> 1;
            capture_start <= capture_start >> 1;
        end

    always_ff @(posedge clock) begin
        if (read_issued)
            pending_info <= {read_tag, read_keep};
        if (capture_start[0])
            burst_info <= pending_info;
    end

    logic [2:0] current_index;
    logic [3:0] current_keep;
    logic [3:0] current_tag;
    logic       pushing;

    assign current_index = capture_start[0] ? 3'd0 : word_index;
    assign current_keep  = capture_start[0] ? pending_info[3:0] : burst_info[3:0];
    assign current_tag   = capture_start[0] ? pending_info[7:4] : burst_info[7:4];

    always_ff @(posedge clock or posedge reset)
        if (reset)
            word_index <= '0;
        else if (capture_word[0])
            word_index <= current_index + 3'd1;

    always_ff @(posedge clock)
        if (capture_word[0] && !current_index[0])
            high_half <= dq_in;

    assign pushing = capture_word[0] && current_index[0] && current_keep[current_index[2:1]] && fifo_ready;

    always_ff @(posedge clock or posedge reset)
        if (reset)           write_pointer <= '0;
        else if (fifo_clear) write_pointer <= '0;
        else if (pushing)    write_pointer <= write_pointer + 6'd1;

    assign fifo_write           = pushing;
    assign fifo_address         = write_pointer[4:0];
    assign fifo_data            = {current_tag, high_half, dq_in};
    assign fifo_publish_pointer = write_pointer + 6'd1;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            write_bursts <= '0;
            read_bursts  <= '0;
            refreshes    <= '0;
            activates    <= '0;
        end else begin
            if (issue == ISSUE_WRITE)   write_bursts <= write_bursts + 32'd1;
            if (issue == ISSUE_READ)    read_bursts  <= read_bursts  + 32'd1;
            if (issue == ISSUE_REFRESH) refreshes    <= refreshes    + 32'd1;
            if (issue == ISSUE_ACTIVE)  activates    <= activates    + 32'd1;
        end

endmodule
