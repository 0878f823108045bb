// ============================================================================
// tb_counter_file.sv
// Self-checking unit testbench of hvc_counter_file
// ============================================================================

`timescale 1ns / 1ps

module tb_counter_file #(
    parameter int COUNT   = 11,
    parameter int AMOUNT  = 11,
    /* verilator lint_off UNUSEDPARAM */
    parameter int LATENCY = 2
    /* verilator lint_on UNUSEDPARAM */
);

    localparam int INDEX_BITS   = COUNT > 1 ? $clog2(COUNT) : 1;
    localparam int MAX_LATENCY  = 4;
    localparam int SLOTS        = 8;
    localparam int MESSAGES     = 20;
    localparam int EVERY        = COUNT;

    localparam int CHECK_RESET  = 0;
    localparam int CHECK_RANDOM = 1;
    localparam int CHECK_HAMMER = 2;
    localparam int CHECK_WRAP   = 3;
    localparam int CHECK_MIDWAY = 4;
    localparam int CHECK_FINAL  = 5;
    localparam int CHECKS       = 6;

    // ------------------------------------------------------------------------
    // Clock and device under test
    // ------------------------------------------------------------------------

    logic                         clock;
    logic                         reset;
    logic [COUNT-1:0]             event_valid;
    logic [COUNT-1:0][AMOUNT-1:0] event_amount;
    logic                         read_request;
    logic [INDEX_BITS-1:0]        read_index;
    logic                         read_done;
    logic [31:0]                  read_value;

    initial clock = 1'b0;
    always #5 clock = ~clock;

    // The behavioural reference stands in for the RTL when the testbench
    // itself is checked, and carries the faults of that self-test.
`ifdef COUNTER_REFERENCE
    counter_file_reference #(
        .COUNT   (COUNT),
        .AMOUNT  (AMOUNT),
        .LATENCY (LATENCY)
    ) dut (
`else
    hvc_counter_file #(
        .COUNT   (COUNT),
        .AMOUNT  (AMOUNT)
    ) dut (
`endif
        .clock        (clock),
        .reset        (reset),
        .event_valid  (event_valid),
        .event_amount (event_amount),
        .read_request (read_request),
        .read_index   (read_index),
        .read_done    (read_done),
        .read_value   (read_value)
    );

    // ------------------------------------------------------------------------
    // Model and scoreboard
    // ------------------------------------------------------------------------

    logic [31:0] model          [COUNT];
    bit          wrapped        [COUNT];
    bit          read_wrapped   [COUNT];

    int          slot_cycle     [SLOTS];
    int          slot_index     [SLOTS];
    int          slot_check     [SLOTS];
    logic [31:0] slot_value     [SLOTS];
    bit          slot_wrapped   [SLOTS];
    int          head;
    int          tail;
    int          outstanding;

    int          reads          [CHECKS];
    int          errors         [CHECKS];
    int          latency;
    int          latency_errors;
    int          missing;
    int          spurious;
    int          unknown;
    int          messages;
    int          near_top;

    int          cycle;
    int          last_read;
    int          check;
    bit          started;
    bit   [31:0] state;

    function automatic string check_name(input int index);
        case (index)
            CHECK_RESET:  return "reset to zero, first-cycle read";
            CHECK_RANDOM: return "random events and reads";
            CHECK_HAMMER: return "one counter at maximum every cycle";
            CHECK_WRAP:   return "wrap past 2^32";
            CHECK_MIDWAY: return "reset in the middle of traffic";
            default:      return "final sweep";
        endcase
    endfunction

    function automatic int wrapped_counters();
        int total;
        total = 0;
        for (int c = 0; c < COUNT; c++)
            total += int'(read_wrapped[c]);
        return total;
    endfunction

    function automatic void complain(input string text);
        if (messages < MESSAGES)
            $display("[cycle %0d] %s", cycle, text);
        if (messages == MESSAGES)
            $display("[cycle %0d] further mismatches not shown", cycle);
        messages++;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // A private xorshift generator gives the same stimulus in every simulator.
    // It is written out in place where it runs for every counter, because a
    // function call per counter makes Icarus several times slower.
    function automatic logic [31:0] random32();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int below(input int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // ------------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------------

    // Inputs are driven in the low half of the clock and outputs sampled at
    // the falling edge, so a cycle number names one whole clock period.
    function automatic void observe();
        int          delay;
        int          index;
        logic [31:0] expected;

        if (started && $isunknown(read_done)) begin
            unknown++;
            complain("read_done is unknown");
        end

        if (read_done === 1'b1) begin
            if (outstanding == 0) begin
                spurious++;
                complain("read_done without a read in flight");
            end else begin
                delay    = cycle - slot_cycle[head];
                index    = slot_index[head];
                expected = slot_value[head];
                if (latency < 0)
                    latency = delay;
                if (delay != latency || delay > MAX_LATENCY) begin
                    latency_errors++;
                    complain($sformatf("read of counter %0d answered after %0d cycles, first read took %0d",
                                       index, delay, latency));
                end
                reads[slot_check[head]]++;
                if (read_value !== expected) begin
                    errors[slot_check[head]]++;
                    complain($sformatf("%s: counter %0d requested in cycle %0d reads %h, expected %h",
                                       check_name(slot_check[head]), index, slot_cycle[head],
                                       read_value, expected));
                end else if (slot_wrapped[head]) begin
                    read_wrapped[index] = 1'b1;
                end
                if (expected >= 32'hFFF0_0000)
                    near_top++;
                head = (head + 1) % SLOTS;
                outstanding--;
            end
        end

        while (outstanding > 0 && cycle - slot_cycle[head] >= MAX_LATENCY) begin
            missing++;
            complain($sformatf("no read_done for counter %0d requested in cycle %0d",
                               slot_index[head], slot_cycle[head]));
            head = (head + 1) % SLOTS;
            outstanding--;
        end
    endfunction

    task automatic step();
        logic [31:0] amount;
        logic [32:0] sum;

        for (int c = 0; c < COUNT; c++) begin
            if (reset) begin
                model[c]   = '0;
                wrapped[c] = 1'b0;
            end else if (event_valid[c]) begin
                amount             = '0;
                amount[AMOUNT-1:0] = event_amount[c];
                sum                = {1'b0, model[c]} + {1'b0, amount};
                model[c]           = sum[31:0];
                if (sum[32])
                    wrapped[c] = 1'b1;
            end
        end

        if (read_request) begin
            if (reset || cycle - last_read < 2 || outstanding == SLOTS)
                $fatal(1, "testbench issued a read against the interface rules");
            slot_cycle[tail]   = cycle;
            slot_index[tail]   = int'(read_index);
            slot_check[tail]   = check;
            slot_value[tail]   = model[read_index];
            slot_wrapped[tail] = wrapped[read_index];
            tail               = (tail + 1) % SLOTS;
            outstanding++;
            last_read          = cycle;
        end

        @(negedge clock);
        cycle++;
        if (reset)
            started = 1'b1;
        observe();
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // The top bits of a draw decide the event and the kind of amount (3 in 8
    // maximum, 1 in 8 zero, 1 in 8 one), the low bits give a random amount.
    function automatic void random_events(input int percent);
        logic [6:0] threshold;
        threshold    = 7'(percent * 128 / 100);
        read_request = 1'b0;
        for (int c = 0; c < COUNT; c++) begin
            state           = state ^ (state << 13);
            state           = state ^ (state >> 17);
            state           = state ^ (state << 5);
            event_valid[c]  = percent >= 100 || state[31:25] < threshold;
            case (state[24:22])
                3'd0, 3'd1, 3'd2: event_amount[c] = '1;
                3'd3:             event_amount[c] = '0;
                3'd4:             event_amount[c] = {{(AMOUNT - 1){1'b0}}, 1'b1};
                default:          event_amount[c] = state[AMOUNT-1:0];
            endcase
        end
    endfunction

    function automatic bit read_allowed();
        return !reset && cycle - last_read >= 2 && outstanding < SLOTS;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic void request(input int index);
        read_request = 1'b1;
        read_index   = INDEX_BITS'(index);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Reads go out at every chance when read_percent is 100, which is one
    // request every 2 cycles. The hammered counter has its maximum amount in
    // every cycle (EVERY hammers them all), and the focus counter takes
    // focus_share percent of the reads.
    task automatic traffic(input int cycles, input int percent, input int read_percent,
                           input int hammer = -1, input int focus = -1, input int focus_share = 0);
        repeat (cycles) begin
            random_events(percent);
            for (int c = 0; c < COUNT; c++) begin
                if (c == hammer || hammer == EVERY) begin
                    event_valid[c]  = 1'b1;
                    event_amount[c] = '1;
                end
            end
            if (read_allowed() && below(100) < read_percent)
                request((focus >= 0 && below(100) < focus_share) ? focus : below(COUNT));
            step();
        end
    endtask

    task automatic sweep(input int percent);
        for (int index = 0; index < COUNT; index++) begin
            while (!read_allowed()) begin
                random_events(percent);
                step();
            end
            random_events(percent);
            request(index);
            step();
        end
    endtask

    task automatic drain(input int percent);
        while (outstanding > 0) begin
            random_events(percent);
            step();
        end
    endtask

    // Reads in flight are answered before reset rises, because what reset
    // does to them is not part of the interface.
    task automatic reset_pulse(input int length, input int percent);
        drain(percent);
        reset = 1'b1;
        repeat (length) begin
            random_events(percent);
            step();
        end
        reset = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    initial begin
        int          seed;
        int          wrap_limit;
        int          percent;
        longint      needed;
        int          target;
        int          other;
        bit          all_wrapped;
        int          passed;
        int          failed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("wrap_limit=%d", wrap_limit))
            wrap_limit = 3000000;
        state = 32'(seed) * 32'h9E37_79B9 | 32'd1;
        $display("COUNT=%0d AMOUNT=%0d seed=%0d", COUNT, AMOUNT, seed);

        for (int i = 0; i < CHECKS; i++) begin
            reads[i]  = 0;
            errors[i] = 0;
        end
        for (int c = 0; c < COUNT; c++)
            read_wrapped[c] = 1'b0;
        head           = 0;
        tail           = 0;
        outstanding    = 0;
        latency        = -1;
        latency_errors = 0;
        missing        = 0;
        spurious       = 0;
        unknown        = 0;
        messages       = 0;
        near_top       = 0;
        cycle          = 0;
        last_read      = -10;
        started        = 1'b0;
        reset          = 1'b1;
        read_request   = 1'b0;
        read_index     = '0;

        // Power-on reset
        check = CHECK_RESET;
        repeat (4) begin
            random_events(60);
            step();
        end
        reset = 1'b0;
        random_events(0);
        request(below(COUNT));
        step();
        sweep(0);

        // One-cycle reset with maximum events around it
        traffic(200, 50, 100, -1);
        drain(50);
        reset = 1'b1;
        random_events(100);
        step();
        reset = 1'b0;
        for (int c = 0; c < COUNT; c++) begin
            event_valid[c]  = 1'b1;
            event_amount[c] = '1;
        end
        request(below(COUNT));
        step();
        sweep(30);

        // Random subsets and amounts
        check = CHECK_RANDOM;
        traffic(2000, 3, 100, -1);
        traffic(2000, 25, 100, -1);
        traffic(2000, 60, 100, -1);
        traffic(2000, 100, 100, -1);
        traffic(2000, 40, 30, -1);
        sweep(50);

        // One counter hammered at the maximum amount. The last two runs read
        // only another counter, so the hammered one is never folded by a read.
        check  = CHECK_HAMMER;
        target = below(COUNT);
        other  = (target + 1) % COUNT;
        traffic(4000, 0, 100, 0, 0, 75);
        traffic(4000, 20, 100, COUNT - 1, COUNT - 1, 75);
        traffic(4000, 100, 100, target, target, 75);
        traffic(4000, 0, 100, target, other, 100);
        sweep(0);
        traffic(4000, 0, 100, EVERY, other, 100);
        sweep(0);

        // Wrap: every counter takes the maximum amount in every cycle until
        // each has passed 2^32, with reads at the full rate throughout.
        check  = CHECK_WRAP;
        needed = ((64'd1 << 32) + 64'((1 << AMOUNT) - 2)) / 64'((1 << AMOUNT) - 1);
        if (needed + 1000 > longint'(wrap_limit)) begin
            $display("SKIP %s: needs %0d cycles at AMOUNT=%0d, limit %0d",
                     check_name(CHECK_WRAP), needed, AMOUNT, wrap_limit);
        end else begin
            do begin
                traffic(1000, 0, 100, EVERY);
                all_wrapped = 1'b1;
                for (int c = 0; c < COUNT; c++)
                    all_wrapped &= wrapped[c];
            end while (!all_wrapped);
            traffic(500, 50, 100, -1);
            sweep(50);
        end

        // Reset in the middle of traffic
        check = CHECK_MIDWAY;
        repeat (24) begin
            percent = below(101);
            traffic(50 + below(250), percent, 100, -1);
            reset_pulse(below(3) == 0 ? 2 + below(3) : 1, percent);
            random_events(percent);
            request(below(COUNT));
            step();
            sweep(percent);
        end

        // Final values and quiet outputs
        check = CHECK_FINAL;
        drain(0);
        sweep(0);
        repeat (20) begin
            random_events(0);
            step();
        end

        // --------------------------------------------------------------------
        // Verdicts
        // --------------------------------------------------------------------

        passed = 0;
        failed = 0;
        for (int i = 0; i < CHECKS; i++) begin
            if (i == CHECK_WRAP && reads[i] == 0 && needed + 1000 > longint'(wrap_limit))
                continue;
            if (reads[i] == 0) begin
                $display("FAIL %s: no read was answered", check_name(i));
                failed++;
            end else if (errors[i] != 0) begin
                $display("FAIL %s: %0d of %0d reads wrong", check_name(i), errors[i], reads[i]);
                failed++;
            end else if (i == CHECK_WRAP && wrapped_counters() != COUNT) begin
                $display("FAIL %s: only %0d of %0d counters read after wrapping",
                         check_name(i), wrapped_counters(), COUNT);
                failed++;
            end else begin
                $display("PASS %s (%0d reads)", check_name(i), reads[i]);
                passed++;
            end
        end
        if (needed + 1000 <= longint'(wrap_limit))
            $display("wrap: %0d reads within 2^20 below 2^32", near_top);

        if (latency < 1 || latency > MAX_LATENCY || latency_errors + missing + spurious + unknown != 0) begin
            $display("FAIL read latency fixed and at most %0d: latency %0d, %0d late or early, %0d missing, %0d spurious, %0d unknown",
                     MAX_LATENCY, latency, latency_errors, missing, spurious, unknown);
            failed++;
        end else begin
            $display("PASS read latency fixed and at most %0d (%0d cycles)", MAX_LATENCY, latency);
            passed++;
        end

        $display("END %0d cycles, %0d checks passed, %0d failed", cycle, passed, failed);
        $finish;
    end

endmodule
