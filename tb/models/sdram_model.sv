// ============================================================================
// sdram_model.sv
// 32 MB x16 SDR SDRAM with timing checks
// ============================================================================

// Figures are the -7 part class of the SDRAM timing budget, checked in
// nanoseconds of simulated time at the pins.  Every violation is printed with
// "sdram_model: ERROR" and counted in errors, which a testbench must read at
// the end.  The model is stricter than a real part in four ways, because the
// controller never needs the freedom: a READ, WRITE or PRECHARGE that would
// cut a burst, an auto-precharge bit, a mode other than sequential bursts of 8
// and CKE low during operation are all errors.  CKE low at a clock edge is
// taken as the controller abandoning the device, which then needs the whole
// initialization again, and its contents are undefined from then on.
//
// controller_drive tells the model when the controller drives DQ at the pins,
// so that a collision with read data is seen in a two-state simulation.

// The model works with blocking assignments in its clocked processes, and
// it watches DQ and the controller's drive level as events.
// verilator lint_off DECLFILENAME
// verilator lint_off BLKSEQ
// verilator lint_off SYNCASYNCNET

module sdram_model #(
    parameter real T_CK_CL2       = 10.0,
    parameter real T_CK_CL3       = 7.5,
    parameter real T_AC           = 6.0,
    parameter real T_OH           = 2.5,
    parameter real T_HZ           = 5.4,
    parameter real T_IS           = 1.5,
    parameter real T_IH           = 0.8,
    parameter real T_RCD          = 21.0,
    parameter real T_RP           = 21.0,
    parameter real T_RAS          = 42.0,
    parameter real T_RC           = 63.0,
    parameter real T_RFC          = 63.0,
    parameter real T_RRD          = 14.0,
    parameter real T_WR           = 14.0,
    parameter int  T_MRD_CLOCKS   = 2,
    parameter real T_INIT         = 200_000.0,
    parameter int  INIT_REFRESHES = 8,
    parameter real T_REFI         = 7812.5,
    parameter int  REFRESH_LAG    = 1,
    parameter int  REPORT_LIMIT   = 20
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    inout  wire  [15:0] dq,
    input  logic [1:0]  dqm,
    input  logic        controller_drive
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam longint BURST = 8;

    // The spacing figures can be raised from the command line, for example
    // +sdram_t_rcd=45, to check a controller set up for a slower part.
    real check_rcd;
    real check_rp;
    real check_ras;
    real check_rc;
    real check_rfc;
    real check_wr;

    initial begin
        check_rcd = T_RCD;
        check_rp  = T_RP;
        check_ras = T_RAS;
        check_rc  = T_RC;
        check_rfc = T_RFC;
        check_wr  = T_WR;
        void'($value$plusargs("sdram_t_rcd=%f", check_rcd));
        void'($value$plusargs("sdram_t_rp=%f",  check_rp));
        void'($value$plusargs("sdram_t_ras=%f", check_ras));
        void'($value$plusargs("sdram_t_rc=%f",  check_rc));
        void'($value$plusargs("sdram_t_rfc=%f", check_rfc));
        void'($value$plusargs("sdram_t_wr=%f",  check_wr));
    end

    // ------------------------------------------------------------------------
    // Storage and statistics
    // ------------------------------------------------------------------------

    logic [15:0] memory [4][8192][512];

    int      errors;
    longint  edges;
    int      refresh_count;
    real     refresh_gap_longest;
    int      activate_count;
    int      write_count;
    int      read_count;

    // Word address w is trace memory byte offset 2w.
    function automatic logic [15:0] peek(input logic [23:0] word_address);
        return memory[word_address[10:9]][word_address[23:11]][word_address[8:0]];
    endfunction

    function automatic void poke(input logic [23:0] word_address, input logic [15:0] value);
        memory[word_address[10:9]][word_address[23:11]][word_address[8:0]] = value;
    endfunction

    task automatic violation(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("sdram_model: ERROR at %0t: %s", $realtime, message);
        else if (errors == REPORT_LIMIT + 1)
            $display("sdram_model: further errors are counted but not printed");
    endtask

    // ------------------------------------------------------------------------
    // Input setup and hold
    // ------------------------------------------------------------------------

    real last_edge;
    real last_input_change;
    real last_dq_change;
    bit  last_edge_took_dq;
    bit  model_drive;
    bit  undriven_pending;

    initial begin
        errors              = 0;
        edges               = 0;
        refresh_count       = 0;
        refresh_gap_longest = 0.0;
        activate_count      = 0;
        write_count         = 0;
        read_count          = 0;
        last_edge           = -1.0e9;
        last_input_change   = -1.0e9;
        last_dq_change      = -1.0e9;
        last_edge_took_dq   = 1'b0;
        model_drive         = 1'b0;
        undriven_pending    = 1'b0;
    end

    always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
        if (powered && $realtime - last_edge < T_IH)
            violation($sformatf("command or address changed %.3f ns after the clock edge (tIH %.1f)",
                                $realtime - last_edge, T_IH));
        last_input_change = $realtime;
    end

    always @(dq, controller_drive)
        if (!model_drive) begin
            if (last_edge_took_dq && $realtime - last_edge < T_IH)
                violation($sformatf("write data changed %.3f ns after the clock edge (tIH %.1f)",
                                    $realtime - last_edge, T_IH));
            last_dq_change = $realtime;
        end

    always @(model_drive, controller_drive)
        if (model_drive && controller_drive)
            violation("controller drives DQ while the SDRAM drives read data");

    // ------------------------------------------------------------------------
    // Device state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {BURST_NONE, BURST_READ, BURST_WRITE} burst_t;

    bit          powered;
    real         power_time;
    bit          precharged_all;
    int          init_refreshes;
    bit          mode_set;
    longint      mode_edge;
    real         mode_time;
    int          cas_latency;
    bit   [3:0]  bank_active;
    logic [12:0] bank_row [4];
    real         activate_time [4];
    real         precharge_time [4];
    real         write_data_time [4];
    real         last_activate;
    real         last_refresh;
    int          refreshes_since_mode;

    burst_t      burst_kind;
    longint      burst_edge;
    int          burst_bank;
    logic [12:0] burst_row;
    logic [8:0]  burst_column;
    longint      read_edge;
    logic [23:0] output_word [longint];
    longint      output_last;
    real         period;

    logic [15:0] drive_value;

    assign dq = model_drive ? drive_value : 16'bz;

    initial begin
        powered              = 1'b0;
        power_time           = 0.0;
        precharged_all       = 1'b0;
        init_refreshes       = 0;
        mode_set             = 1'b0;
        mode_edge            = 0;
        mode_time            = 0.0;
        cas_latency          = 2;
        bank_active          = '0;
        last_activate        = -1.0e9;
        last_refresh         = -1.0e9;
        refreshes_since_mode = 0;
        burst_kind           = BURST_NONE;
        burst_edge           = 0;
        read_edge            = -1000;
        output_last          = -1000;
        period               = 0.0;
        drive_value          = '0;
        for (int bank = 0; bank < 4; bank++) begin
            bank_row[bank]        = '0;
            activate_time[bank]   = -1.0e9;
            precharge_time[bank]  = -1.0e9;
            write_data_time[bank] = -1.0e9;
        end
    end

    function automatic logic [8:0] burst_address(input logic [8:0] column, input int word);
        return {column[8:3], 3'(int'(column[2:0]) + word)};
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        real    now;
        longint edge_number;
        bit     in_burst;
        now         = $realtime;
        edges++;
        edge_number = edges;
        if (last_edge > 0.0)
            period = now - last_edge;

        if (cke === 1'b1 && now - last_input_change < T_IS)
            violation($sformatf("command or address changed %.3f ns before the clock edge (tIS %.1f)",
                                now - last_input_change, T_IS));

        if (undriven_pending && cke === 1'b1)
            violation("write data sampled while the controller does not drive DQ");
        undriven_pending = 1'b0;

        // Power-up and abandonment
        if (cke !== 1'b1) begin
            if (mode_set)
                $display("sdram_model: CKE low at %0t, initialization needed again", now);
            powered        = 1'b0;
            precharged_all = 1'b0;
            init_refreshes = 0;
            mode_set       = 1'b0;
            bank_active    = '0;
            burst_kind     = BURST_NONE;
            output_word.delete();
        end else if (!powered) begin
            powered    = 1'b1;
            power_time = now;
        end

        if (mode_set) begin
            if (cas_latency == 2 && period < T_CK_CL2 - 0.001)
                violation($sformatf("clock period %.3f ns below %.1f ns at CAS latency 2", period, T_CK_CL2));
            if (cas_latency == 3 && period < T_CK_CL3 - 0.001)
                violation($sformatf("clock period %.3f ns below %.1f ns at CAS latency 3", period, T_CK_CL3));
            // At most REFRESH_LAG whole refresh intervals may be owed at any time.
            if (real'(refreshes_since_mode + REFRESH_LAG + 1) * T_REFI <= now - mode_time)
                violation($sformatf("refresh late: %0d refreshes in %.1f us since the mode register",
                                    refreshes_since_mode, (now - mode_time) / 1000.0));
        end

        in_burst = burst_kind != BURST_NONE && edge_number < burst_edge + BURST;

        // Write data of a burst in progress
        last_edge_took_dq = 1'b0;
        if (powered && burst_kind == BURST_WRITE && in_burst) begin
            write_burst_word(int'(edge_number - burst_edge), now);
        end

        if (powered && !cs_n) begin
            case ({ras_n, cas_n, we_n})
                3'b111: ;

                // ACTIVE
                3'b011: begin
                    if (!mode_set)
                        violation("ACTIVE before the initialization has completed");
                    if (bank_active[ba])
                        violation($sformatf("ACTIVE to bank %0d, which is already active", ba));
                    if (now - precharge_time[ba] < check_rp - 0.001)
                        violation($sformatf("ACTIVE %.1f ns after PRECHARGE of bank %0d (tRP %.1f)",
                                            now - precharge_time[ba], ba, check_rp));
                    if (now - activate_time[ba] < check_rc - 0.001)
                        violation($sformatf("ACTIVE %.1f ns after ACTIVE of bank %0d (tRC %.1f)",
                                            now - activate_time[ba], ba, check_rc));
                    if (now - last_activate < T_RRD - 0.001)
                        violation($sformatf("ACTIVE %.1f ns after another ACTIVE (tRRD %.1f)",
                                            now - last_activate, T_RRD));
                    if (now - last_refresh < check_rfc - 0.001)
                        violation($sformatf("ACTIVE %.1f ns after AUTO REFRESH (tRFC %.1f)",
                                            now - last_refresh, check_rfc));
                    if (edge_number - mode_edge < longint'(T_MRD_CLOCKS))
                        violation("ACTIVE within tMRD of LOAD MODE REGISTER");
                    bank_active[ba]   = 1'b1;
                    bank_row[ba]      = a;
                    activate_time[ba] = now;
                    last_activate     = now;
                    activate_count++;
                end

                // READ and WRITE
                3'b101, 3'b100: begin
                    bit writing;
                    writing = !we_n;
                    if (!mode_set)
                        violation("READ or WRITE before the initialization has completed");
                    if (!bank_active[ba])
                        violation($sformatf("%s to bank %0d, which is idle", writing ? "WRITE" : "READ", ba));
                    else if (now - activate_time[ba] < check_rcd - 0.001)
                        violation($sformatf("%s %.1f ns after ACTIVE of bank %0d (tRCD %.1f)",
                                            writing ? "WRITE" : "READ", now - activate_time[ba], ba, check_rcd));
                    if (a[10])
                        violation("auto precharge is not used by this controller");
                    if (in_burst)
                        violation("a burst was cut by READ or WRITE");
                    if (writing && edge_number < read_edge + longint'(cas_latency) + BURST + 1)
                        violation($sformatf("WRITE %0d clocks after READ, earlier than CAS latency + %0d + 1",
                                            edge_number - read_edge, BURST));
                    burst_kind   = writing ? BURST_WRITE : BURST_READ;
                    burst_edge   = edge_number;
                    burst_bank   = int'(ba);
                    burst_row    = bank_row[ba];
                    burst_column = a[8:0];
                    if (writing) begin
                        write_count++;
                        write_burst_word(0, now);
                    end else begin
                        read_count++;
                        read_edge = edge_number;
                        // Word i leaves on edge n + CL - 1 + i, so the controller samples it at
                        // edge n + CL + i.
                        for (int word = 0; word < int'(BURST); word++)
                            output_word[edge_number + longint'(cas_latency) - 1 + longint'(word)] =
                                {ba, bank_row[ba], burst_address(a[8:0], word)};
                    end
                end

                // PRECHARGE
                3'b010: begin
                    for (int bank = 0; bank < 4; bank++)
                        if (a[10] || bank == int'(ba)) begin
                            if (bank_active[bank]) begin
                                if (now - activate_time[bank] < check_ras - 0.001)
                                    violation($sformatf("PRECHARGE %.1f ns after ACTIVE of bank %0d (tRAS %.1f)",
                                                        now - activate_time[bank], bank, check_ras));
                                if (now - write_data_time[bank] < check_wr - 0.001)
                                    violation($sformatf("PRECHARGE %.1f ns after write data to bank %0d (tWR %.1f)",
                                                        now - write_data_time[bank], bank, check_wr));
                                if (in_burst && burst_bank == bank)
                                    violation("a burst was cut by PRECHARGE");
                            end
                            bank_active[bank]    = 1'b0;
                            precharge_time[bank] = now;
                        end
                    if (a[10] && !mode_set)
                        precharged_all = 1'b1;
                end

                // AUTO REFRESH
                3'b001: begin
                    if (bank_active != 4'd0)
                        violation("AUTO REFRESH with a bank active");
                    for (int bank = 0; bank < 4; bank++) begin
                        if (now - precharge_time[bank] < check_rp - 0.001)
                            violation($sformatf("AUTO REFRESH %.1f ns after PRECHARGE of bank %0d (tRP %.1f)",
                                                now - precharge_time[bank], bank, check_rp));
                        if (now - activate_time[bank] < check_rc - 0.001)
                            violation($sformatf("AUTO REFRESH %.1f ns after ACTIVE of bank %0d (tRC %.1f)",
                                                now - activate_time[bank], bank, check_rc));
                    end
                    if (now - last_refresh < check_rfc - 0.001)
                        violation($sformatf("AUTO REFRESH %.1f ns after AUTO REFRESH (tRFC %.1f)",
                                            now - last_refresh, check_rfc));
                    if (in_burst)
                        violation("a burst was cut by AUTO REFRESH");
                    if (!mode_set) begin
                        if (!precharged_all)
                            violation("AUTO REFRESH of the initialization before PRECHARGE ALL");
                        init_refreshes++;
                    end else begin
                        if (refresh_count > 0 && now - last_refresh > refresh_gap_longest)
                            refresh_gap_longest = now - last_refresh;
                        refreshes_since_mode++;
                    end
                    refresh_count++;
                    last_refresh = now;
                end

                // LOAD MODE REGISTER
                3'b000: begin
                    if (now - power_time < T_INIT - 0.001)
                        violation($sformatf("LOAD MODE REGISTER %.1f us after power-up (%.1f us needed)",
                                            (now - power_time) / 1000.0, T_INIT / 1000.0));
                    if (!precharged_all)
                        violation("LOAD MODE REGISTER before PRECHARGE ALL");
                    if (init_refreshes < INIT_REFRESHES)
                        violation($sformatf("LOAD MODE REGISTER after %0d of %0d initial refreshes",
                                            init_refreshes, INIT_REFRESHES));
                    if (bank_active != 4'd0)
                        violation("LOAD MODE REGISTER with a bank active");
                    if (now - last_refresh < check_rfc - 0.001)
                        violation("LOAD MODE REGISTER within tRFC of AUTO REFRESH");
                    if (a[2:0] != 3'b011 || a[3] || a[8:7] != 2'b00 || a[9] || ba != 2'b00 || a[12:10] != 3'b000)
                        violation($sformatf("mode register 0x%04h is not sequential bursts of 8 for reads and writes",
                                            a));
                    if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                        violation($sformatf("CAS latency %0d is not supported", a[6:4]));
                    cas_latency          = int'(a[6:4]);
                    $display("sdram_model: mode register loaded at %0t, CAS latency %0d", now, cas_latency);
                    mode_set             = 1'b1;
                    mode_edge            = edge_number;
                    mode_time            = now;
                    refreshes_since_mode = 0;
                end

                default: ;
            endcase

            // Any other command before the wait is over
            if ({ras_n, cas_n, we_n} != 3'b111 && now - power_time < T_INIT - 0.001 && !mode_set
                && {ras_n, cas_n, we_n} != 3'b000)
                violation($sformatf("command %03b %.1f us after power-up, before the %.0f us wait",
                                    {ras_n, cas_n, we_n}, (now - power_time) / 1000.0, T_INIT / 1000.0));
        end

        // Read data: valid from tAC after its edge, held for tOH after the next
        if (powered && output_word.exists(edge_number)) begin
            automatic logic [15:0] word;
            word = memory[output_word[edge_number][23:22]][output_word[edge_number][21:9]]
                         [output_word[edge_number][8:0]];
            output_word.delete(edge_number);
            output_last = edge_number;
            fork
                begin
                    #(T_OH);
                    model_drive = 1'b1;
                    drive_value = ~word;
                    #(T_AC - T_OH);
                    drive_value = word;
                end
            join_none
        end else if (edge_number == output_last + 1) begin
            fork
                begin
                    #(T_OH);
                    drive_value = ~drive_value;
                    #(T_HZ - T_OH);
                    model_drive = 1'b0;
                end
            join_none
        end

        if (burst_kind != BURST_NONE && edge_number >= burst_edge + BURST - 1)
            burst_kind = BURST_NONE;
        last_edge = now;
    end

    task automatic write_burst_word(input int word, input real now);
        logic [8:0] column;
        column = burst_address(burst_column, word);
        if (now - last_dq_change < T_IS)
            violation($sformatf("write data changed %.3f ns before the clock edge (tIS %.1f)",
                                now - last_dq_change, T_IS));
        // A controller reset cuts the burst and drops CKE at the next edge,
        // so an undriven word is judged there.
        if (!controller_drive)
            undriven_pending = 1'b1;
        if (!dqm[1]) memory[burst_bank][burst_row][column][15:8] = dq[15:8];
        if (!dqm[0]) memory[burst_bank][burst_row][column][7:0]  = dq[7:0];
        write_data_time[burst_bank] = now;
        last_edge_took_dq           = 1'b1;
    endtask

endmodule

// verilator lint_on SYNCASYNCNET
// verilator lint_on BLKSEQ
// verilator lint_on DECLFILENAME
