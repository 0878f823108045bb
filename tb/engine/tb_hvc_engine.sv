// ============================================================================
// tb_hvc_engine.sv
// Engine gate request and host port at its boundary
// ============================================================================

`timescale 1ns / 1ps

module tb_hvc_engine;

    localparam int START_LIMIT   = 8000;
    localparam int SETTLE_LIMIT  = 400;
    localparam int ACCESS_LIMIT  = 16;
    localparam int ANSWER_DELAY  = 20;
    localparam int HOLD_CYCLES   = 2000;
    localparam int RUN_LIMIT     = 100000;

    localparam int CONTROL       = 0;
    localparam int DATA          = 2;

    localparam logic [15:0] ENGINE_CONTROL      = 16'h000;
    localparam logic [15:0] ENGINE_WAITING      = 16'h004;
    localparam logic [15:0] ENGINE_INSTRUCTIONS = 16'h010;
    localparam logic [15:0] ENGINE_GATED_CYCLES = 16'h014;
    localparam logic [15:0] ENGINE_PC0          = 16'h020;

    // ------------------------------------------------------------------------
    // Clock, gate and device under test
    // ------------------------------------------------------------------------

    logic        clock;
    logic        reset;
    logic        gate_request;
    logic        gate_enable;
    logic        gated_clock;
    logic        clock_enable;

    logic        request_valid;
    logic [2:0]  request_thread;
    logic [2:0]  request_code;
    logic [10:0] request_offset;
    logic [4:0]  request_size;
    logic [31:0] request_value;
    logic        response_valid;
    logic [2:0]  response_thread;
    logic [31:0] response_data;

    logic        packet_valid;
    logic [2:0]  packet_thread;
    logic [31:0] packet_descriptor;

    logic        register_select;
    logic        imem_select;
    logic        dmem_select;
    logic        register_write;
    logic [15:0] register_address;
    logic [31:0] register_write_data;
    logic        register_ready;
    logic [31:0] register_read_data;
    logic        register_error;

    logic        attention_trap;
    logic        attention_parity;

    initial clock = 1'b0;
    always #10 clock = ~clock;

    // Gate enable as formed in the subsystem
    assign gate_enable = ~gate_request | response_valid;

    hvc_clock_gate gate (
        .clock        (clock),
        .enable       (gate_enable),
        .test_enable  (1'b0),
        .gated_clock  (gated_clock),
        .clock_enable (clock_enable)
    );

    hvc_engine #(
        .IMEM_PLUSARG ("imem"),
        .DMEM_PLUSARG ("dmem")
    ) dut (
        .clock               (clock),
        .gated_clock         (gated_clock),
        .reset               (reset),
        .engine_index        (2'd1),
        .clock_enable        (clock_enable),
        .gate_enable         (gate_enable),
        .gate_request        (gate_request),
        .request_valid       (request_valid),
        .request_thread      (request_thread),
        .request_code        (request_code),
        .request_offset      (request_offset),
        .request_size        (request_size),
        .request_value       (request_value),
        .request_space       (8'hFF),
        .response_valid      (response_valid),
        .response_thread     (response_thread),
        .response_data       (response_data),
        .packet_valid        (packet_valid),
        .packet_thread       (packet_thread),
        .packet_descriptor   (packet_descriptor),
        .register_select     (register_select),
        .imem_select         (imem_select),
        .dmem_select         (dmem_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error),
        .attention_trap      (attention_trap),
        .attention_parity    (attention_parity)
    );

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------

    int passed;
    int failed;

    function automatic void verdict(input bit good, input string name, input string detail);
        if (good) begin
            $display("PASS %s (%s)", name, detail);
            passed++;
        end else begin
            $display("FAIL %s: %s", name, detail);
            failed++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Coprocessor port
    // ------------------------------------------------------------------------

    // Blocking requests are answered with zero after ANSWER_DELAY cycles,
    // unless the test holds the thread's answers back.
    int unsigned cycle;
    int unsigned closed_cycles;
    int          requests        [8];
    int          answers         [8];
    int          owed            [8];
    int unsigned due             [8];
    bit          hold            [8];
    logic [2:0]  last_code       [8];
    int          double_blocking;
    int          closed_requests;
    int          unknown_outputs;
    bit          answering;

    function automatic bit blocking(input logic [2:0] code);
        return code == 3'd0 || code == 3'd4 || code == 3'd5;
    endfunction

    always @(posedge clock) begin
        cycle <= cycle + 1;

        if (reset) begin
            closed_cycles  <= 0;
            response_valid <= 1'b0;
            answering = 1'b0;
        end else begin
            if (!gate_enable)
                closed_cycles <= closed_cycles + 1;

            // Icarus 13 reports every concatenation as unknown, so the
            // reduction is used in place of $isunknown.
            if (^{gate_request, request_valid, register_ready, attention_trap} === 1'bx)
                unknown_outputs++;

            if (request_valid && !gate_enable)
                closed_requests++;

            if (response_valid && clock_enable) begin
                answers[response_thread]++;
                owed[response_thread]--;
                answering = 1'b0;
            end

            if (request_valid && clock_enable) begin
                requests[request_thread]++;
                last_code[request_thread] = request_code;
                if (blocking(request_code)) begin
                    if (owed[request_thread] != 0)
                        double_blocking++;
                    owed[request_thread]++;
                    due[request_thread] = cycle + ANSWER_DELAY;
                end
            end

            if (!answering)
                for (int thread = 0; thread < 8; thread++)
                    if (!answering && owed[thread] > 0 && !hold[thread] && cycle >= due[thread]) begin
                        answering = 1'b1;
                        response_thread <= 3'(thread);
                        response_data   <= '0;
                    end
            response_valid <= answering;
        end
    end

    // ------------------------------------------------------------------------
    // Host register port and loader
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge and outputs are read there, so every
    // access is one select cycle followed by a wait for register_ready.
    int unsigned select_cycle;
    int unsigned closed_at_read;

    task automatic access(input int range, input bit write, input logic [15:0] address,
                          input logic [31:0] data, output logic [31:0] value, output bit error);
        int waited;

        @(negedge clock);
        register_select     = range == CONTROL;
        imem_select         = range == 1;
        dmem_select         = range == DATA;
        register_write      = write;
        register_address    = address;
        register_write_data = data;
        select_cycle        = cycle;

        @(negedge clock);
        register_select = 1'b0;
        imem_select     = 1'b0;
        dmem_select     = 1'b0;
        closed_at_read  = closed_cycles;

        waited = 1;
        while (register_ready !== 1'b1 && waited < ACCESS_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        value = register_read_data;
        error = register_ready !== 1'b1 || register_error !== 1'b0;
    endtask

    function automatic string hex(input logic [31:0] value);
        return $sformatf("0x%08h", value);
    endfunction

    task automatic hand_packet(input logic [2:0] thread, input logic [31:0] descriptor);
        @(negedge clock);
        packet_valid      = 1'b1;
        packet_thread     = thread;
        packet_descriptor = descriptor;
        @(negedge clock);
        packet_valid = 1'b0;
    endtask

    bit watching;
    int opened;

    always @(negedge clock)
        if (watching && gate_enable !== 1'b0)
            opened++;

    // Cycles until gate_request reads level, or limit when it never does
    task automatic wait_gate(input logic level, input int limit, output int waited);
        waited = 0;
        while (gate_request !== level && waited < limit) begin
            @(negedge clock);
            waited++;
        end
    endtask

    // Run bit cleared, then set again by start, which returns the requests
    // and the retired instructions seen while stopped
    int          requests_at_stop;
    logic [31:0] instructions_at_stop;

    task automatic stop();
        logic [31:0] value;
        bit          error;
        access(CONTROL, 1'b1, ENGINE_CONTROL, 32'h2, value, error);
        access(CONTROL, 1'b0, ENGINE_INSTRUCTIONS, '0, instructions_at_stop, error);
        requests_at_stop = 0;
        for (int thread = 0; thread < 8; thread++)
            requests_at_stop += requests[thread];
    endtask

    task automatic start(output int requests_seen, output logic [31:0] retired);
        logic [31:0] value;
        bit          error;
        access(CONTROL, 1'b0, ENGINE_INSTRUCTIONS, '0, value, error);
        retired       = value - instructions_at_stop;
        requests_seen = -requests_at_stop;
        for (int thread = 0; thread < 8; thread++)
            requests_seen += requests[thread];
        access(CONTROL, 1'b1, ENGINE_CONTROL, 32'h3, value, error);
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    logic [31:0] data_image [1024];
    logic [31:0] value;
    logic [31:0] first_pc;
    logic [31:0] waiting;
    int          stopped_requests;
    logic [31:0] stopped_instructions;
    bit          error;
    int          waited;
    int          errors;
    int          raised;
    int unsigned closed_before;

    initial begin
        string image;

        data_image[0] = 'x;
        if ($value$plusargs("dmem=%s", image))
            $readmemh(image, data_image);

        reset               = 1'b1;
        packet_valid        = 1'b0;
        packet_thread       = '0;
        packet_descriptor   = '0;
        register_select     = 1'b0;
        imem_select         = 1'b0;
        dmem_select         = 1'b0;
        register_write      = 1'b0;
        register_address    = '0;
        register_write_data = '0;
        response_thread     = '0;
        response_data       = '0;
        repeat (20) @(negedge clock);
        reset = 1'b0;

        // Parity fill, then every thread runs to PKT.WAIT
        wait_gate(1'b1, START_LIMIT, waited);
        verdict(gate_request === 1'b1, "gate requested once every thread waits",
                $sformatf("%0d cycles after reset", waited));
        repeat (20) @(negedge clock);

        // Host accesses with the gate closed
        errors   = 0;
        watching = 1'b1;

        access(CONTROL, 1'b0, ENGINE_CONTROL, '0, value, error);
        errors += int'(error || value !== 32'h3);
        access(CONTROL, 1'b0, ENGINE_WAITING, '0, value, error);
        errors += int'(error || value !== 32'h0000_00FF);
        access(CONTROL, 1'b0, ENGINE_PC0, '0, first_pc, error);
        errors += int'(error || first_pc === 32'd0);
        for (int thread = 1; thread < 8; thread++) begin
            access(CONTROL, 1'b0, ENGINE_PC0 + 16'(4 * thread), '0, value, error);
            errors += int'(error || value !== first_pc);
        end
        access(DATA, 1'b0, 16'h000, '0, value, error);
        errors += int'(error || value !== data_image[0]);
        access(CONTROL, 1'b1, ENGINE_CONTROL, 32'h3, value, error);
        errors += int'(error);
        watching = 1'b0;
        verdict(errors == 0, "host reads and writes with the gate closed",
                $sformatf("%0d wrong answers, PC %s, data word 0 %s", errors, hex(first_pc),
                          hex(data_image[0])));
        verdict(opened == 0, "host accesses leave the gate closed",
                $sformatf("gate enable high in %0d cycles", opened));

        access(CONTROL, 1'b0, ENGINE_GATED_CYCLES, '0, value, error);
        verdict(!error && value == closed_at_read && value > 0,
                "ENGINE_GATED_CYCLES counts closed cycles during host accesses",
                $sformatf("read %0d, gate closed in %0d cycles", value, closed_at_read));

        // A descriptor handed over while the gate is closed opens it
        closed_before = closed_cycles;
        hand_packet(3'd2, 32'h0040_0040);
        wait_gate(1'b0, 4, waited);
        raised = waited;
        wait_gate(1'b1, SETTLE_LIMIT, waited);
        verdict(raised < 4 && gate_request === 1'b1 && requests[2] == 2 && answers[2] == 2
                && last_code[2] == 3'd5,
                "packet handed over with the gate closed is processed",
                $sformatf("gate open after %0d cycles, closed again after %0d, %0d requests, %0d answers",
                          raised, waited, requests[2], answers[2]));

        // Run cleared and set again while an answer is withheld. The thread
        // keeps its request, and the gate stays open until the answer comes.
        hold[0] = 1'b1;
        hand_packet(3'd0, 32'h0040_0040);
        waited = 0;
        while (requests[0] == 0 && waited < SETTLE_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        repeat (40) @(negedge clock);
        verdict(requests[0] == 1 && owed[0] == 1 && gate_request === 1'b0,
                "thread waiting for an answer keeps the gate open",
                $sformatf("%0d requests, %0d answers owed", requests[0], owed[0]));

        access(CONTROL, 1'b0, ENGINE_PC0, '0, first_pc, error);
        errors = int'(error);
        stop();
        access(CONTROL, 1'b0, ENGINE_PC0, '0, value, error);
        errors += int'(error || value !== first_pc);
        access(CONTROL, 1'b0, ENGINE_WAITING, '0, waiting, error);
        errors += int'(error || waiting !== 32'h0000_01FE);
        verdict(errors == 0, "stopped thread keeps its PC and its outstanding request",
                $sformatf("PC0 %s before the stop, %s while stopped, ENGINE_WAITING %s", hex(first_pc),
                          hex(value), hex(waiting)));

        start(stopped_requests, stopped_instructions);
        raised = 0;
        for (int step = 0; step < HOLD_CYCLES; step++) begin
            @(negedge clock);
            if (gate_request !== 1'b0) raised++;
        end
        access(CONTROL, 1'b0, ENGINE_WAITING, '0, waiting, error);
        verdict(raised == 0 && !error && waiting === 32'h0000_01FE && requests[0] == 1,
                "gate stays open while a withheld answer is due after the restart",
                $sformatf("gate requested in %0d of %0d cycles, ENGINE_WAITING %s, %0d requests",
                          raised, HOLD_CYCLES, hex(waiting), requests[0]));

        hold[0] = 1'b0;
        wait_gate(1'b1, SETTLE_LIMIT, waited);
        verdict(owed[0] == 0 && gate_request === 1'b1 && requests[0] == 2 && answers[0] == 2
                && last_code[0] == 3'd5,
                "restarted thread takes its answer and completes its packet",
                $sformatf("gate closed after %0d cycles, %0d requests, %0d answers, last code %0d",
                          waited, requests[0], answers[0], last_code[0]));

        // Answer and descriptor taken while stopped
        hold[0] = 1'b1;
        hand_packet(3'd0, 32'h0040_0040);
        waited = 0;
        while (requests[0] == 2 && waited < SETTLE_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        repeat (8) @(negedge clock);
        access(CONTROL, 1'b0, ENGINE_PC0, '0, first_pc, error);
        errors = int'(error);
        stop();

        hold[0] = 1'b0;
        waited = 0;
        while (owed[0] != 0 && waited < SETTLE_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        hand_packet(3'd3, 32'h0040_0040);
        repeat (SETTLE_LIMIT) @(negedge clock);
        access(CONTROL, 1'b0, ENGINE_WAITING, '0, waiting, error);
        errors += int'(error || waiting !== 32'h0000_00F6);
        access(CONTROL, 1'b0, ENGINE_PC0, '0, value, error);
        errors += int'(error || value !== first_pc);
        verdict(errors == 0 && owed[0] == 0 && requests[3] == 0 && gate_request === 1'b0,
                "answer and descriptor taken while stopped",
                $sformatf("ENGINE_WAITING %s, PC0 %s then %s, %0d answers owed, %0d requests from thread 3",
                          hex(waiting), hex(first_pc), hex(value), owed[0], requests[3]));

        start(stopped_requests, stopped_instructions);
        verdict(stopped_requests == 0 && stopped_instructions == 0,
                "no instruction issued while stopped",
                $sformatf("%0d requests and %0d instructions retired while stopped", stopped_requests,
                          stopped_instructions));

        wait_gate(1'b1, SETTLE_LIMIT, waited);
        verdict(gate_request === 1'b1 && requests[0] == 4 && answers[0] == 4 && last_code[0] == 3'd5
                && requests[3] == 2 && answers[3] == 2 && last_code[3] == 3'd5,
                "threads resume where they stopped",
                $sformatf("gate closed after %0d cycles, %0d and %0d requests from threads 0 and 3",
                          waited, requests[0], requests[3]));

        // Closed cycles over the whole run
        repeat (50) @(negedge clock);
        access(CONTROL, 1'b0, ENGINE_GATED_CYCLES, '0, value, error);
        verdict(!error && value == closed_at_read && value > closed_before,
                "ENGINE_GATED_CYCLES equals the cycles with the gate enable low",
                $sformatf("read %0d, counted %0d", value, closed_at_read));

        verdict(closed_requests == 0 && double_blocking == 0 && unknown_outputs == 0,
                "coprocessor port rules",
                $sformatf("%0d requests with the gate closed, %0d second blocking requests, %0d unknown outputs",
                          closed_requests, double_blocking, unknown_outputs));

        $display("END %0d cycles, %0d checks passed, %0d failed", cycle, passed, failed);
        $finish;
    end

    initial begin
        #(20ns * RUN_LIMIT);
        verdict(1'b0, "run limit", $sformatf("not finished after %0d cycles", RUN_LIMIT));
        $display("END %0d cycles, %0d checks passed, %0d failed", cycle, passed, failed);
        $finish;
    end

endmodule
