// ============================================================================
// tb_hvc_coproc.sv
// Self-checking testbench of the header-vector coprocessor
// ============================================================================

`timescale 1ns / 1ps

module tb_hvc_coproc;

    localparam int ENGINES      = 4;
    localparam int THREADS      = 8;
    localparam int ALL_THREADS  = ENGINES * THREADS;
    localparam int WORD_BYTES   = 8;
    localparam int WINDOW_WORDS = 32;
    localparam int FIRST_WORD   = 4;      // the loader writes from window byte 32 up

    localparam int CODE_EXTRACT = 0;
    localparam int CODE_MODIFY  = 1;
    localparam int CODE_INSERT  = 2;
    localparam int CODE_DELETE  = 3;
    localparam int CODE_LENGTH  = 4;
    localparam int CODE_RELEASE = 5;

    localparam logic [15:0] REG_HEADER_DEPTH      = 16'h0000;
    localparam logic [15:0] REG_INJECT            = 16'h0004;
    localparam logic [15:0] REG_REQUESTS          = 16'h0010;
    localparam logic [15:0] REG_SLOTS             = 16'h0014;
    localparam logic [15:0] REG_BANK_CONFLICTS    = 16'h0018;
    localparam logic [15:0] REG_INTERLOCK_STALLS  = 16'h001C;
    localparam logic [15:0] REG_ECC_CORRECTED     = 16'h0020;
    localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h0024;
    localparam logic [15:0] REG_RANGE_ERRORS      = 16'h0028;
    localparam logic [15:0] REG_STARVED           = 16'h002C;

    // The revised coprocessor has the slot observation ports and keeps
    // codeword c in word c div 2 of bank (c div 2) mod 8.
`ifdef HVC_REVISED_COPROC
    localparam bit REVISED = 1'b1;
`else
    localparam bit REVISED = 1'b0;
`endif

    // ------------------------------------------------------------------------
    // Clock and device under test
    // ------------------------------------------------------------------------

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #10 clock = ~clock;

    logic [3:0]         engine_enable;
    logic [3:0]         request_valid;
    logic [3:0][2:0]    request_thread;
    logic [3:0][2:0]    request_code;
    logic [3:0][10:0]   request_offset;
    logic [3:0][4:0]    request_size;
    logic [3:0][31:0]   request_value;
    logic [3:0][7:0]    request_space;
    logic [3:0]         response_valid;
    logic [3:0][2:0]    response_thread;
    logic [3:0][31:0]   response_data;
    logic [3:0]         load_valid;
    logic [3:0][3:0]    load_buffer;
    logic [3:0][4:0]    load_word;
    logic [3:0][63:0]   load_data;
    logic [3:0]         load_ready;
    logic [3:0]         load_done_valid;
    logic [3:0][3:0]    load_done_buffer;
    logic [3:0][8:0]    load_done_length;
    logic [3:0]         release_valid;
    logic [3:0][3:0]    release_buffer;
    logic [3:0][7:0]    release_start;
    logic [3:0][8:0]    release_length;
    logic [3:0][2:0]    release_status;
    logic [3:0][1:0]    release_action;
    logic [3:0][4:0]    release_requests;
    logic [3:0][6:0]    release_classes;
    logic [3:0][15:0]   release_stalls;
    logic [3:0][7:0]    release_conflicts;
    logic [3:0][7:0]    release_interlocks;
    logic [3:0]         read_valid;
    logic [3:0][3:0]    read_buffer;
    logic [3:0][4:0]    read_word;
    logic [3:0]         read_ready;
    logic [3:0]         read_data_valid;
    logic [3:0][63:0]   read_data;
    logic [3:0]         read_error;
    logic               register_select;
    logic               register_write;
    logic [15:0]        register_address;
    logic [31:0]        register_write_data;
    logic               register_ready;
    logic [31:0]        register_read_data;
    logic               register_error;
    logic               slot_grant;
    logic [4:0]         slot_thread;
    logic               slot_empty;

