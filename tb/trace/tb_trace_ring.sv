// ============================================================================
// tb_trace_ring.sv
// Trace capture across the end of the 2,097,152-record ring
// ============================================================================

// The short tests move the capture's write index close to the end of the
// ring by a hierarchical deposit, because reaching it takes 2,097,152 records
// (420 ms of simulated time). The deposit stands for a capture that has written
// that many records with none lost and none meeting the trigger; the record
// FIFO keeps pointers of its own. The full_ring test writes the whole ring.

module tb_trace_ring;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RING = 2_097_152;

    // Trace and SDRAM controller registers
    localparam logic [15:0] TRACE_CONTROL       = 16'h000;
    localparam logic [15:0] TRACE_STATUS        = 16'h004;
    localparam logic [15:0] TRACE_TRIGGER       = 16'h008;
    localparam logic [15:0] TRACE_POST_COUNT    = 16'h010;
    localparam logic [15:0] TRACE_WRITE_INDEX   = 16'h014;
    localparam logic [15:0] TRACE_TRIGGER_INDEX = 16'h018;
    localparam logic [15:0] TRACE_LOST          = 16'h01C;
    localparam logic [15:0] SDRAM_STATUS        = 16'h000;
    localparam logic [15:0] SDRAM_WRITE_BURSTS  = 16'h010;

    localparam bit UNIT_TRACE = 1'b0;
    localparam bit UNIT_SDRAM = 1'b1;

    localparam logic [15:0] MARKER = 16'hA55A;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core;
    logic clk_mem;
    logic clk_usb;
    logic power_on_reset;
    logic core_reset;
    logic mem_reset;
    logic usb_reset;

    initial begin
        clk_core = 1'b0;
        forever #10.0 clk_core = ~clk_core;
    end

    initial begin
        clk_mem = 1'b0;
        #1.3;
        forever #5.0 clk_mem = ~clk_mem;
    end

    initial begin
        clk_usb = 1'b0;
        #2.9;
        forever #8.333 clk_usb = ~clk_usb;
    end

    hvc_reset_control core_reset_control (
        .clock          (clk_core),
        .power_on_reset (power_on_reset),
        .request_toggle (1'b0),
        .reset          (core_reset),
        .ready          ()
    );

    hvc_reset_control mem_reset_control (
        .clock          (clk_mem),
        .power_on_reset (power_on_reset),
        .request_toggle (1'b0),
        .reset          (mem_reset),
        .ready          ()
    );

    hvc_reset_control usb_reset_control (
        .clock          (clk_usb),
        .power_on_reset (power_on_reset),
        .request_toggle (1'b0),
        .reset          (usb_reset),
        .ready          ()
    );

    // ------------------------------------------------------------------------
    // Trace unit inputs and register ports
    // ------------------------------------------------------------------------

    logic [3:0]        trace_valid;
    logic [3:0][2:0]   trace_thread;
    logic [3:0][1:0]   trace_action;
    logic [3:0][8:0]   trace_header_loaded;
    logic [3:0][8:0]   trace_header_released;
    logic [3:0][10:0]  trace_frame_length;
    logic [3:0][15:0]  trace_sequence;
    logic [3:0]        release_valid;
    logic [3:0][3:0]   release_buffer;
    logic [3:0][4:0]   release_requests;
    logic [3:0][6:0]   release_classes;
    logic [3:0][15:0]  release_stalls;
    logic [3:0][7:0]   release_conflicts;
    logic [3:0][7:0]   release_interlocks;

    logic [1:0]        register_select;
    logic              register_write;
    logic [15:0]       register_address;
    logic [31:0]       register_write_data;
    logic [1:0]        register_ready;
    logic [31:0]       register_read_data [2];
    logic [1:0]        register_error;

    wire               trigger_out;
    wire               attention_trigger;
    wire               record_valid;
    wire  [148:0]      record_data;
    wire               record_take;

    // ------------------------------------------------------------------------
    // SDRAM behind the pad and board delays, as at the top level
    // ------------------------------------------------------------------------

    wire         sdram_clk;
    wire         sdram_cke;
    wire         sdram_cs_n;
    wire         sdram_ras_n;
    wire         sdram_cas_n;
    wire         sdram_we_n;
    wire  [1:0]  sdram_ba;
    wire  [12:0] sdram_a;
    wire  [15:0] sdram_dq;
    wire  [1:0]  sdram_dqm;

    sdram_board board (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dq    (sdram_dq),
        .sdram_dqm   (sdram_dqm)
    );

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    hvc_trace trace (
        .power_on_reset        (power_on_reset),
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .clk_mem               (clk_mem),
        .mem_reset             (mem_reset),
        .trace_valid           (trace_valid),
        .trace_thread          (trace_thread),
        .trace_action          (trace_action),
        .trace_header_loaded   (trace_header_loaded),
        .trace_header_released (trace_header_released),
        .trace_frame_length    (trace_frame_length),
        .trace_sequence        (trace_sequence),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .release_requests      (release_requests),
        .release_classes       (release_classes),
        .release_stalls        (release_stalls),
        .release_conflicts     (release_conflicts),
        .release_interlocks    (release_interlocks),
        .trigger_out           (trigger_out),
        .attention_trigger     (attention_trigger),
        .register_select       (register_select[UNIT_TRACE]),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready[UNIT_TRACE]),
        .register_read_data    (register_read_data[UNIT_TRACE]),
        .register_error        (register_error[UNIT_TRACE]),
        .record_valid          (record_valid),
        .record_data           (record_data),
        .record_take           (record_take)
    );

    hvc_sdram sdram (
        .power_on_reset        (power_on_reset),
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .clk_mem               (clk_mem),
        .mem_reset             (mem_reset),
        .clk_usb               (clk_usb),
        .usb_reset             (usb_reset),
        .record_valid          (record_valid),
        .record_data           (record_data),
        .record_take           (record_take),
        .readout_request_valid (1'b0),
        .readout_request_ready (),
        .readout_request_word  (23'd0),
        .readout_request_count (16'd0),
        .readout_word_valid    (),
        .readout_word_data     (),
        .readout_word_take     (1'b0),
        .readout_ready         (),
        .readout_written       (),
        .register_select       (register_select[UNIT_SDRAM]),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_ready        (register_ready[UNIT_SDRAM]),
        .register_read_data    (register_read_data[UNIT_SDRAM]),
        .register_error        (register_error[UNIT_SDRAM]),
        .sdram_clk             (sdram_clk),
        .sdram_cke             (sdram_cke),
        .sdram_cs_n            (sdram_cs_n),
        .sdram_ras_n           (sdram_ras_n),
        .sdram_cas_n           (sdram_cas_n),
        .sdram_we_n            (sdram_we_n),
        .sdram_ba              (sdram_ba),
        .sdram_a               (sdram_a),
        .sdram_dq              (sdram_dq),
        .sdram_dqm             (sdram_dqm)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    string test_name;
    string test_failures [$];

    function automatic void fail(string text);
        test_failures.push_back(text);
        $display("[%0t] %s: FAILURE: %s", $realtime, test_name, text);
    endfunction

    function automatic void begin_test(string name);
        test_name = name;
        test_failures.delete();
        $display("[%0t] %s: start", $realtime, name);
    endfunction

    function automatic void end_test();
        if (test_failures.size() == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %s%s", test_name, test_failures[0],
                     test_failures.size() > 1 ? $sformatf(" (%0d failures)", test_failures.size()) : "");
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses: a one-cycle strobe, answered within 16 cycles
    // ------------------------------------------------------------------------

    task automatic access(input bit unit, input bit write, input logic [15:0] address,
                          input logic [31:0] value, output logic [31:0] data);
        bit answered;
        @(negedge clk_core);
        register_select         = '0;
        register_select[unit]   = 1'b1;
        register_write          = write;
        register_address        = address;
        register_write_data     = value;
        answered                = 1'b0;
        data                    = 32'h0;
        for (int cycle = 0; cycle < 16 && !answered; cycle++) begin
            @(negedge clk_core);
            register_select = '0;
            if (register_ready[unit]) begin
                answered = 1'b1;
                data     = register_read_data[unit];
                if (register_error[unit])
                    fail($sformatf("register 0x%03h of unit %0d answered with an error", address, unit));
            end
        end
        if (!answered)
            fail($sformatf("register 0x%03h of unit %0d not answered within 16 cycles", address, unit));
    endtask

    task automatic write_register(input bit unit, input logic [15:0] address, input logic [31:0] value);
        logic [31:0] unused;
        access(unit, 1'b1, address, value, unused);
    endtask

    task automatic read_register(input bit unit, input logic [15:0] address, output logic [31:0] value);
        access(unit, 1'b0, address, 32'h0, value);
    endtask

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    // Frame k of a port is served by thread k mod 8 in buffer (k div 8) mod 2
    // and carries sequence number k mod 65,536 (sections 6.1 and 11.1).
    typedef struct {
        int          port;
        int          frame;
        logic [1:0]  action;
        logic [8:0]  loaded;
        logic [8:0]  released;
        logic [10:0] length;
        logic [4:0]  requests;
        logic [6:0]  classes;
        logic [15:0] stalls;
        logic [7:0]  conflicts;
        logic [7:0]  interlocks;
    } record_t;

    int next_frame [4];

    function automatic record_t record_of(int port, int frame, int seed);
        record_t record;
        record.port       = port;
        record.frame      = frame;
        record.action     = 2'(seed % 3);
        record.loaded     = 9'(64 + 8 * (seed % 9));
        record.released   = 9'(60 + 4 * (seed % 17));
        record.length     = 11'(60 + 37 * seed);
        record.requests   = 5'(1 + seed % 31);
        record.classes    = 7'(1 + seed % 127);
        record.stalls     = 16'(seed * 13);
        record.conflicts  = 8'(seed % 5);
        record.interlocks = 8'(seed % 7);
        return record;
    endfunction

    // the next frame of a port
    function automatic record_t make_record(int port, int seed);
        return record_of(port, next_frame[port]++, seed);
    endfunction

    function automatic int global_thread(record_t record);
        return 8 * record.port + record.frame % 8;
    endfunction

    // Bits 95:0 of the record; the timestamp in bits 127:96 is a timing field.
    function automatic logic [95:0] record_bits(record_t record);
        return {2'(record.port), 3'(record.frame % 8), record.action, record.loaded, record.released,
                record.length, record.requests, record.classes, record.stalls, record.conflicts,
                record.interlocks, 16'(record.frame)};
    endfunction

    // The coprocessor's release strobe, then the rewriter's frame end.
    task automatic send_record(record_t record);
        int port;
        port = record.port;
        @(negedge clk_core);
        release_valid[port]      = 1'b1;
        release_buffer[port]     = {3'(record.frame % 8), 1'((record.frame / 8) % 2)};
        release_requests[port]   = record.requests;
        release_classes[port]    = record.classes;
        release_stalls[port]     = record.stalls;
        release_conflicts[port]  = record.conflicts;
        release_interlocks[port] = record.interlocks;
        @(negedge clk_core);
        release_valid[port] = 1'b0;
        repeat (3) @(negedge clk_core);
        trace_valid[port]           = 1'b1;
        trace_thread[port]          = 3'(record.frame % 8);
        trace_action[port]          = record.action;
        trace_header_loaded[port]   = record.loaded;
        trace_header_released[port] = record.released;
        trace_frame_length[port]    = record.length;
        trace_sequence[port]        = 16'(record.frame);
        @(negedge clk_core);
        trace_valid[port] = 1'b0;
        repeat (4) @(negedge clk_core);
    endtask

    // ------------------------------------------------------------------------
    // Trace memory
    // ------------------------------------------------------------------------

    // Halfword w of the part holds trace memory bytes 2w and 2w + 1, and bit
    // 127 of a record is the most significant bit of its first byte.
    function automatic logic [127:0] memory_record(int offset_index);
        logic [127:0] value;
        for (int h = 0; h < 8; h++)
            value[127 - 16 * h -: 16] = board.memory.peek(24'(8 * offset_index + h));
        return value;
    endfunction

    function automatic void mark_record(int offset_index);
        for (int h = 0; h < 8; h++)
            board.memory.poke(24'(8 * offset_index + h), MARKER);
    endfunction

    function automatic bit is_marker(logic [127:0] value);
        return value == {8{MARKER}};
    endfunction

    // Markers on the records at the end and the start of the ring.
    function automatic void mark_ring_ends();
        for (int i = 0; i < 16; i++) begin
            mark_record(RING - 1 - i);
            mark_record(i);
        end
    endfunction

    task automatic wait_written(int count);
        logic [31:0] value;
        for (int poll = 0; poll < 200; poll++) begin
            read_register(UNIT_SDRAM, SDRAM_WRITE_BURSTS, value);
            if (int'(value) >= count)
                return;
            #200.0;
        end
        fail($sformatf("SDRAM_WRITE_BURSTS reads %0d, %0d records were expected", value, count));
    endtask

    // Compares record index i of the capture at its ring offset.
    function automatic void check_record(int index, record_t record);
        logic [127:0] value;
        int           offset;
        offset = index % RING;
        value  = memory_record(offset);
        if (value[95:0] != record_bits(record))
            fail($sformatf("record index %0d at byte offset 0x%07h holds 0x%032h, expected port %0d frame %0d (bits 95:0 0x%024h)",
                           index, 16 * offset, value, record.port, record.frame, record_bits(record)));
    endfunction

    function automatic void check_unwritten(int offset, string what);
        logic [127:0] value;
        value = memory_record(offset);
        if (!is_marker(value))
            fail($sformatf("byte offset 0x%07h (%s) was written: 0x%032h", 16 * offset, what, value));
    endfunction

    // ------------------------------------------------------------------------
    // Capture set-up
    // ------------------------------------------------------------------------

    // SDRAM_WRITE_BURSTS at the last restart
    int written_before;

    // Restarts the capture with the trigger armed and moves the write index
    // to start_index unless it is 0.
    task automatic restart(logic [31:0] trigger, logic [31:0] post_count, int start_index);
        logic [31:0] value;
        logic [31:0] written;
        mark_ring_ends();
        read_register(UNIT_SDRAM, SDRAM_WRITE_BURSTS, written);
        written_before = int'(written);
        write_register(UNIT_TRACE, TRACE_TRIGGER, trigger);
        write_register(UNIT_TRACE, TRACE_POST_COUNT, post_count);
        // capture, arm and restart in one write
        write_register(UNIT_TRACE, TRACE_CONTROL, 32'h7);
        read_register(UNIT_TRACE, TRACE_STATUS, value);
        if (value[3:0] != 4'b0001)
            fail($sformatf("TRACE_STATUS reads 0x%08h after the restart, expected capturing only", value));
        read_register(UNIT_TRACE, TRACE_WRITE_INDEX, value);
        if (value != 32'h0)
            fail($sformatf("TRACE_WRITE_INDEX reads %0d after the restart", value));
        // the deposit, between two clock edges with no record in flight
        if (start_index != 0) begin
            @(negedge clk_core);
            trace.recorder.write_index = 21'(start_index);
            read_register(UNIT_TRACE, TRACE_WRITE_INDEX, value);
            if (value != 32'(start_index))
                fail($sformatf("TRACE_WRITE_INDEX reads %0d after moving the index to %0d", value, start_index));
        end
    endtask

    // Both index registers give ring offsets, with bits 31:21 zero
    task automatic check_registers(int write_index, int trigger_index, logic [3:0] status_bits, string when);
        logic [31:0] value;
        read_register(UNIT_TRACE, TRACE_STATUS, value);
        if (value[3:0] != status_bits)
            fail($sformatf("%s: TRACE_STATUS reads 0x%08h, expected 0x%0h", when, value, status_bits));
        if (trigger_out !== status_bits[1])
            fail($sformatf("%s: trigger_out is %b with TRACE_STATUS bit 1 expected %b", when, trigger_out,
                           status_bits[1]));
        read_register(UNIT_TRACE, TRACE_WRITE_INDEX, value);
        if (value != 32'(write_index % RING))
            fail($sformatf("%s: TRACE_WRITE_INDEX reads %0d (0x%08h), expected index %0d, ring offset %0d",
                           when, value, value, write_index, write_index % RING));
        if (trigger_index >= 0) begin
            read_register(UNIT_TRACE, TRACE_TRIGGER_INDEX, value);
            if (value != 32'(trigger_index % RING))
                fail($sformatf("%s: TRACE_TRIGGER_INDEX reads %0d, expected index %0d, ring offset %0d",
                               when, value, trigger_index, trigger_index % RING));
        end
        read_register(UNIT_TRACE, TRACE_LOST, value);
        if (value != 32'h0)
            fail($sformatf("%s: TRACE_LOST reads %0d", when, value));
    endtask

    task automatic check_written(int count, string when);
        logic [31:0] value;
        read_register(UNIT_SDRAM, SDRAM_WRITE_BURSTS, value);
        if (int'(value) - written_before != count)
            fail($sformatf("%s: %0d records written since the restart, expected %0d", when,
                           int'(value) - written_before, count));
    endtask

    // A record of the port's next frame on the given thread of that port
    function automatic record_t record_on_thread(int port, int thread, int seed);
        record_t record;
        while (next_frame[port] % 8 != thread)
            next_frame[port]++;
        record = make_record(port, seed);
        if (global_thread(record) != 8 * port + thread)
            fail($sformatf("test set-up: trigger record on global thread %0d", global_thread(record)));
        return record;
    endfunction

    // A capture stopped by its post-trigger count: the registers, the records
    // written from the start index, and nothing written around them
    task automatic check_stopped(int start, int trigger_index, int count, record_t records [$]);
        wait_written(written_before + count);
        repeat (200) @(negedge clk_core);
        check_registers(start + count, trigger_index, 4'b1110, "after the stop");
        check_written(count, "after the stop");
        for (int i = 0; i < count; i++)
            check_record(start + i, records[i]);
        check_unwritten(start - 1, "the record before the first");
        for (int offset = 4; offset < 16; offset++)
            check_unwritten(offset, "beyond the stop");
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // No condition: the first record fires, and the post-trigger count of
    // 1,048,576 does not end the capture. Index 2,097,152 goes to offset 0,
    // and TRACE_STATUS bit 3 sets with the record at the last offset.
    task automatic test_wrap();
        localparam int START = RING - 4;
        record_t       records [$];
        logic [31:0]   value;

        begin_test("wrap");
        restart(32'h0, 32'd1_048_576, START);
        for (int i = 0; i < 3; i++) begin
            records.push_back(make_record(i % 4, i));
            send_record(records[i]);
        end
        wait_written(written_before + 3);
        check_registers(START + 3, START, 4'b0011, "three records before the end");

        records.push_back(make_record(3, 3));
        send_record(records[3]);
        wait_written(written_before + 4);
        check_registers(START + 4, START, 4'b1011, "the last record of the ring");

        for (int i = 4; i < 10; i++) begin
            records.push_back(make_record(i % 4, i));
            send_record(records[i]);
        end
        wait_written(written_before + 10);
        check_registers(START + 10, START, 4'b1011, "six records after the end");
        check_written(10, "six records after the end");
        foreach (records[i])
            check_record(START + i, records[i]);
        check_unwritten(START - 1, "the record before the first");
        for (int offset = 6; offset < 16; offset++)
            check_unwritten(offset, "beyond the last record");

        // a restart clears the wrap
        write_register(UNIT_TRACE, TRACE_CONTROL, 32'h7);
        read_register(UNIT_TRACE, TRACE_STATUS, value);
        if (value[3:0] != 4'b0001)
            fail($sformatf("TRACE_STATUS reads 0x%08h after a restart that follows the wrap", value));
        end_test();
    endtask

    // The trigger fires two records before the end of the ring and the
    // post-trigger count of five runs on across it: the capture stops after
    // index 2,097,155 (offset 3), and the records after the stop are neither
    // written nor counted as lost.
    task automatic test_post_count_across();
        localparam int START = RING - 3;
        record_t       records [$];
        int            target;

        begin_test("post_count_across");
        target = 8 * 2 + 6;
        // the first record misses the thread, the second one meets it
        records.push_back(make_record(1, 7));
        records.push_back(record_on_thread(2, 6, 8));
        for (int i = 0; i < 8; i++)
            records.push_back(make_record(i % 4, 9 + i));

        restart(32'h0000_0001 | (32'(target) << 8), 32'd5, START);
        foreach (records[i])
            send_record(records[i]);
        check_stopped(START, START + 1, 7, records);
        end_test();
    endtask

    // The trigger fires on the record at index 2,097,153 (offset 1), after
    // three records that miss it, and two more records follow it.
    task automatic test_trigger_after();
        localparam int START = RING - 2;
        record_t       records [$];
        int            target;

        begin_test("trigger_after");
        target = 8 * 3 + 2;
        for (int i = 0; i < 3; i++)
            records.push_back(make_record(i, 20 + i));
        records.push_back(record_on_thread(3, 2, 23));
        for (int i = 0; i < 4; i++)
            records.push_back(make_record(i % 3, 24 + i));

        restart(32'h0000_0001 | (32'(target) << 8), 32'd2, START);
        foreach (records[i])
            send_record(records[i]);
        check_stopped(START, START + 3, 6, records);
        end_test();
    endtask

    // The whole ring without the deposit (+full_ring, run_trace.sh --full).
    // The trigger is on the class of an uncorrectable word, which only record
    // FULL_TRIGGER carries, and the post-trigger count is 1,048,576, its reset
    // value, so the capture stops after index 2,097,176 (offset 24), past the
    // end of the ring. The ring then holds the trigger record, the 1,048,576
    // records after it and the 2,097,151 - 1,048,576 records before it from
    // index 25 on (section 11.2). Record i is on port i mod 4 and can be
    // rebuilt from i.
    localparam int FULL_TRIGGER = 1_048_600;
    localparam int FULL_POST    = 1_048_576;
    localparam int FULL_STOP    = FULL_TRIGGER + FULL_POST + 1;

    function automatic record_t ring_record(int index);
        record_t record;
        record         = record_of(index % 4, index / 4, index % 1000);
        record.classes = index == FULL_TRIGGER ? 7'h40 : record.classes & 7'h3F;
        return record;
    endfunction

    task automatic test_full_ring();
        logic [31:0] value;
        realtime     started;

        begin_test("full_ring");
        restart(32'h0040_0002, 32'(FULL_POST), 0);
        started = $realtime;
        for (int i = 0; i < FULL_STOP + 8; i++) begin
            send_record(ring_record(i));
            if (i % 262_144 == 262_143)
                $display("[%0t] %s: %0d records sent", $realtime, test_name, i + 1);
            if (i == FULL_TRIGGER - 1) begin
                wait_written(written_before + FULL_TRIGGER);
                check_registers(FULL_TRIGGER, -1, 4'b0001, "before the trigger record");
            end
            if (i == RING - 2) begin
                wait_written(written_before + RING - 1);
                check_registers(RING - 1, FULL_TRIGGER, 4'b0011, "one record before the end");
            end
            if (i == RING - 1) begin
                wait_written(written_before + RING);
                check_registers(RING, FULL_TRIGGER, 4'b1011, "the last record of the ring");
            end
        end
        wait_written(written_before + FULL_STOP);
        repeat (200) @(negedge clk_core);
        check_registers(FULL_STOP, FULL_TRIGGER, 4'b1110, "after the stop");
        check_written(FULL_STOP, "after the stop");
        // the second pass up to the stop, the first pass after it
        for (int i = RING; i < FULL_STOP; i++)
            check_record(i, ring_record(i));
        for (int i = FULL_STOP - RING; i < FULL_STOP - RING + 16; i++)
            check_record(i, ring_record(i));
        for (int i = FULL_TRIGGER - 4; i <= FULL_TRIGGER + 4; i++)
            check_record(i, ring_record(i));
        for (int i = RING - 16; i < RING; i++)
            check_record(i, ring_record(i));
        $display("[%0t] %s: %0d records in %0.1f ms", $realtime, test_name, FULL_STOP + 8,
                 ($realtime - started) / 1.0e6);
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        bit          ready;

        $timeformat(-6, 3, " us", 12);
        trace_valid         = '0;
        trace_thread        = '0;
        trace_action        = '0;
        trace_header_loaded = '0;
        trace_header_released = '0;
        trace_frame_length  = '0;
        trace_sequence      = '0;
        release_valid       = '0;
        release_buffer      = '0;
        release_requests    = '0;
        release_classes     = '0;
        release_stalls      = '0;
        release_conflicts   = '0;
        release_interlocks  = '0;
        register_select     = '0;
        register_write      = 1'b0;
        register_address    = '0;
        register_write_data = '0;
        written_before      = 0;
        foreach (next_frame[n]) next_frame[n] = 0;

        power_on_reset = 1'b1;
        #200.0;
        power_on_reset = 1'b0;

        // the controller's 200 us initialization
        begin_test("start");
        ready = 1'b0;
        for (int poll = 0; poll < 300 && !ready; poll++) begin
            #1000.0;
            read_register(UNIT_SDRAM, SDRAM_STATUS, value);
            ready = value[0];
        end
        if (!ready)
            fail("SDRAM_STATUS bit 0 not set 300 us after power-on");
        end_test();

        if (ready) begin
            test_wrap();
            test_post_count_across();
            test_trigger_after();
            if ($test$plusargs("full_ring"))
                test_full_ring();
        end

        begin_test("sdram_model");
        if (board.memory.errors != 0)
            fail($sformatf("%0d timing or protocol errors (sdram_model lines above)", board.memory.errors));
        end_test();
        $finish;
    end

    // a hung test ends the run without its verdict
    initial begin
        realtime limit;
        limit = $test$plusargs("full_ring") ? 1_000_000_000.0 : 5_000_000.0;
        #limit;
        $display("[%0t] time limit of %0.0f ms reached", $realtime, limit / 1.0e6);
        $finish;
    end

endmodule
