// ============================================================================
// tb_clock_gate.sv
// Engine clock gates of the subsystem with ASIC cells
// ============================================================================

`timescale 1ns / 1ps

module tb_clock_gate;

    localparam int START_LIMIT    = 4000;
    localparam int CLOSE_LIMIT    = 400;
    localparam int CLOSED_RUN     = 8;
    localparam int OPEN_LIMIT     = 4;
    localparam int ACCESS_LIMIT   = 16;
    localparam int FRAME_LIMIT    = 1000;
    localparam int WATCH_CYCLES   = 200;
    localparam int HOLD_CYCLES    = 100;
    localparam int HOST_PULSE     = 16;
    localparam int MINIMUM_RESET  = 2;
    localparam int RUN_LIMIT      = 30000;
    localparam int FRAME_BYTES    = 200;
    localparam int FRAME_WORDS    = 64;

    // Register units of the subsystem
    localparam int ENGINE = 1;
    localparam int IMEM   = 5;
    localparam int DMEM   = 9;
    localparam int PATH   = 13;

    localparam logic [15:0] ENGINE_CONTROL       = 16'h000;
    localparam logic [15:0] ENGINE_WAITING       = 16'h004;
    localparam logic [15:0] ENGINE_TRAPPED       = 16'h008;
    localparam logic [15:0] ENGINE_PARITY_ERRORS = 16'h00C;
    localparam logic [15:0] ENGINE_INSTRUCTIONS  = 16'h010;
    localparam logic [15:0] ENGINE_GATED_CYCLES  = 16'h014;
    localparam logic [15:0] ENGINE_UNUSED        = 16'h018;
    localparam logic [15:0] ENGINE_PC0           = 16'h020;
    localparam logic [15:0] PATH_SENT            = 16'h004;

    localparam logic [15:0] IMEM_LAST = 16'h1FFC;
    localparam logic [15:0] DMEM_LAST = 16'h0FFC;

    localparam logic [2:0]  EXTRACT = 3'd0;
    localparam logic [2:0]  RELEASE = 3'd5;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    logic clock;
    logic reset;

    initial clock = 1'b0;
    always #10 clock = ~clock;

    logic [3:0]              frame_valid;
    logic [3:0][12:0]        frame_address;
    logic [3:0][10:0]        frame_length;
    logic [3:0]              frame_take;
    logic [3:0][1:0]         store_read_valid;
    logic [3:0][1:0][12:0]   store_read_address;
    wire  [3:0][1:0]         store_read_ready;
    wire  [3:0][1:0]         store_read_data_valid;
    wire  [3:0][31:0]        store_read_data;
    logic [3:0]              store_free_valid;
    logic [3:0]              tx_valid;
    logic [3:0][31:0]        tx_data;
    logic [3:0][2:0]         tx_bytes;
    logic [3:0]              tx_last;

    logic [16:0]             register_select;
    logic                    register_write;
    logic [15:0]             register_address;
    logic [31:0]             register_write_data;
    logic [16:0]             register_ready;
    logic [16:0][31:0]       register_read_data;
    logic [16:0]             register_error;

    logic [3:0]              attention_trap;
    logic [3:0]              attention_parity;
    logic                    attention_ecc;

    hvc_subsystem dut (
        .clock                 (clock),
        .reset                 (reset),
        .frame_valid           (frame_valid),
        .frame_address         (frame_address),
        .frame_length          (frame_length),
        .frame_take            (frame_take),
        .store_read_valid      (store_read_valid),
        .store_read_address    (store_read_address),
        .store_read_ready      (store_read_ready),
        .store_read_data_valid (store_read_data_valid),
        .store_read_data       (store_read_data),
        .store_free_valid      (store_free_valid),
        .tx_valid              (tx_valid),
        .tx_data               (tx_data),
        .tx_bytes              (tx_bytes),
        .tx_last               (tx_last),
        .tx_ready              (4'hF),
        .tx_free_bytes         ({4{13'd4096}}),
        .tx_cut                (4'h0),
        .link_up               (4'hF),
        .register_select       (register_select),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready),
        .register_read_data    (register_read_data),
        .register_error        (register_error),
        .trace_valid           (),
        .trace_thread          (),
        .trace_action          (),
        .trace_header_loaded   (),
        .trace_header_released (),
        .trace_frame_length    (),
        .trace_sequence        (),
        .release_valid         (),
        .release_buffer        (),
        .release_requests      (),
        .release_classes       (),
        .release_stalls        (),
        .release_conflicts     (),
        .release_interlocks    (),
        .attention_trap        (attention_trap),
        .attention_parity      (attention_parity),
        .attention_ecc         (attention_ecc)
    );

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------

    int          passed;
    int          failed;
    int unsigned cycle;
    string       stop_after;

    // +stop_after=NAME ends the run after the check NAME
    initial
        if (!$value$plusargs("stop_after=%s", stop_after))
            stop_after = "";

    function automatic void verdict(input bit good, input string name, input string detail);
        if (good) begin
            $display("PASS %s (%s)", name, detail);
            passed++;
        end else begin
            $display("FAIL %s: %s", name, detail);
            failed++;
        end
        if (name == stop_after) begin
            $display("END %0d cycles, %0d checks passed, %0d failed", cycle, passed, failed);
            $finish;
        end
    endfunction

    function automatic string hex(input logic [31:0] value);
        return $sformatf("0x%08h", value);
    endfunction

    // ------------------------------------------------------------------------
    // Packet stores
    // ------------------------------------------------------------------------

    // One model store per port, with the store's arbitration between the
    // loader (0) and the rewriter (1) and read data one cycle after the take
    logic [31:0] store [32768];
    logic [3:0]  read_turn;

    for (genvar port = 0; port < 4; port++) begin : store_port
        logic [1:0]  granted;
        logic [1:0]  data_valid;
        logic [31:0] data;

        assign store_read_ready[port][0] = !(store_read_valid[port][1] && read_turn[port]);
        assign store_read_ready[port][1] = !(store_read_valid[port][0] && !read_turn[port]);
        assign granted = store_read_valid[port] & store_read_ready[port];
        assign store_read_data_valid[port] = data_valid;
        assign store_read_data[port] = data;

        always @(posedge clock)
            if (reset) begin
                data_valid      <= 2'b00;
                read_turn[port] <= 1'b0;
            end else begin
                data_valid <= granted;
                if (granted[1])
                    data <= store[{2'(port), store_read_address[port][1]}];
                else if (granted[0])
                    data <= store[{2'(port), store_read_address[port][0]}];
                if (granted[0])      read_turn[port] <= 1'b1;
                else if (granted[1]) read_turn[port] <= 1'b0;
            end
    end

    // Frames offered to the loader of port 0, in order
    logic [12:0] offer_address [64];
    logic [10:0] offer_length  [64];
    int          offers_written;
    int          offers_taken;

    always @(posedge clock)
        if (frame_valid[0] && frame_take[0])
            offers_taken <= offers_taken + 1;

    assign frame_valid   = {3'b000, offers_taken != offers_written};
    assign frame_address = {39'd0, offer_address[offers_taken % 64]};
    assign frame_length  = {33'd0, offer_length[offers_taken % 64]};

    // ------------------------------------------------------------------------
    // Transmit FIFOs
    // ------------------------------------------------------------------------

    logic [7:0] sent      [8192];
    int         sent_end  [64];
    int         sent_bytes;
    int         frames_sent;
    int         frames_aborted;
    int         stray_words;

    always @(negedge clock)
        if (!reset) begin
            if (tx_valid[3:1] != 3'b000)
                stray_words++;
            if (tx_valid[0]) begin
                for (int lane = 0; lane < 4; lane++)
                    if (lane < int'(tx_bytes[0]))
                        sent[sent_bytes + lane] = tx_data[0][31 - 8 * lane -: 8];
                sent_bytes += int'(tx_bytes[0]);
                if (tx_last[0]) begin
                    if (tx_bytes[0] == 3'd0)
                        frames_aborted++;
                    sent_end[frames_sent % 64] = sent_bytes;
                    frames_sent++;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Gate monitor
    // ------------------------------------------------------------------------

    // A cycle is closed when the rising clock edge that ends it has no edge
    // of the gated clock. The monitor classifies each edge 1 ns after it, so
    // the falling edge, where the drivers act, always sees settled counts.
    logic [3:0]  gated_seen;
    logic [3:0]  request_seen;
    logic [3:0]  response_seen;
    logic        release_seen;

    always @(posedge dut.lane[0].gated_clock) gated_seen[0] = 1'b1;
    always @(posedge dut.lane[1].gated_clock) gated_seen[1] = 1'b1;
    always @(posedge dut.lane[2].gated_clock) gated_seen[2] = 1'b1;
    always @(posedge dut.lane[3].gated_clock) gated_seen[3] = 1'b1;

    always @(negedge clock) begin
        request_seen  = dut.request_valid;
        response_seen = dut.response_valid;
        release_seen  = dut.request_valid[0] && dut.request_code[0] == RELEASE;
    end

    int unsigned gated_edges     [4];
    int unsigned closed_total    [4];
    int unsigned closed_run      [4];
    int unsigned request_closed  [4];
    int unsigned response_closed [4];
    int unsigned response_cycles [4];
    int unsigned releases_sent;
    int unsigned reset_edges;
    int unsigned reset_gated     [4];

    // reset changes only at the falling edge, so it is read here as it was
    // at the rising edge
    always @(posedge clock) begin
        #1;
        cycle++;
        if (reset)
            reset_edges++;
        if (!reset && release_seen && gated_seen[0] === 1'b1)
            releases_sent++;
        for (int engine = 0; engine < 4; engine++) begin
            if (gated_seen[engine] === 1'b1) begin
                gated_edges[engine]++;
                closed_run[engine] = 0;
                if (reset)
                    reset_gated[engine]++;
            end else begin
                closed_run[engine]++;
            end

            if (reset)
                closed_total[engine] = 0;
            else if (gated_seen[engine] !== 1'b1)
                closed_total[engine]++;

            if (!reset && request_seen[engine] && gated_seen[engine] !== 1'b1)
                request_closed[engine]++;
            if (!reset && response_seen[engine]) begin
                response_cycles[engine]++;
                if (gated_seen[engine] !== 1'b1)
                    response_closed[engine]++;
            end
            gated_seen[engine] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Host register port
    // ------------------------------------------------------------------------

    // One select cycle at the falling edge, then a wait for the answering
    // unit's ready. The engine answers for its memories on its own unit.
    int unsigned closed_at_select [4];
    int unsigned closed_at_ready  [4];
    int unsigned cycle_at_select;
    int          accesses;
    int          timeouts;

    task automatic access(input int unit, input bit write, input logic [15:0] address,
                          input logic [31:0] data, output logic [31:0] value, output bit error);
        int waited;
        int answer;

        answer = (unit >= IMEM && unit < PATH) ? ENGINE + (unit - IMEM) % 4 : unit;
        @(negedge clock);
        register_select     = 17'(1) << unit;
        register_write      = write;
        register_address    = address;
        register_write_data = data;
        cycle_at_select = cycle;
        accesses++;
        for (int engine = 0; engine < 4; engine++)
            closed_at_select[engine] = closed_total[engine];

        @(negedge clock);
        register_select = '0;
        waited = 1;
        while (register_ready[answer] !== 1'b1 && waited < ACCESS_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        for (int engine = 0; engine < 4; engine++)
            closed_at_ready[engine] = closed_total[engine];
        value = register_read_data[answer];
        error = register_ready[answer] !== 1'b1 || register_error[answer] !== 1'b0;
        if (register_ready[answer] !== 1'b1)
            timeouts++;
    endtask

    // Read that must be answered without error and with the given value
    int wrong;

    task automatic expect_read(input int unit, input logic [15:0] address, input logic [31:0] expected,
                               input string name);
        logic [31:0] value;
        bit          error;

        access(unit, 1'b0, address, '0, value, error);
        if (error || value !== expected) begin
            wrong++;
            $display("  %s read %s%s, expected %s", name, hex(value), error ? " with error" : "",
                     hex(expected));
        end
    endtask

    // Access that must be refused (code 3 at the bridge)
    task automatic expect_refused(input int unit, input bit write, input logic [15:0] address,
                                  input logic [31:0] data, input string name);
        logic [31:0] value;
        bit          error;
        int          previous;

        previous = timeouts;
        access(unit, write, address, data, value, error);
        if (!error || timeouts != previous) begin
            wrong++;
            $display("  %s %s", name, error ? "not answered" : "answered without error");
        end
    endtask

    task automatic read_value(input int unit, input logic [15:0] address, output logic [31:0] value);
        bit error;

        access(unit, 1'b0, address, '0, value, error);
        if (error) begin
            wrong++;
            $display("  read of unit %0d offset 0x%03h answered with error", unit, address);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // The reference image removes the VLAN tag (bytes 12 to 15) and passes
    // frames of other EtherTypes unchanged.
    logic [7:0] expected      [8192];
    int         expected_end  [64];
    int         expected_bytes;
    int         frames_offered;

    task automatic offer_frame(input bit with_tag);
        logic [7:0]   frame [FRAME_BYTES];
        logic [143:0] heading;
        logic [12:0]  address;
        int           number;

        number = frames_offered;
        for (int index = 0; index < FRAME_BYTES; index++)
            frame[index] = 8'(index * 7 + number * 13 + 3);
        heading = {48'h0200_0000_0001, 40'h02_0000_0000, 8'(8'h10 + number),
                   with_tag ? {16'h8100, 8'h00, 8'(number), 16'h88B5} : {16'h88B5, 32'h0000_0000}};
        for (int index = 0; index < (with_tag ? 18 : 14); index++)
            frame[index] = heading[143 - 8 * index -: 8];

        address = 13'((number * FRAME_WORDS) % 8192);
        for (int word = 0; word < FRAME_BYTES / 4; word++)
            store[{2'd0, 13'(address + 13'(word))}] = {frame[4 * word], frame[4 * word + 1],
                                                       frame[4 * word + 2], frame[4 * word + 3]};

        for (int index = 0; index < FRAME_BYTES; index++)
            if (!with_tag || index < 12 || index > 15) begin
                expected[expected_bytes] = frame[index];
                expected_bytes++;
            end
        expected_end[number % 64] = expected_bytes;

        @(negedge clock);
        offer_address[offers_written % 64] = address;
        offer_length[offers_written % 64]  = 11'(FRAME_BYTES);
        offers_written++;
        frames_offered++;
    endtask

    // Frames sent from first to last that differ from their expected bytes
    function automatic int frames_wrong(input int first, input int last);
        int count;
        int start;

        count = 0;
        for (int frame = first; frame <= last; frame++) begin
            start = frame == 0 ? 0 : expected_end[(frame - 1) % 64];
            if (frame >= frames_sent || sent_end[frame % 64] != expected_end[frame % 64]) begin
                count++;
                continue;
            end
            for (int index = start; index < expected_end[frame % 64]; index++)
                if (sent[index] !== expected[index]) begin
                    count++;
                    break;
                end
        end
        return count;
    endfunction

    task automatic wait_sent(input int count, input int limit, output int waited);
        waited = 0;
        while (frames_sent < count && waited < limit) begin
            @(negedge clock);
            waited++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Gate waits
    // ------------------------------------------------------------------------

    // Cycles of waiting until the gate of engine 0 has been closed for
    // CLOSED_RUN cycles
    task automatic wait_closed(input int limit, output int waited);
        waited = 0;
        while (closed_run[0] < CLOSED_RUN && waited < limit) begin
            @(negedge clock);
            waited++;
        end
    endtask

    task automatic domain_reset(input int length);
        @(negedge clock);
        reset = 1'b1;
        repeat (length) @(negedge clock);
        reset = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    logic [31:0] data_image        [1024];
    logic [31:0] instruction_image [2048];
    logic [31:0] wait_pc;
    logic [31:0] value;
    logic [31:0] instructions;
    logic [31:0] gated_first;
    logic [31:0] gated_second;
    int unsigned counted_first;
    int unsigned counted_second;
    int unsigned edges_before [4];
    int unsigned closed_before;
    int unsigned closed_before_reset;
    int unsigned responses_before;
    int unsigned releases_before;
    int unsigned reset_edges_before;
    int unsigned reset_gated_before;
    int          minimum_reset;
    int          waited;
    int          opened;
    int          first_frame;
    int          bad_bound;
    int          first_access;
    int unsigned first_cycle;
    bit          error;

    task automatic take_edges();
        for (int engine = 0; engine < 4; engine++)
            edges_before[engine] = gated_edges[engine];
    endtask

    // GATED_CYCLES read must lie between the closed counts at select and ready
    function automatic bit within_access(input logic [31:0] count, input int engine);
        return count >= closed_at_select[engine] && count <= closed_at_ready[engine];
    endfunction

    task automatic read_gated(input int engine, output logic [31:0] count, output int unsigned counted);
        read_value(ENGINE + engine, ENGINE_GATED_CYCLES, count);
        counted = closed_at_select[engine];
        if (!within_access(count, engine))
            bad_bound++;
    endtask

    initial begin
        string image;

        if (!$value$plusargs("dmem0=%s", image) || !$value$plusargs("imem0=%s", image)) begin
            verdict(1'b0, "images", "plusargs imem0 and dmem0 are required");
            $display("END 0 cycles, %0d checks passed, %0d failed", passed, failed);
            $finish;
        end
        void'($value$plusargs("dmem0=%s", image));
        $readmemh(image, data_image);
        void'($value$plusargs("imem0=%s", image));
        $readmemh(image, instruction_image);
        if (!$value$plusargs("reset_cycles=%d", minimum_reset))
            minimum_reset = MINIMUM_RESET;

        // PC of the first PKT.WAIT, where every idle thread retries
        wait_pc = 'x;
        for (int word = 2047; word >= 0; word--)
            if (instruction_image[word][6:0] == 7'b0101011 && instruction_image[word][14:12] == 3'd0)
                wait_pc = 32'(4 * word);

        reset               = 1'b1;
        register_select     = '0;
        register_write      = 1'b0;
        register_address    = '0;
        register_write_data = '0;
        repeat (20) @(negedge clock);
        reset = 1'b0;

        // --------------------------------------------------------------------
        // Gate closes once every thread waits
        // --------------------------------------------------------------------

        wait_closed(START_LIMIT, waited);
        wrong = 0;
        expect_read(ENGINE, ENGINE_WAITING, 32'h0000_00FF, "ENGINE_WAITING");
        verdict(closed_run[0] >= CLOSED_RUN && wrong == 0, "gate closes once every thread waits",
                $sformatf("closed for %0d cycles %0d cycles after reset, PKT.WAIT at %s", CLOSED_RUN,
                          waited, hex(wait_pc)));

        repeat (CLOSE_LIMIT) @(negedge clock);
        take_edges();
        repeat (WATCH_CYCLES) @(negedge clock);
        opened = 0;
        for (int engine = 0; engine < 4; engine++)
            opened += int'(gated_edges[engine] - edges_before[engine]);
        verdict(opened == 0 && closed_run[0] >= WATCH_CYCLES && closed_run[3] >= WATCH_CYCLES,
                "gated clock stops with the gate closed",
                $sformatf("%0d gated edges on the four engines in %0d cycles", opened, WATCH_CYCLES));

        // --------------------------------------------------------------------
        // Host accesses with the gate closed
        // --------------------------------------------------------------------

        take_edges();
        wrong     = 0;
        bad_bound = 0;
        read_gated(0, gated_first, counted_first);
        first_access = accesses;
        first_cycle  = cycle_at_select;

        expect_read(ENGINE, ENGINE_CONTROL, 32'h0000_0003, "ENGINE_CONTROL");
        expect_read(ENGINE, ENGINE_WAITING, 32'h0000_00FF, "ENGINE_WAITING");
        expect_read(ENGINE, ENGINE_TRAPPED, 32'h0000_0000, "ENGINE_TRAPPED");
        expect_read(ENGINE, ENGINE_PARITY_ERRORS, 32'h0000_0000, "ENGINE_PARITY_ERRORS");
        read_value(ENGINE, ENGINE_INSTRUCTIONS, instructions);
        for (int thread = 0; thread < 8; thread++)
            expect_read(ENGINE, ENGINE_PC0 + 16'(4 * thread), wait_pc, "ENGINE_PC");
        expect_read(DMEM, 16'h000, data_image[0], "data memory word 0");
        expect_read(DMEM, DMEM_LAST, data_image[1023], "data memory word 1023");
        expect_refused(ENGINE, 1'b0, ENGINE_UNUSED, '0, "unused engine offset");
        expect_refused(DMEM, 1'b1, DMEM_LAST, 32'h5EED_0001, "data memory write while running");
        expect_refused(IMEM, 1'b0, 16'h000, '0, "instruction memory read while running");
        expect_refused(IMEM, 1'b1, IMEM_LAST, 32'h5EED_0002, "instruction memory write while running");
        access(ENGINE, 1'b1, ENGINE_CONTROL, 32'h0000_0003, value, error);
        wrong += int'(error);
        access(ENGINE, 1'b1, ENGINE_INSTRUCTIONS, 32'h0000_0000, value, error);
        wrong += int'(error);
        expect_read(ENGINE, ENGINE_INSTRUCTIONS, instructions, "ENGINE_INSTRUCTIONS after a write");
        expect_read(DMEM, DMEM_LAST, data_image[1023], "data memory word 1023 after the refused write");
        expect_read(ENGINE, ENGINE_CONTROL, 32'h0000_0003, "ENGINE_CONTROL after its write");

        read_gated(0, gated_second, counted_second);
        opened = int'(gated_edges[0] - edges_before[0]);
        verdict(wrong == 0 && instructions != 0, "host reads and writes answered with the gate closed",
                $sformatf("%0d wrong answers, %0d instructions retired before", wrong, instructions));
        verdict(opened == 0, "host accesses leave the gate closed",
                $sformatf("%0d gated edges over %0d host accesses", opened, accesses - first_access));
        verdict(bad_bound == 0 && gated_second - gated_first == counted_second - counted_first
                && counted_second - counted_first == cycle_at_select - first_cycle,
                "ENGINE_GATED_CYCLES advances by the closed cycles through host accesses",
                $sformatf("read %0d then %0d, %0d cycles apart, the gated clock missed %0d edges between the reads",
                          gated_first, gated_second, cycle_at_select - first_cycle,
                          counted_second - counted_first));

        // --------------------------------------------------------------------
        // Packets open the gate, and it closes again
        // --------------------------------------------------------------------

        take_edges();
        offer_frame(1'b1);
        offer_frame(1'b0);
        offer_frame(1'b1);
        waited = 0;
        while (dut.packet_valid[0] !== 1'b1 && waited < FRAME_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        waited = 0;
        while (closed_run[0] != 0 && waited < FRAME_LIMIT) begin
            @(negedge clock);
            waited++;
        end

        // The thread holds a packet or waits for an answer until its RELEASE
        // is sent, so the gate must not close before then.
        opened          = waited;
        closed_before   = closed_total[0];
        releases_before = releases_sent;
        waited = 0;
        while (releases_sent == releases_before && waited < FRAME_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        verdict(opened <= OPEN_LIMIT && gated_edges[0] != edges_before[0] && releases_sent != releases_before
                && closed_total[0] == closed_before,
                "packet handed to a thread opens the gate",
                $sformatf("first gated edge %0d cycles after the hand-over, %0d closed cycles in the %0d cycles to the first RELEASE",
                          opened, closed_total[0] - closed_before, waited));

        wait_sent(3, FRAME_LIMIT, waited);
        read_value(ENGINE, ENGINE_INSTRUCTIONS, value);
        verdict(frames_sent == 3 && frames_wrong(0, 2) == 0 && value > instructions,
                "engine runs the packets once the gate is open",
                $sformatf("%0d of 3 frames sent, %0d wrong, %0d instructions retired",
                          frames_sent, frames_wrong(0, 2), value - instructions));

        wait_closed(CLOSE_LIMIT, waited);
        verdict(closed_run[0] >= CLOSED_RUN, "gate closes again after the packets",
                $sformatf("closed for %0d cycles when the last frame had been sent %0d cycles before",
                          closed_run[0], waited));
        opened = 0;
        for (int engine = 1; engine < 4; engine++)
            opened += int'(gated_edges[engine] - edges_before[engine]);
        verdict(opened == 0, "gates of idle engines stay closed",
                $sformatf("%0d gated edges on engines 1 to 3", opened));

        repeat (WATCH_CYCLES) @(negedge clock);
        bad_bound = 0;
        read_gated(0, gated_first, counted_first);
        verdict(bad_bound == 0 && gated_first - gated_second == counted_first - counted_second,
                "ENGINE_GATED_CYCLES equals the closed cycles across the packets",
                $sformatf("advanced by %0d, the gated clock missed %0d edges", gated_first - gated_second,
                          counted_first - counted_second));

        // --------------------------------------------------------------------
        // A pending response opens the gate
        // --------------------------------------------------------------------

        // The engine's gate request is held high from the cycle after its
        // EXTRACT is taken, so only the subsystem's response term can open the
        // gate until the request is released.
        first_frame = frames_offered;
        offer_frame(1'b1);
        waited = 0;
        while (!(dut.request_valid[0] === 1'b1 && dut.request_code[0] == EXTRACT) && waited < FRAME_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        @(negedge clock);
        force dut.lane[0].gate_request = 1'b1;
        edges_before[0]  = gated_edges[0];
        responses_before = response_cycles[0];
        waited = 0;
        while (response_cycles[0] == responses_before && waited < HOLD_CYCLES) begin
            @(negedge clock);
            waited++;
        end
        repeat (HOLD_CYCLES) @(negedge clock);
        opened = int'(gated_edges[0] - edges_before[0]);
        verdict(response_cycles[0] - responses_before == 1 && opened == 1,
                "pending coprocessor response opens the gate",
                $sformatf("gate request held: response valid in %0d cycles, %0d gated edges",
                          response_cycles[0] - responses_before, opened));
        release dut.lane[0].gate_request;

        wait_sent(first_frame + 1, FRAME_LIMIT, waited);
        wait_closed(CLOSE_LIMIT, waited);
        verdict(frames_sent == first_frame + 1 && frames_wrong(first_frame, first_frame) == 0
                && closed_run[0] >= CLOSED_RUN,
                "response taken while the gate request was held is not lost",
                $sformatf("%0d frames sent, %0d wrong, gate closed again", frames_sent,
                          frames_wrong(first_frame, first_frame)));

        // --------------------------------------------------------------------
        // Gating not allowed
        // --------------------------------------------------------------------

        wrong = 0;
        access(ENGINE, 1'b1, ENGINE_CONTROL, 32'h0000_0001, value, error);
        wrong += int'(error);
        expect_read(ENGINE, ENGINE_CONTROL, 32'h0000_0001, "ENGINE_CONTROL");
        repeat (4) @(negedge clock);
        bad_bound = 0;
        read_gated(0, gated_first, counted_first);
        take_edges();
        closed_before = closed_total[0];

        first_frame = frames_offered;
        offer_frame(1'b0);
        offer_frame(1'b1);
        wait_sent(first_frame + 2, FRAME_LIMIT, waited);
        repeat (CLOSE_LIMIT + WATCH_CYCLES) @(negedge clock);
        read_gated(0, gated_second, counted_second);
        verdict(closed_total[0] == closed_before && gated_edges[0] - edges_before[0] > CLOSE_LIMIT
                && wrong == 0 && frames_wrong(first_frame, first_frame + 1) == 0,
                "gate never closes with gating not allowed",
                $sformatf("%0d closed cycles in %0d, %0d of 2 frames right", closed_total[0] - closed_before,
                          gated_edges[0] - edges_before[0], 2 - frames_wrong(first_frame, first_frame + 1)));
        verdict(bad_bound == 0 && gated_second == gated_first,
                "ENGINE_GATED_CYCLES stays with gating not allowed",
                $sformatf("read %0d then %0d", gated_first, gated_second));

        access(ENGINE, 1'b1, ENGINE_CONTROL, 32'h0000_0003, value, error);
        wait_closed(CLOSE_LIMIT, waited);
        repeat (WATCH_CYCLES) @(negedge clock);
        bad_bound = 0;
        read_gated(0, gated_first, counted_first);
        verdict(!error && closed_run[0] >= WATCH_CYCLES && bad_bound == 0
                && gated_first - gated_second >= WATCH_CYCLES,
                "gate closes again once gating is allowed",
                $sformatf("closed for %0d cycles, ENGINE_GATED_CYCLES %0d with %0d to %0d counted",
                          closed_run[0], gated_first, closed_at_select[0], closed_at_ready[0]));

        // --------------------------------------------------------------------
        // Domain resets with the gate closed
        // --------------------------------------------------------------------

        for (int round = 0; round < 2; round++) begin
            int    length;
            string label;

            length = round == 0 ? HOST_PULSE : minimum_reset;
            label  = $sformatf("%0d-cycle reset", length);

            read_value(ENGINE, ENGINE_INSTRUCTIONS, instructions);
            closed_before_reset = closed_run[0];
            reset_edges_before = reset_edges;
            reset_gated_before = reset_gated[0];
            domain_reset(length);
            opened = int'(reset_gated[0] - reset_gated_before);
            verdict(closed_before_reset >= CLOSED_RUN && reset_edges - reset_edges_before == length
                    && opened == length - 1,
                    {label, " opens the gate from its second cycle"},
                    $sformatf("%0d gated edges in %0d reset cycles, gate closed %0d cycles before",
                              opened, reset_edges - reset_edges_before, closed_before_reset));

            wrong = 0;
            expect_read(ENGINE, ENGINE_INSTRUCTIONS, 32'h0000_0000, "ENGINE_INSTRUCTIONS");
            expect_read(ENGINE, ENGINE_WAITING, 32'h0000_0000, "ENGINE_WAITING");
            expect_read(ENGINE, ENGINE_TRAPPED, 32'h0000_0000, "ENGINE_TRAPPED");
            for (int thread = 0; thread < 8; thread++)
                expect_read(ENGINE, ENGINE_PC0 + 16'(4 * thread), 32'h0000_0000, "ENGINE_PC");
            expect_read(ENGINE, ENGINE_CONTROL, 32'h0000_0003, "ENGINE_CONTROL");
            verdict(wrong == 0 && instructions != 0, {label, " clears the gated part"},
                    $sformatf("%0d wrong answers after the reset, %0d instructions retired before",
                              wrong, instructions));

            wait_closed(START_LIMIT, waited);
            first_frame = frames_offered;
            offer_frame(1'b1);
            wait_sent(first_frame + 1, FRAME_LIMIT, waited);
            wait_closed(CLOSE_LIMIT, waited);
            repeat (20) @(negedge clock);
            bad_bound = 0;
            read_gated(0, gated_first, counted_first);
            verdict(closed_run[0] >= CLOSED_RUN && frames_wrong(first_frame, first_frame) == 0
                    && bad_bound == 0 && gated_first > 0,
                    {"gate closes and frames pass after the ", label},
                    $sformatf("frame %s, ENGINE_GATED_CYCLES %0d with %0d counted since the reset",
                              frames_wrong(first_frame, first_frame) == 0 ? "right" : "wrong",
                              gated_first, counted_first));
        end

        // --------------------------------------------------------------------
        // Memories after the refused writes, with the engine stopped
        // --------------------------------------------------------------------

        wrong = 0;
        access(ENGINE, 1'b1, ENGINE_CONTROL, 32'h0000_0002, value, error);
        wrong += int'(error);
        expect_read(IMEM, IMEM_LAST, instruction_image[2047], "instruction memory word 2047");
        expect_read(DMEM, DMEM_LAST, data_image[1023], "data memory word 1023");
        access(DMEM, 1'b1, DMEM_LAST, 32'h5EED_0003, value, error);
        wrong += int'(error);
        access(IMEM, 1'b1, IMEM_LAST, 32'h5EED_0004, value, error);
        wrong += int'(error);
        expect_read(DMEM, DMEM_LAST, 32'h5EED_0003, "data memory word 1023 written while stopped");
        expect_read(IMEM, IMEM_LAST, 32'h5EED_0004, "instruction memory word 2047 written while stopped");
        verdict(wrong == 0, "refused writes left the memories unchanged",
                $sformatf("%0d wrong answers with the engine stopped", wrong));

        // One frame has passed since the last reset
        read_value(PATH, PATH_SENT, value);
        opened = 0;
        for (int engine = 0; engine < 4; engine++)
            opened += int'(request_closed[engine] + response_closed[engine]);
        verdict(opened == 0 && stray_words == 0 && frames_aborted == 0 && timeouts == 0 && value == 32'd1
                && frames_sent == frames_offered,
                "coprocessor port and transmit rules",
                {$sformatf("%0d requests or responses in closed cycles, %0d words on idle ports, ", opened,
                           stray_words),
                 $sformatf("%0d aborted frames, %0d unanswered accesses, PATH_SENT %0d", frames_aborted,
                           timeouts, value)});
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