`ifndef HVC_REVISED_COPROC
    assign slot_grant  = 1'b0;
    assign slot_thread = '0;
    assign slot_empty  = 1'b0;
`endif

    hvc_coproc dut (
        .clock               (clock),
        .reset               (reset),
        .engine_enable       (engine_enable),
        .request_valid       (request_valid),
        .request_thread      (request_thread),
        .request_code        (request_code),
        .request_offset      (request_offset),
        .request_size        (request_size),
        .request_value       (request_value),
        .request_space       (request_space),
        .response_valid      (response_valid),
        .response_thread     (response_thread),
        .response_data       (response_data),
        .load_valid          (load_valid),
        .load_buffer         (load_buffer),
        .load_word           (load_word),
        .load_data           (load_data),
        .load_ready          (load_ready),
        .load_done_valid     (load_done_valid),
        .load_done_buffer    (load_done_buffer),
        .load_done_length    (load_done_length),
        .release_valid       (release_valid),
        .release_buffer      (release_buffer),
        .release_start       (release_start),
        .release_length      (release_length),
        .release_status      (release_status),
        .release_action      (release_action),
        .release_requests    (release_requests),
        .release_classes     (release_classes),
        .release_stalls      (release_stalls),
        .release_conflicts   (release_conflicts),
        .release_interlocks  (release_interlocks),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_word           (read_word),
        .read_ready          (read_ready),
        .read_data_valid     (read_data_valid),
        .read_data           (read_data),
        .read_error          (read_error),
`ifdef HVC_REVISED_COPROC
        .slot_grant          (slot_grant),
        .slot_thread         (slot_thread),
        .slot_empty          (slot_empty),
`endif
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    string   ops_path;
    string   out_path;
    string   trace_path;
    string   ports_path;
    longint  seed            = 1;
    int      enable_percent  = 75;      // chance of an enabled cycle outside gaps
    int      gap_percent     = 2;       // chance per cycle of starting a long disabled gap
    int      gap_max         = 24;
    int      spacing_percent = 40;      // chance of idle cycles before a thread's next request
    int      spacing_max     = 6;
    int      access_percent  = 20;      // chance of an idle cycle before a loader or rewriter word
    int      done_max        = 3;       // extra cycles before load_done
    int      barrel          = 0;       // thread t issues only at turn t, as the engine does
    int      read_wait_limit = REVISED ? 17 : 16;
    int      load_wait_limit = REVISED ? 20 : 16;
    int      stall_limit     = 20000;
    longint  cycle_limit     = 5000000;
    int      poll            = 1;
    int      drain_cycles    = 300;

    // ------------------------------------------------------------------------
    // Random numbers (xorshift64*, so runs repeat on any simulator)
    // ------------------------------------------------------------------------

    longint unsigned random_state;

    function automatic int unsigned random_below(int unsigned limit);
        longint unsigned value;
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        value = random_state * 64'h2545_F491_4F6C_DD1D;
        if (limit == 0) return 0;
        return int'((value >> 32) % 64'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Commands from the converted transaction file
    // ------------------------------------------------------------------------

    typedef struct {
        byte     kind;          // W wait, I inject, L load, R request
        int      engine;
        int      thread;
        int      code;
        longint  offset;
        int      size;
        longint  value;
        int      slots;         // 0 when the converter knows no window for it
        int      up;
        int      boundary;
        int      length;
        int      words;
        int      data_index;
        int      inject_word;
        int      inject_count;
        int      inject_bit0;
        int      inject_bit1;
        int      line;
    } command_t;

    command_t      commands[$];
    logic [63:0]   load_words[$];

    task automatic read_commands();
        int            fd;
        int            count;
        string         kind;
        command_t      command;
        logic [63:0]   word;
        fd = $fopen(ops_path, "r");
        if (fd == 0) begin
            $display("TB-ERROR cannot open %s", ops_path);
            $fatal(1, "no command file");
        end
        while (!$feof(fd)) begin
            count = $fscanf(fd, "%s", kind);
            if (count != 1) break;
            command = '{default: 0};
            case (kind)
                "W": begin
                    command.kind = "W";
                    count = $fscanf(fd, "%d %d", command.length, command.line);
                end
                "I": begin
                    command.kind = "I";
                    count = $fscanf(fd, "%d %d %d %d %d %d", command.engine, command.inject_word,
                                    command.inject_count, command.inject_bit0, command.inject_bit1,
                                    command.line);
                end
                "L": begin
                    command.kind = "L";
                    count = $fscanf(fd, "%d %d %d %d %d", command.engine, command.thread,
                                    command.length, command.words, command.line);
                    command.data_index = load_words.size();
                    for (int i = 0; i < command.words; i++) begin
                        count = $fscanf(fd, "%h", word);
                        load_words.push_back(word);
                    end
                end
                "R": begin
                    command.kind = "R";
                    count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", command.engine, command.thread,
                                    command.code, command.offset, command.size, command.value,
                                    command.slots, command.up, command.boundary, command.line);
                end
                "E": break;
                default: begin
                    $display("TB-ERROR unknown command '%s' in %s", kind, ops_path);
                    $fatal(1, "bad command file");
                end
            endcase
            commands.push_back(command);
        end
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    longint now = 0;
    longint last_progress = 0;
    int     error_count = 0;
    int     trace_fd = 0;

    int     check_failures[string];
    longint coverage[string];

    function automatic void fail(string check, string message);
        if (!check_failures.exists(check)) check_failures[check] = 0;
        check_failures[check]++;
        error_count++;
        if (check_failures[check] <= 10)
            $display("TB-ERROR cycle %0d %s: %s", now, check, message);
    endfunction

    function automatic void count_event(string name);
        if (!coverage.exists(name)) coverage[name] = 0;
        coverage[name]++;
    endfunction

    function automatic void track_max(string name, longint value);
        if (!coverage.exists(name) || coverage[name] < value) coverage[name] = value;
    endfunction

    function automatic void trace(string text);
        if (trace_fd != 0) $fdisplay(trace_fd, "%0d %s", now, text);
    endfunction

    function automatic string code_name(int code);
        case (code)
            CODE_EXTRACT: return "extract";
            CODE_MODIFY:  return "modify";
            CODE_INSERT:  return "insert";
            CODE_DELETE:  return "delete";
            CODE_LENGTH:  return "length";
            CODE_RELEASE: return "release";
            default:      return "unknown";
        endcase
    endfunction

    function automatic bit blocking(int code);
        return code == CODE_EXTRACT || code == CODE_LENGTH || code == CODE_RELEASE;
    endfunction

    // ------------------------------------------------------------------------
    // Thread state
    // ------------------------------------------------------------------------

    typedef struct {
        int cmd;
        int window;
        int order;
    } request_t;

    request_t  thread_queue[ALL_THREADS][$];
    int        thread_requests[ALL_THREADS];        // requests dispatched
    int        thread_releases[ALL_THREADS];        // RELEASE lines dispatched
    int        thread_loads[ALL_THREADS];           // load lines dispatched
    longint    window_ready_cycle[ALL_THREADS][$];  // first cycle a window may be used
    bit        window_free[ALL_THREADS][2];
    int        next_load_buffer[ALL_THREADS];
    bit        outstanding[ALL_THREADS];
    request_t  outstanding_request[ALL_THREADS];
    longint    next_issue_cycle[ALL_THREADS];
    longint    last_issue_cycle[ALL_THREADS];
    int        last_issue_code[ALL_THREADS];
    request_t  release_sent[ALL_THREADS][$];        // RELEASEs taken, waiting for release_valid
    int        release_seen[ALL_THREADS];
    int        release_status_response[ALL_THREADS][int];
    int        release_status_port[ALL_THREADS][int];
    string     output_lines[ALL_THREADS][int];

    // ------------------------------------------------------------------------
    // Slot and reservation state (revised coprocessor)
    // ------------------------------------------------------------------------

    typedef struct {
        int     slots;
        int     granted;
        bit     up;
        int     boundary;
        longint taken;
    } slot_plan_t;

    typedef struct {
        longint cycle;
        int     bank;
        bit     up;
    } boundary_read_t;

    slot_plan_t     grant_queue[ALL_THREADS][$];
    bit             plans_known = 1;
    int             second_slot_thread = -1;    // thread whose second slot is due this cycle
    int             next_second_thread = -1;
    boundary_read_t boundary_reads[$];
    longint         empty_cycles[$];

    // Ports 0 to 3 are the loaders and 4 to 7 the rewriters, the order in
    // which empty grants reserve them.
    int     port_taken[2 * ENGINES];
    bit     port_reserved[2 * ENGINES];
    longint reserved_cycle[2 * ENGINES];
    int     reserved_taken[2 * ENGINES];
    bit     port_unsure[2 * ENGINES];           // may hold a reservation that no check can name
    int     port_taken_last[2 * ENGINES];
    bit     starved_in_second[2 * ENGINES];     // starved in the second slot of an edit

    // ------------------------------------------------------------------------
    // Engine ports
    // ------------------------------------------------------------------------

    bit        driving[ENGINES];
    int        driving_thread[ENGINES];
    request_t  driving_request[ENGINES];
    int        turn[ENGINES];
    longint    enabled_cycles[ENGINES];
    int        gap_left[ENGINES];
    bit        response_held[ENGINES];
    logic [2:0]  held_thread[ENGINES];
    logic [31:0] held_data[ENGINES];
    bit        request_waited[ENGINES];

    function automatic bit thread_eligible(int global_thread);
        request_t request;
        int       local_thread;
        if (thread_queue[global_thread].size() == 0) return 0;
        if (outstanding[global_thread]) return 0;
        if (now < next_issue_cycle[global_thread]) return 0;
        request = thread_queue[global_thread][0];
        if (request.window >= window_ready_cycle[global_thread].size()) return 0;
        if (now < window_ready_cycle[global_thread][request.window]) return 0;
        local_thread = global_thread % THREADS;
        return request_space[global_thread / THREADS][local_thread];
    endfunction

    function automatic void drive_engine(int engine);
        int       candidates[$];
        int       chosen;
        command_t command;
        candidates.delete();
        if (!driving[engine]) begin
            if (barrel != 0) begin
                if (thread_eligible(engine * THREADS + turn[engine]))
                    candidates.push_back(turn[engine]);
            end else begin
                for (int t = 0; t < THREADS; t++)
                    if (thread_eligible(engine * THREADS + t)) candidates.push_back(t);
            end
            if (candidates.size() != 0) begin
                chosen                  = candidates[random_below(candidates.size())];
                driving[engine]         = 1;
                driving_thread[engine]  = chosen;
                driving_request[engine] = thread_queue[engine * THREADS + chosen].pop_front();
                request_waited[engine]  = 0;
            end
        end

        request_valid[engine] = driving[engine];
        if (driving[engine]) begin
            command                  = commands[driving_request[engine].cmd];
            request_thread[engine]   = 3'(driving_thread[engine]);
            request_code[engine]     = 3'(command.code);
            request_offset[engine]   = 11'(command.offset);
            request_size[engine]     = 5'(command.size);
            request_value[engine]    = 32'(command.value);
        end else begin
            request_thread[engine]   = '0;
            request_code[engine]     = '0;
            request_offset[engine]   = '0;
            request_size[engine]     = '0;
            request_value[engine]    = '0;
        end
    endfunction

    function automatic void drive_enable(int engine);
        if (gap_left[engine] > 0) begin
            gap_left[engine]--;
            engine_enable[engine] = 1'b0;
        end else if (chance(gap_percent)) begin
            gap_left[engine]      = 1 + random_below(gap_max);
            engine_enable[engine] = 1'b0;
        end else begin
            engine_enable[engine] = chance(enable_percent);
        end
    endfunction

    function automatic void sample_engine(int engine);
        int       global_thread;
        request_t request;
        command_t command;
        longint   gap;

        // request transfer
        if (request_valid[engine] && engine_enable[engine]) begin
            global_thread = engine * THREADS + driving_thread[engine];
            request       = driving_request[engine];
            command       = commands[request.cmd];
            trace($sformatf("request %0d %0d #%0d %s offset=%0d size=%0d value=0x%08x line=%0d",
                            engine, driving_thread[engine], request.order, code_name(command.code),
                            command.offset, command.size, 32'(command.value), command.line));
            // Back to back means the thread's next issue chance: the next enabled
            // cycles, or its next barrel turn.
            gap = enabled_cycles[engine] - last_issue_cycle[global_thread];
            if (gap <= ((barrel != 0) ? longint'(THREADS) : longint'(2)))
                count_event($sformatf("b2b %s-%s", code_name(last_issue_code[global_thread]),
                                code_name(command.code)));
            last_issue_cycle[global_thread] = enabled_cycles[engine];
            last_issue_code[global_thread]  = command.code;
            if (request_waited[engine]) count_event("requests held over disabled cycles");
            if (blocking(command.code)) begin
                outstanding[global_thread]         = 1;
                outstanding_request[global_thread] = request;
            end
            if (command.code == CODE_RELEASE)
                release_sent[global_thread].push_back(request);
            grant_queue[global_thread].push_back('{slots: command.slots, granted: 0, up: command.up != 0,
                                                   boundary: command.boundary, taken: now});
            if (command.slots == 0) plans_known = 0;
            next_issue_cycle[global_thread] = now + 1;
            if (chance(spacing_percent))
                next_issue_cycle[global_thread] += longint'(random_below(spacing_max)) + 1;
            driving[engine] = 0;
            last_progress   = now;
        end else if (request_valid[engine]) begin
            request_waited[engine] = 1;
        end

        // response held until an enabled cycle
        if (response_held[engine]) begin
            if (!response_valid[engine])
                fail("response_hold", $sformatf("engine %0d dropped a response in a disabled cycle",
                                                 engine));
            else if (response_thread[engine] != held_thread[engine] ||
                     response_data[engine] != held_data[engine])
                fail("response_hold", $sformatf("engine %0d changed a held response", engine));
            else
                count_event("responses held over disabled cycles");
        end
        response_held[engine] = response_valid[engine] && !engine_enable[engine];
        held_thread[engine]   = response_thread[engine];
        held_data[engine]     = response_data[engine];

        // response transfer
        if (response_valid[engine] && engine_enable[engine]) begin
            global_thread = engine * THREADS + int'(response_thread[engine]);
            trace($sformatf("response %0d %0d 0x%08x", engine, response_thread[engine],
                            response_data[engine]));
            if (!outstanding[global_thread]) begin
                fail("response_unexpected",
                     $sformatf("engine %0d thread %0d has no blocking request outstanding",
                               engine, response_thread[engine]));
            end else begin
                request = outstanding_request[global_thread];
                command = commands[request.cmd];
                output_lines[global_thread][2 * request.order] =
                    $sformatf("response %0d %0d 0x%08x", engine, response_thread[engine],
                              response_data[engine]);
                if (command.code == CODE_RELEASE) begin
                    release_status_response[global_thread][request.order] =
                        int'(response_data[engine]);
                    check_release_status(global_thread, request.order);
                end
                outstanding[global_thread] = 0;
            end
            last_progress = now;
        end

        if (engine_enable[engine]) begin
            turn[engine] = (turn[engine] + 1) % THREADS;
            enabled_cycles[engine]++;
        end
    endfunction

    function automatic void check_release_status(int global_thread, int order);
        if (release_status_response[global_thread].exists(order) &&
            release_status_port[global_thread].exists(order) &&
            release_status_response[global_thread][order] !=
            release_status_port[global_thread][order])
            fail("release_status", $sformatf("thread %0d: RELEASE response 0x%08x, release_status %0d",
                                              global_thread,
                                              release_status_response[global_thread][order],
                                              release_status_port[global_thread][order]));
    endfunction

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
        int          purpose;   // 0 inject, 1 inject check, 2 poll, 3 counter, 4 value,
                                // 5 error, 6 write, 7 counter unchanged
        int          engine;
    } register_op_t;

    register_op_t register_queue[$];
    bit           register_busy;
    register_op_t register_current;
    longint       register_strobe_cycle;
    bit           register_strobe;

    bit           inject_pending;
    int           inject_engine;
    int           inject_word;
    bit           inject_written[ENGINES];

    longint       poll_value[2];
    longint       poll_strobe[2];
    bit           poll_seen[2];
    int           poll_next;
    longint       poll_after;

    bit           final_phase;
    int           final_reads_left;
    longint unsigned final_values[string];

    function automatic void drive_register();
        register_select     = 1'b0;
        register_write      = 1'b0;
        register_address    = '0;
        register_write_data = '0;
        register_strobe     = 0;
        if (!register_busy && register_queue.size() != 0) begin
            register_current      = register_queue.pop_front();
            register_busy         = 1;
            register_strobe       = 1;
            register_strobe_cycle = now;
            register_select       = 1'b1;
            register_write        = register_current.write;
            register_address      = register_current.address;
            register_write_data   = register_current.data;
        end
    endfunction

    function automatic void sample_register();
        longint delta;
        longint bound;
        int     slot;
        if (register_ready && !register_busy)
            fail("register_port", "register_ready without an access");
        if (register_ready && register_busy && register_strobe)
            fail("register_port", "register_ready in the strobe cycle");
        if (!register_busy || register_strobe) return;
        if (!register_ready) begin
            if (now - register_strobe_cycle > 16) begin
                fail("register_port", $sformatf("no register_ready 16 cycles after the strobe at 0x%03x",
                                                 register_current.address));
                register_busy = 0;
            end
            return;
        end
        register_busy = 0;
        if (register_current.purpose == 5) begin
            if (!register_error)
                fail("register_map", $sformatf("no register_error at unused offset 0x%03x",
                                               register_current.address));
        end else if (register_error) begin
            fail("register_port", $sformatf("register_error at 0x%03x", register_current.address));
        end

        case (register_current.purpose)
            0: begin
                inject_pending                          = 1;
                inject_engine                           = register_current.engine;
                inject_word                             = int'(register_current.data[28:24]);
                inject_written[register_current.engine] = 1;
            end
            1: begin
                if (register_read_data[0])
                    fail("inject_clear", "COPROC_INJECT still armed after the frame was handed over");
            end
            2: begin
                slot = register_current.address == REG_SLOTS ? 0 : 1;
                if (poll_seen[slot]) begin
                    delta = longint'(32'(register_read_data - 32'(poll_value[slot])));
                    bound = now - poll_strobe[slot] + 2;
                    count_event("grant rate checks");
                    if (delta > bound)
                        fail("one_grant", $sformatf("%s rose by %0d within %0d cycles",
                                                     slot == 0 ? "COPROC_SLOTS" : "COPROC_REQUESTS",
                                                     delta, bound - 2));
                end
                poll_seen[slot]   = 1;
                poll_value[slot]  = longint'(register_read_data);
                poll_strobe[slot] = register_strobe_cycle;
            end
            3: begin
                case (register_current.address)
                    REG_REQUESTS:          final_values["coproc.requests"]          = 64'(register_read_data);
                    REG_SLOTS:             final_values["coproc.slots"]             = 64'(register_read_data);
                    REG_ECC_CORRECTED:     final_values["coproc.ecc_corrected"]     = 64'(register_read_data);
                    REG_ECC_UNCORRECTABLE: final_values["coproc.ecc_uncorrectable"] = 64'(register_read_data);
                    REG_RANGE_ERRORS:      final_values["coproc.range_errors"]      = 64'(register_read_data);
                    REG_BANK_CONFLICTS:    final_values["coproc.bank_conflicts"]    = 64'(register_read_data);
                    REG_INTERLOCK_STALLS:  final_values["coproc.interlock_stalls"]  = 64'(register_read_data);
                    REG_STARVED:           final_values["coproc.starved"]           = 64'(register_read_data);
                    default: ;
                endcase
                final_reads_left--;
            end
            4: begin
                if (register_read_data != register_current.data)
                    fail("register_map", $sformatf("offset 0x%03x reads 0x%08x, expected 0x%08x",
                                                   register_current.address, register_read_data,
                                                   register_current.data));
                final_reads_left--;
            end
            5: final_reads_left--;
            6: final_reads_left--;
            7: begin
                if (64'(register_read_data) != final_values["coproc.requests"])
                    fail("register_map", $sformatf("a write to COPROC_REQUESTS changed it to 0x%08x",
                                                   register_read_data));
                final_reads_left--;
            end
            default: ;
        endcase
    endfunction

    function automatic void queue_register(bit write, logic [15:0] address, logic [31:0] data,
                                           int purpose, int engine);
        register_op_t op;
        op.write   = write;
        op.address = address;
        op.data    = data;
        op.purpose = purpose;
        op.engine  = engine;
        register_queue.push_back(op);
    endfunction

    function automatic void drive_poll();
        if (poll == 0 || final_phase || register_busy || register_queue.size() != 0 || now < poll_after)
            return;
        queue_register(0, poll_next == 0 ? REG_SLOTS : REG_REQUESTS, '0, 2, 0);
        poll_next  = 1 - poll_next;
        poll_after = now + longint'(random_below(4)) + 2;
    endfunction

    // ------------------------------------------------------------------------
    // Loaders
    // ------------------------------------------------------------------------

    typedef enum int { LOADER_IDLE, LOADER_INJECT, LOADER_WAIT_WINDOW, LOADER_WRITE,
                       LOADER_DONE_GAP, LOADER_DONE } loader_state_t;

    int            loader_queue[ENGINES][$];
    loader_state_t loader_state[ENGINES];
    int            loader_cmd[ENGINES];
    int            loader_buffer[ENGINES];
    int            loader_index[ENGINES];
    int            loader_wait[ENGINES];
    int            loader_gap[ENGINES];
    bit            loader_injected[ENGINES];

    function automatic void drive_loader(int engine);
        command_t command;
        int       global_thread;
        bit       progressed;

        load_valid[engine]       = 1'b0;
        load_done_valid[engine]  = 1'b0;
        load_buffer[engine]      = '0;
        load_word[engine]        = '0;
        load_data[engine]        = '0;
        load_done_buffer[engine] = '0;
        load_done_length[engine] = '0;

        do begin
            progressed = 0;
            case (loader_state[engine])
                LOADER_IDLE: begin
                    if (loader_queue[engine].size() != 0) begin
                        loader_cmd[engine] = loader_queue[engine].pop_front();
                        command = commands[loader_cmd[engine]];
                        loader_state[engine] = command.kind == "I" ? LOADER_INJECT : LOADER_WAIT_WINDOW;
                        inject_written[engine] = 0;
                        progressed = 1;
                    end
                end
                LOADER_INJECT: begin
                    command = commands[loader_cmd[engine]];
                    if (inject_written[engine]) begin
                        loader_state[engine] = LOADER_IDLE;
                        progressed = 1;
                    end else if (!inject_pending && !inject_queued()) begin
                        // One register serves every engine, so an earlier arm must be used first.
                        queue_register(1, REG_INJECT,
                                       {3'd0, 5'(command.inject_word),
                                        8'(command.inject_count == 2 ? command.inject_bit1 : 0),
                                        8'(command.inject_bit0), 4'd0,
                                        2'(engine), 1'(command.inject_count == 2), 1'b1},
                                       0, engine);
                        trace($sformatf("inject %0d word %0d bits %0d %0d", engine, command.inject_word,
                                        command.inject_bit0, command.inject_bit1));
                    end
                end
                LOADER_WAIT_WINDOW: begin
                    command       = commands[loader_cmd[engine]];
                    global_thread = engine * THREADS + command.thread;
                    if (window_free[global_thread][next_load_buffer[global_thread]]) begin
                        loader_buffer[engine] = next_load_buffer[global_thread];
                        window_free[global_thread][loader_buffer[engine]] = 0;
                        next_load_buffer[global_thread] ^= 1;
                        loader_injected[engine] = inject_pending && inject_engine == engine;
                        loader_index[engine] = 0;
                        loader_wait[engine]  = 0;
                        loader_gap[engine]   = chance(access_percent) ? 1 + random_below(3) : 0;
                        loader_state[engine] = command.words == 0 ? LOADER_DONE_GAP : LOADER_WRITE;
                        progressed = 1;
                    end
                end
                LOADER_WRITE: begin
                    command = commands[loader_cmd[engine]];
                    if (loader_gap[engine] > 0 && loader_wait[engine] == 0) begin
                        loader_gap[engine]--;
                    end else begin
                        load_valid[engine]  = 1'b1;
                        load_buffer[engine] = 4'({command.thread, loader_buffer[engine][0]});
                        load_word[engine]   = 5'((FIRST_WORD + loader_index[engine]) % WINDOW_WORDS);
                        load_data[engine]   = load_words[command.data_index + loader_index[engine]];
                    end
                end
                LOADER_DONE_GAP: begin
                    if (loader_gap[engine] > 0) loader_gap[engine]--;
                    else begin
                        loader_state[engine] = LOADER_DONE;
                        progressed = 1;
                    end
                end
                LOADER_DONE: begin
                    command = commands[loader_cmd[engine]];
                    load_done_valid[engine]  = 1'b1;
                    load_done_buffer[engine] = 4'({command.thread, loader_buffer[engine][0]});
                    load_done_length[engine] = 9'(command.length);
                end
                default: ;
            endcase
        end while (progressed);
    endfunction

    function automatic bit inject_queued();
        foreach (register_queue[i])
            if (register_queue[i].purpose == 0) return 1;
        return register_busy && register_current.purpose == 0;
    endfunction

    function automatic void sample_loader(int engine);
        command_t command;
        int       global_thread;
        command = commands[loader_cmd[engine]];
        global_thread = engine * THREADS + command.thread;

        if (load_valid[engine]) begin
            if (load_ready[engine]) begin
                track_max("max load wait", longint'(loader_wait[engine]));
                port_taken[engine]++;
                if (loader_wait[engine] >= 8) count_event("load writes waiting 8 cycles or more");
                loader_index[engine]++;
                loader_wait[engine] = 0;
                loader_gap[engine]  = chance(access_percent) ? 1 + random_below(3) : 0;
                last_progress       = now;
                if (loader_index[engine] == command.words) begin
                    loader_gap[engine]   = random_below(done_max + 1);
                    loader_state[engine] = LOADER_DONE_GAP;
                end
            end else begin
                loader_wait[engine]++;
                if (loader_wait[engine] == load_wait_limit + 1)
                    fail("bank_starvation", $sformatf("loader %0d codeword %0d waited more than %0d cycles",
                                                       engine, load_word[engine],
                                                       load_wait_limit));
            end
        end

        if (load_done_valid[engine]) begin
            trace($sformatf("loaded %0d %0d buffer %0d length %0d line %0d", engine, command.thread,
                            loader_buffer[engine], command.length, command.line));
            window_ready_cycle[global_thread].push_back(now + 1);
            if (loader_injected[engine]) begin
                inject_pending = 0;
                if ((inject_word - FIRST_WORD + WINDOW_WORDS) % WINDOW_WORDS < command.words)
                    queue_register(0, REG_INJECT, '0, 1, engine);
            end
            loader_state[engine] = LOADER_IDLE;
            last_progress        = now;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Rewriters
    // ------------------------------------------------------------------------

    typedef struct {
        int       thread;          // global
        int       buffer;
        int       start;
        int       length;
        int       status;
        int       action;
        int       order;
    } release_t;

    release_t      rewriter_queue[ENGINES][$];
    bit            rewriter_busy[ENGINES];
    release_t      rewriter_release[ENGINES];
    int            rewriter_words[ENGINES];
    int            rewriter_issued[ENGINES];
    int            rewriter_received[ENGINES];
    int            rewriter_wait[ENGINES];
    int            rewriter_gap[ENGINES];
    longint        rewriter_due[ENGINES][$];
    int            rewriter_due_word[ENGINES][$];
    logic [63:0]   rewriter_image[ENGINES][WINDOW_WORDS];
    bit            rewriter_bad_word[ENGINES];

    function automatic void drive_rewriter(int engine);
        release_t entry;
        read_valid[engine]  = 1'b0;
        read_buffer[engine] = '0;
        read_word[engine]   = '0;

        if (!rewriter_busy[engine] && rewriter_queue[engine].size() != 0) begin
            entry = rewriter_queue[engine].pop_front();
            rewriter_release[engine]  = entry;
            rewriter_busy[engine]     = 1;
            rewriter_words[engine]    = entry.length == 0 ? 0 :
                                        ((entry.start % WORD_BYTES) + entry.length + WORD_BYTES - 1) /
                                        WORD_BYTES;
            rewriter_issued[engine]   = 0;
            rewriter_received[engine] = 0;
            rewriter_wait[engine]     = 0;
            rewriter_gap[engine]      = random_below(3);
            rewriter_bad_word[engine] = 0;
        end
        if (!rewriter_busy[engine]) return;

        entry = rewriter_release[engine];
        if (rewriter_issued[engine] < rewriter_words[engine]) begin
            if (rewriter_gap[engine] > 0 && rewriter_wait[engine] == 0) begin
                rewriter_gap[engine]--;
            end else begin
                read_valid[engine]  = 1'b1;
                read_buffer[engine] = 4'({3'(entry.thread % THREADS), 1'(entry.buffer)});
                read_word[engine]   = 5'((entry.start / WORD_BYTES + rewriter_issued[engine]) %
                                             WINDOW_WORDS);
            end
        end
    endfunction

    function automatic void sample_rewriter(int engine);
        release_t entry;
        int       word;
        string    text;
        int       byte_index;
        logic [63:0]  data;

        // read data three cycles after the read was taken
        if (rewriter_due[engine].size() != 0 && rewriter_due[engine][0] == now) begin
            void'(rewriter_due[engine].pop_front());
            word = rewriter_due_word[engine].pop_front();
            if (!read_data_valid[engine]) begin
                fail("read_timing", $sformatf("rewriter %0d: no read_data_valid three cycles after the read",
                                               engine));
            end else begin
                rewriter_image[engine][word] = read_data[engine];
                if (read_error[engine]) begin
                    rewriter_bad_word[engine] = 1;
                    count_event("rewriter reads with read_error");
                end
                rewriter_received[engine]++;
            end
        end else if (read_data_valid[engine]) begin
            fail("read_timing", $sformatf("rewriter %0d: read_data_valid without a read three cycles before",
                                           engine));
        end

        if (read_valid[engine]) begin
            if (read_ready[engine]) begin
                track_max("max rewriter read wait", longint'(rewriter_wait[engine]));
                port_taken[ENGINES + engine]++;
                if (rewriter_wait[engine] >= 8) count_event("rewriter reads waiting 8 cycles or more");
                rewriter_due[engine].push_back(now + 3);
                rewriter_due_word[engine].push_back(int'(read_word[engine]));
                rewriter_issued[engine]++;
                rewriter_wait[engine] = 0;
                rewriter_gap[engine]  = chance(access_percent) ? 1 + random_below(2) : 0;
                last_progress         = now;
            end else begin
                rewriter_wait[engine]++;
                if (rewriter_wait[engine] == read_wait_limit + 1)
                    fail("bank_starvation", $sformatf("rewriter %0d codeword %0d waited more than %0d cycles",
                                                       engine, read_word[engine], read_wait_limit));
            end
        end

        if (rewriter_busy[engine] && rewriter_received[engine] == rewriter_words[engine] &&
            rewriter_issued[engine] == rewriter_words[engine]) begin
            entry = rewriter_release[engine];
            if (entry.length == 0) begin
                text = "-";
            end else begin
                text = "";
                for (int i = 0; i < entry.length; i++) begin
                    byte_index = (entry.start + i) % 256;
                    data       = rewriter_image[engine][byte_index / WORD_BYTES];
                    text       = {text, $sformatf("%02x", data[63 - 8 * (byte_index % WORD_BYTES) -: 8])};
                end
            end
            output_lines[entry.thread][2 * entry.order + 1] =
                $sformatf("release %0d %0d %0d %0d %0d %0d %0d %s", engine, entry.thread % THREADS,
                          entry.buffer, entry.start, entry.length, entry.status, entry.action, text);
            trace($sformatf("drained %0d %0d buffer %0d words %0d%s", engine, entry.thread % THREADS,
                            entry.buffer, rewriter_words[engine],
                            rewriter_bad_word[engine] ? " read_error" : ""));
            window_free[entry.thread][entry.buffer] = 1;
            rewriter_busy[engine] = 0;
            last_progress         = now;
        end
    endfunction

    function automatic void sample_release(int engine);
        int       global_thread;
        int       buffer;
        request_t request;
        command_t command;
        release_t entry;
        int       expected_action;
        if (!release_valid[engine]) return;

        global_thread = engine * THREADS + int'(release_buffer[engine][3:1]);
        buffer        = int'(release_buffer[engine][0]);
        trace($sformatf("release_valid %0d %0d buffer %0d start %0d length %0d status %0d action %0d",
                        engine, global_thread % THREADS, buffer, release_start[engine],
                        release_length[engine], release_status[engine], release_action[engine]));
        last_progress = now;
        if (release_sent[global_thread].size() == 0) begin
            fail("release_unexpected", $sformatf("engine %0d buffer %0d released without a RELEASE",
                                                  engine, release_buffer[engine]));
            return;
        end
        request = release_sent[global_thread].pop_front();
        command = commands[request.cmd];
        if (buffer != request.window % 2)
            fail("release_unexpected", $sformatf("engine %0d thread %0d released buffer %0d, expected %0d",
                                                  engine, global_thread % THREADS, buffer,
                                                  request.window % 2));
        expected_action = (command.value & 3) == 0 ? 0 : 1;
        if (int'(release_action[engine]) != expected_action)
            fail("release_action", $sformatf("engine %0d thread %0d action %0d, RELEASE asked for %0d",
                                              engine, global_thread % THREADS, release_action[engine],
                                              expected_action));
        release_status_port[global_thread][request.order] = int'(release_status[engine]);
        check_release_status(global_thread, request.order);

        entry.thread   = global_thread;
        entry.buffer   = buffer;
        entry.start    = int'(release_start[engine]);
        entry.length   = int'(release_length[engine]);
        entry.status   = int'(release_status[engine]);
        entry.action   = int'(release_action[engine]);
        entry.order = request.order;
        rewriter_queue[engine].push_back(entry);
        release_seen[global_thread]++;
    endfunction

    // ------------------------------------------------------------------------
    // Access paths
    // ------------------------------------------------------------------------

    // Loaders 0 and 1 share write path 0 and loaders 2 and 3 write path 1, and
    // the rewriters pair up in the same way on the two read paths.
    int tie_winner[2] = '{-1, -1};

    function automatic int bank_of(logic [4:0] codeword);
        return REVISED ? int'(codeword[3:1]) : int'(codeword[2:0]);
    endfunction

    function automatic void sample_paths(int kind, logic [3:0] valid, logic [3:0] ready,
                                         logic [3:0][4:0] word);
        string name;
        bit    taken[4];
        bit    shared;
        int    winner;
        name = kind == 0 ? "write" : "read";
        for (int e = 0; e < ENGINES; e++) taken[e] = valid[e] && ready[e];

        for (int path = 0; path < 2; path++)
            if (taken[2 * path] && taken[2 * path + 1])
                fail("access_path", $sformatf("%s path %0d took two words in one cycle", name, path));
        shared = 0;
        for (int a = 0; a < 2; a++)
            for (int b = 2; b < 4; b++)
                if (valid[a] && valid[b] && bank_of(word[a]) == bank_of(word[b])) begin
                    shared = 1;
                    if (taken[a] && taken[b])
                        fail("access_path", $sformatf("%s paths both took bank %0d (ports %0d and %0d)",
                                                      name, bank_of(word[a]), a, b));
                end
        if (!shared) return;
        count_event($sformatf("%s paths want one bank", name));

        // A tie is judged only when each path has one port waiting and exactly
        // one path is served, so the path's choice and the slot's port use do
        // not blur it. A cycle that an empty grant frees for a reserved port is
        // not judged either, because that port wins whatever the last tie was.
        // Any other cycle with a shared bank forgets the last winner.
        if (int'(valid[0]) + int'(valid[1]) == 1 && int'(valid[2]) + int'(valid[3]) == 1 &&
            (taken[0] || taken[1]) != (taken[2] || taken[3]) && !freed_by_empty_grant(kind)) begin
            winner = (taken[0] || taken[1]) ? 0 : 1;
            count_event($sformatf("%s path ties", name));
            if (tie_winner[kind] == winner)
                fail("path_tie", $sformatf("%s path %0d won two ties in a row", name, winner));
            tie_winner[kind] = winner;
        end else begin
            tie_winner[kind] = -1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Grants and empty grants (revised coprocessor)
    // ------------------------------------------------------------------------

    function automatic bit freed_by_empty_grant(int kind);
        longint distance;
        distance = kind == 0 ? 4 : 1;
        foreach (empty_cycles[i])
            if (empty_cycles[i] + distance == now) return 1;
        return 0;
    endfunction

    function automatic bit port_valid(int port);
        return port < ENGINES ? load_valid[port] : read_valid[port - ENGINES];
    endfunction

    function automatic int port_wait(int port);
        return port < ENGINES ? loader_wait[port] : rewriter_wait[port - ENGINES];
    endfunction

    function automatic string port_name(int port);
        return port < ENGINES ? $sformatf("loader %0d", port) : $sformatf("rewriter %0d", port - ENGINES);
    endfunction

    // Runs before the takes of the cycle are counted, so a wait of 8 means
    // the port was valid and not taken in each of the last 8 cycles.
    function automatic void sample_grants();
        int         global_thread;
        int         candidates[$];
        bit         starved;
        bit         named;
        slot_plan_t plan;

        // grant order, slot pairs and timing
        second_slot_thread = next_second_thread;
        next_second_thread = -1;
        if (slot_grant && slot_empty)
            fail("empty_grant", "slot_grant and slot_empty in one cycle");
        if (second_slot_thread >= 0 && !(slot_grant && int'(slot_thread) == second_slot_thread))
            fail("slot_pair", $sformatf("thread %0d.%0d: no second slot in the cycle after the first",
                                        second_slot_thread / THREADS, second_slot_thread % THREADS));
        if (slot_grant) begin
            global_thread = int'(slot_thread);
            if (grant_queue[global_thread].size() == 0) begin
                fail("grant_order", $sformatf("grant of thread %0d.%0d with no request taken",
                                              global_thread / THREADS, global_thread % THREADS));
            end else begin
                plan = grant_queue[global_thread][0];
                if (plan.granted == 0 && now < plan.taken + 4)
                    fail("grant_timing", $sformatf("thread %0d.%0d granted %0d cycles after its request was taken",
                                                   global_thread / THREADS, global_thread % THREADS,
                                                   now - plan.taken));
                plan.granted++;
                if (plan.slots == 2 && plan.granted == 1) begin
                    next_second_thread = global_thread;
                    boundary_reads.push_back('{cycle: now + 2, bank: plan.boundary, up: plan.up});
                    if (plan.up) count_event("two-slot edits moving up");
                    else         count_event("two-slot edits moving down");
                end
                if (plan.granted >= plan.slots) void'(grant_queue[global_thread].pop_front());
                else grant_queue[global_thread][0] = plan;
            end
        end

        // A port whose wait has just reached 8 holds no reservation, so this
        // cycle makes an empty grant, or the next one when this cycle is the
        // second slot of an edit.
        for (int port = 0; port < 2 * ENGINES; port++) begin
            bit fresh;
            bit late;
            fresh = port_valid(port) && port_wait(port) == 8;
            late  = starved_in_second[port] && port_valid(port) && port_wait(port) == 9;
            if (plans_known && !slot_empty && late)
                fail("empty_grant", $sformatf("%s is starved since the second slot of an edit, but the next cycle makes no empty grant",
                                              port_name(port)));
            else if (plans_known && !slot_empty && fresh && second_slot_thread < 0)
                fail("empty_grant", $sformatf("%s has just starved, but the cycle makes no empty grant",
                                              port_name(port)));
            starved_in_second[port] = fresh && second_slot_thread >= 0;
            if (starved_in_second[port]) count_event("starved at a second slot");
        end

        // starved ports and the reservations that empty grants make
        named   = 1;
        starved = 0;
        for (int port = 0; port < 2 * ENGINES; port++) begin
            if (port_unsure[port]) named = 0;
            if (port_valid(port) && port_wait(port) >= 8) begin
                starved = 1;
                if (!port_reserved[port] && !port_unsure[port]) candidates.push_back(port);
            end
        end
        if (slot_empty) begin
            count_event("empty grants");
            empty_cycles.push_back(now);
            if (!starved) begin
                fail("empty_grant", "empty grant while no loader or rewriter port is starved");
            end else if (named && candidates.size() == 0) begin
                fail("empty_grant", "empty grant while every starved port holds a reservation");
            end else if (named && candidates.size() == 1) begin
                port_reserved[candidates[0]]  = 1;
                reserved_cycle[candidates[0]] = now;
                reserved_taken[candidates[0]] = port_taken[candidates[0]];
            end else begin
                foreach (candidates[i]) port_unsure[candidates[i]] = 1;
            end
        end else if (named && plans_known && second_slot_thread < 0 && candidates.size() != 0) begin
            fail("empty_grant", $sformatf("%s is starved without a reservation and the cycle makes no empty grant",
                                          port_name(candidates[0])));
        end
        while (empty_cycles.size() != 0 && empty_cycles[0] + 8 < now) void'(empty_cycles.pop_front());
    endfunction

    // Runs after the takes of the cycle. An empty grant in cycle x frees the
    // read ports in x + 1 and the write ports for a loader write taken in x + 4.
    function automatic void sample_reservations();
        longint deadline;
        for (int port = 0; port < 2 * ENGINES; port++) begin
            if (port_reserved[port]) begin
                deadline = reserved_cycle[port] + (port < ENGINES ? 4 : 1);
                if (port_taken[port] != reserved_taken[port]) begin
                    if (port < ENGINES) count_event("starved loader served");
                    else                count_event("starved rewriter served");
                    port_reserved[port] = 0;
                end else if (now >= deadline) begin
                    fail("empty_grant", $sformatf("%s, reserved by the empty grant of cycle %0d, not taken by cycle %0d",
                                                  port_name(port), reserved_cycle[port], deadline));
                    port_reserved[port] = 0;
                end
            end
            if (port_taken[port] != port_taken_last[port]) port_unsure[port] = 0;
            port_taken_last[port] = port_taken[port];
        end

        // a rewriter read on the boundary word's bank in the second slot's read cycle
        while (boundary_reads.size() != 0 && boundary_reads[0].cycle < now) void'(boundary_reads.pop_front());
        foreach (boundary_reads[i])
            if (boundary_reads[i].cycle == now)
                for (int e = 0; e < ENGINES; e++)
                    if (read_valid[e] && read_ready[e] && bank_of(read_word[e]) == boundary_reads[i].bank) begin
                        if (boundary_reads[i].up) count_event("second-slot boundary read up");
                        else                      count_event("second-slot boundary read down");
                    end
    endfunction

    // ------------------------------------------------------------------------
    // Port log (specification, section 13.5)
    // ------------------------------------------------------------------------

    longint log_cycle = 0;
    int     ports_fd  = 0;

    function automatic void log_ports();
        if (ports_fd == 0) return;
        for (int e = 0; e < ENGINES; e++)
            if (request_valid[e] && engine_enable[e])
                $fdisplay(ports_fd, "%0d request %0d %0d %0d %0d %0d %08x", log_cycle, e, request_thread[e],
                          request_code[e], request_offset[e], request_size[e], request_value[e]);
        for (int e = 0; e < ENGINES; e++)
            if (response_valid[e] && engine_enable[e])
                $fdisplay(ports_fd, "%0d response %0d", log_cycle, e);
        for (int e = 0; e < ENGINES; e++)
            if (load_done_valid[e])
                $fdisplay(ports_fd, "%0d handover %0d %0d %0d", log_cycle, e, load_done_buffer[e],
                          load_done_length[e]);
        for (int e = 0; e < ENGINES; e++)
            if (load_valid[e])
                $fdisplay(ports_fd, "%0d load %0d %0d %0d %0d", log_cycle, e, load_buffer[e], load_word[e],
                          load_ready[e]);
        for (int e = 0; e < ENGINES; e++)
            if (read_valid[e])
                $fdisplay(ports_fd, "%0d read %0d %0d %0d %0d", log_cycle, e, read_buffer[e], read_word[e],
                          read_ready[e]);
        if (slot_grant) $fdisplay(ports_fd, "%0d grant %0d", log_cycle, slot_thread);
        if (slot_empty) $fdisplay(ports_fd, "%0d empty", log_cycle);
        for (int e = 0; e < ENGINES; e++)
            if (release_valid[e])
                $fdisplay(ports_fd, "%0d release %0d %0d %0d %0d %0d", log_cycle, e, release_buffer[e],
                          release_stalls[e], release_conflicts[e], release_interlocks[e]);
    endfunction

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    int     dispatch_index = 0;
    longint dispatch_wait  = 0;

    function automatic void dispatch();
        command_t command;
        request_t request;
        int       global_thread;
        if (dispatch_wait > 0) begin
            dispatch_wait--;
            return;
        end
        while (dispatch_index < commands.size()) begin
            command = commands[dispatch_index];
            case (command.kind)
                "W": begin
                    dispatch_wait = longint'(command.length);
                    dispatch_index++;
                    return;
                end
                "I", "L": begin
                    loader_queue[command.engine].push_back(dispatch_index);
                    if (command.kind == "L")
                        thread_loads[command.engine * THREADS + command.thread]++;
                end
                "R": begin
                    global_thread    = command.engine * THREADS + command.thread;
                    request.cmd      = dispatch_index;
                    request.window   = thread_releases[global_thread];
                    request.order = thread_requests[global_thread];
                    thread_requests[global_thread]++;
                    if (command.code == CODE_RELEASE) thread_releases[global_thread]++;
                    thread_queue[global_thread].push_back(request);
                end
                default: ;
            endcase
            dispatch_index++;
        end
    endfunction

    function automatic bit traffic_done();
        if (dispatch_index < commands.size() || dispatch_wait > 0) return 0;
        for (int e = 0; e < ENGINES; e++) begin
            if (driving[e] || loader_state[e] != LOADER_IDLE || loader_queue[e].size() != 0) return 0;
            if (rewriter_busy[e] || rewriter_queue[e].size() != 0) return 0;
        end
        for (int g = 0; g < ALL_THREADS; g++) begin
            if (thread_queue[g].size() != 0 || outstanding[g]) return 0;
            if (release_sent[g].size() != 0) return 0;
        end
        foreach (register_queue[i])
            if (register_queue[i].purpose < 2) return 0;
        return !(register_busy && register_current.purpose < 2);
    endfunction

    function automatic string waiting_report();
        string text;
        text = "";
        for (int g = 0; g < ALL_THREADS; g++) begin
            if (outstanding[g])
                text = {text, $sformatf(" [thread %0d.%0d waits for a %s response]", g / THREADS,
                                        g % THREADS, code_name(commands[outstanding_request[g].cmd].code))};
            else if (thread_queue[g].size() != 0)
                text = {text, $sformatf(" [thread %0d.%0d has %0d requests queued]", g / THREADS,
                                        g % THREADS, thread_queue[g].size())};
            if (release_sent[g].size() != 0)
                text = {text, $sformatf(" [thread %0d.%0d waits for release_valid]", g / THREADS,
                                        g % THREADS)};
        end
        for (int e = 0; e < ENGINES; e++) begin
            if (loader_state[e] != LOADER_IDLE)
                text = {text, $sformatf(" [loader %0d in state %0d]", e, loader_state[e])};
            if (rewriter_busy[e])
                text = {text, $sformatf(" [rewriter %0d read %0d of %0d words]", e,
                                        rewriter_received[e], rewriter_words[e])};
        end
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Result file
    // ------------------------------------------------------------------------

    task automatic write_output();
        int    fd;
        string names[8];
        names = '{"coproc.requests", "coproc.slots", "coproc.ecc_corrected",
                  "coproc.ecc_uncorrectable", "coproc.range_errors", "coproc.bank_conflicts",
                  "coproc.interlock_stalls", "coproc.starved"};
        fd = $fopen(out_path, "w");
        if (fd == 0) $fatal(1, "cannot write %s", out_path);
        for (int g = 0; g < ALL_THREADS; g++)
            foreach (output_lines[g][key])
                $fdisplay(fd, "%s", output_lines[g][key]);
        foreach (names[i])
            if (final_values.exists(names[i]))
                $fdisplay(fd, "counter %s %0d", names[i], final_values[names[i]]);
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Main loop
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge, and outputs are sampled 1 ns before
    // the rising edge, so the testbench never races the design.
    logic   sample_tick = 1'b0;
    bit     running     = 0;
    longint drain_until = -1;

    initial begin
        #9;
        forever begin
            sample_tick = 1'b1;
            #10;
            sample_tick = 1'b0;
            #10;
        end
    end

    always @(negedge clock) begin
        if (running) begin
            dispatch();
            for (int e = 0; e < ENGINES; e++) begin
                drive_enable(e);
                drive_loader(e);
                drive_rewriter(e);
                drive_engine(e);
            end
            drive_poll();
            drive_register();
        end
    end

    // CYCLE of the port log counts from the first cycle after the reset.
    always @(posedge sample_tick) begin
        if (!reset) log_ports();
        if (running) begin
            if (REVISED) sample_grants();
            for (int e = 0; e < ENGINES; e++) begin
                sample_engine(e);
                sample_loader(e);
                sample_release(e);
                sample_rewriter(e);
            end
            sample_paths(0, load_valid, load_ready, load_word);
            sample_paths(1, read_valid, read_ready, read_word);
            if (REVISED) sample_reservations();
            sample_register();

            if (now - last_progress > longint'(stall_limit)) begin
                fail("timeout", $sformatf("no transfer for %0d cycles:%s", stall_limit, waiting_report()));
                finish_run();
            end else if (now > cycle_limit) begin
                fail("timeout", $sformatf("run longer than %0d cycles:%s", cycle_limit, waiting_report()));
                finish_run();
            end else if (final_phase && final_reads_left == 0 && !register_busy) begin
                finish_run();
            end else begin
                // drain, then read the counters
                if (!final_phase && traffic_done()) begin
                    if (drain_until < 0) drain_until = now + longint'(drain_cycles);
                    if (now >= drain_until) begin
                        final_phase      = 1;
                        final_reads_left = 15;
                        queue_register(0, REG_REQUESTS,          '0,      3, 0);
                        queue_register(0, REG_SLOTS,             '0,      3, 0);
                        queue_register(0, REG_ECC_CORRECTED,     '0,      3, 0);
                        queue_register(0, REG_ECC_UNCORRECTABLE, '0,      3, 0);
                        queue_register(0, REG_RANGE_ERRORS,      '0,      3, 0);
                        queue_register(0, REG_BANK_CONFLICTS,    '0,      3, 0);
                        queue_register(0, REG_INTERLOCK_STALLS,  '0,      3, 0);
                        queue_register(0, REG_STARVED,           '0,      3, 0);
                        queue_register(0, REG_HEADER_DEPTH,      32'd128, 4, 0);
                        queue_register(1, REG_HEADER_DEPTH,      32'd64,  6, 0);
                        queue_register(0, REG_HEADER_DEPTH,      32'd64,  4, 0);
                        queue_register(1, REG_REQUESTS,          '1,      6, 0);
                        queue_register(0, REG_REQUESTS,          '0,      7, 0);
                        queue_register(0, 16'h0008,              '0,      5, 0);
                        queue_register(0, 16'h0030,              '0,      5, 0);
                    end
                end else if (!final_phase) begin
                    drain_until = -1;
                end
                now++;
            end
        end
        if (!reset) log_cycle++;
    end

    task automatic finish_run();
        string key;
        running = 0;
        write_output();
        if (ports_fd != 0) begin
            $fdisplay(ports_fd, "end %0d", log_cycle);
            $fclose(ports_fd);
        end
        $display("TB-INFO cycles %0d", now);
        foreach (final_values[key])
            if (key inside {"coproc.bank_conflicts", "coproc.interlock_stalls", "coproc.starved"})
                $display("TB-INFO counter %s %0d", key.substr(7, key.len() - 1), final_values[key]);
        foreach (coverage[key])
            $display("TB-COVER %s %0d", key, coverage[key]);
        foreach (check_failures[key])
            $display("TB-CHECK %s failed %0d times", key, check_failures[key]);
        if (trace_fd != 0) $fclose(trace_fd);
        if (error_count == 0) $display("TB-RESULT PASS");
        else                  $display("TB-RESULT FAIL %0d errors", error_count);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("ops=%s", ops_path)) $fatal(1, "+ops=FILE missing");
        if (!$value$plusargs("out=%s", out_path)) $fatal(1, "+out=FILE missing");
        if ($value$plusargs("trace=%s", trace_path)) trace_fd = $fopen(trace_path, "w");
        if ($value$plusargs("ports=%s", ports_path)) begin
            ports_fd = $fopen(ports_path, "w");
            if (ports_fd == 0) $fatal(1, "cannot write %s", ports_path);
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("enable_percent=%d", enable_percent));
        void'($value$plusargs("gap_percent=%d", gap_percent));
        void'($value$plusargs("gap_max=%d", gap_max));
        void'($value$plusargs("spacing_percent=%d", spacing_percent));
        void'($value$plusargs("spacing_max=%d", spacing_max));
        void'($value$plusargs("access_percent=%d", access_percent));
        void'($value$plusargs("done_max=%d", done_max));
        void'($value$plusargs("barrel=%d", barrel));
        if ($value$plusargs("bank_wait_limit=%d", read_wait_limit))
            load_wait_limit = read_wait_limit;
        void'($value$plusargs("stall_limit=%d", stall_limit));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        void'($value$plusargs("poll=%d", poll));
        random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
        if (random_state == 0) random_state = 1;

        read_commands();
        $display("TB-INFO %0d commands from %s, seed %0d, enable %0d%%, barrel %0d", commands.size(),
                 ops_path, seed, enable_percent, barrel);

        for (int g = 0; g < ALL_THREADS; g++) begin
            window_free[g][0]   = 1;
            window_free[g][1]   = 1;
            last_issue_cycle[g] = -100;
        end
        for (int e = 0; e < ENGINES; e++) loader_state[e] = LOADER_IDLE;

        engine_enable       = '0;
        request_valid       = '0;
        request_thread      = '0;
        request_code        = '0;
        request_offset      = '0;
        request_size        = '0;
        request_value       = '0;
        load_valid          = '0;
        load_buffer         = '0;
        load_word           = '0;
        load_data           = '0;
        load_done_valid     = '0;
        load_done_buffer    = '0;
        load_done_length    = '0;
        read_valid          = '0;
        read_buffer         = '0;
        read_word           = '0;
        register_select     = 1'b0;
        register_write      = 1'b0;
        register_address    = '0;
        register_write_data = '0;

        // reset, then traffic from the next falling edge
        repeat (8) @(negedge clock);
        reset = 1'b0;
        repeat (16) @(negedge clock);
        #1;
        now           = 0;
        last_progress = 0;
        running       = 1;
    end

endmodule
