// ============================================================================
// tb_register_fabric.sv
// Register fabric and slow divider through resets
// ============================================================================

`timescale 1ns / 1ps

module tb_register_fabric;

    localparam int POWER_RESET  = 4;
    localparam int CORE_RESET   = 16;
    localparam int HELD_CYCLES  = 64;
    localparam int SETTLE       = 16;
    localparam int ACCESS_LIMIT = 300;
    localparam int RUN_LIMIT    = 20000;

    localparam int UNITS = 2;
    localparam logic [UNITS*32-1:0] BASE = {32'h0001_0000, 32'h0000_0000};
    localparam logic [UNITS*32-1:0] SIZE = {32'h0000_0100, 32'h0000_0100};

    localparam logic [3:0] CODE_OK         = 4'd0;
    localparam logic [3:0] CODE_NO_ADDRESS = 4'd3;

    localparam logic [31:0] UNIT0 = 32'h0000_0000;
    localparam logic [31:0] UNIT1 = 32'h0001_0000;
    localparam logic [31:0] UNMAPPED = 32'h0002_0000;

    // ------------------------------------------------------------------------
    // Clock, divider and device under test
    // ------------------------------------------------------------------------

    logic clock;
    logic reset;

    initial clock = 1'b0;
    always #10 clock = ~clock;

    logic                   slow_clock;
    logic                   slow_enable;
    logic                   slow_phase;
    logic                   bus_request;
    logic                   bus_write;
    logic [31:0]            bus_address;
    logic [31:0]            bus_write_data;
    logic                   bus_acknowledge;
    logic [31:0]            bus_read_data;
    logic [3:0]             bus_code;
    logic                   bus_ready;
    logic [UNITS-1:0]       register_select;
    logic                   register_write;
    logic [15:0]            register_address;
    logic [31:0]            register_write_data;
    logic [UNITS-1:0]       register_ready;
    logic [UNITS-1:0][31:0] register_read_data;
    logic [UNITS-1:0]       register_error;

    hvc_slow_divider divider (
        .clock       (clock),
        .reset       (reset),
        .slow_clock  (slow_clock),
        .slow_enable (slow_enable),
        .slow_phase  (slow_phase)
    );

    hvc_register_fabric #(
        .UNITS (UNITS),
        .BASE  (BASE),
        .SIZE  (SIZE)
    ) fabric (
        .clock               (clock),
        .reset               (reset),
        .slow_clock          (slow_clock),
        .slow_enable         (slow_enable),
        .slow_phase          (slow_phase),
        .bus_request         (bus_request),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_acknowledge     (bus_acknowledge),
        .bus_read_data       (bus_read_data),
        .bus_code            (bus_code),
        .bus_ready           (bus_ready),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

    // ------------------------------------------------------------------------
    // Register units
    // ------------------------------------------------------------------------

    // Each unit holds four words and answers two fast cycles after its
    // select. Every cycle with a select is one execution.
    logic [31:0] words      [UNITS][4];
    int          executions [UNITS];
    logic [1:0]  answer_due [UNITS];
    logic [31:0] answer     [UNITS];
    logic        answer_bad [UNITS];

    always @(posedge clock)
        for (int unit = 0; unit < UNITS; unit++) begin
            answer_due[unit] <= {answer_due[unit][0], register_select[unit] === 1'b1};
            if (register_select[unit] === 1'b1) begin
                executions[unit]++;
                answer_bad[unit] <= register_address >= 16'h0010;
                answer[unit]     <= words[unit][register_address[3:2]];
                if (register_write && register_address < 16'h0010)
                    words[unit][register_address[3:2]] <= register_write_data;
            end
        end

    always @*
        for (int unit = 0; unit < UNITS; unit++) begin
            register_ready[unit]     = answer_due[unit][1];
            register_read_data[unit] = answer_due[unit][1] ? answer[unit] : 32'd0;
            register_error[unit]     = answer_due[unit][1] && answer_bad[unit];
        end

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

    function automatic string hex(input logic [31:0] value);
        return $sformatf("0x%08h", value);
    endfunction

    function automatic int total_executions();
        int sum;
        sum = 0;
        for (int unit = 0; unit < UNITS; unit++)
            sum += executions[unit];
        return sum;
    endfunction

    // Fabric outputs and state that a reset must leave known and idle. Each
    // signal is tested on its own, because Icarus reports a concatenation
    // as unknown.
    function automatic string idle_faults();
        string faults;
        faults = "";
        if (bus_acknowledge !== 1'b0)         faults = $sformatf("%s bus_acknowledge=%b", faults, bus_acknowledge);
        if (bus_code !== CODE_OK)             faults = $sformatf("%s bus_code=%h", faults, bus_code);
        if (bus_read_data !== 32'd0)          faults = $sformatf("%s bus_read_data=%h", faults, bus_read_data);
        if (bus_ready !== 1'b0)               faults = $sformatf("%s bus_ready=%b", faults, bus_ready);
        if (register_select !== '0)           faults = $sformatf("%s register_select=%b", faults, register_select);
        if ($isunknown(register_address))     faults = $sformatf("%s register_address=%h", faults, register_address);
        if (fabric.state !== 2'd0)            faults = $sformatf("%s state=%b", faults, fabric.state);
        if (fabric.active_unit !== '0)        faults = $sformatf("%s active_unit=%b", faults, fabric.active_unit);
        if (fabric.wait_count !== '0)         faults = $sformatf("%s wait_count=%b", faults, fabric.wait_count);
        if (fabric.request_seen_low !== 1'b0) faults = $sformatf("%s request_seen_low=%b", faults, fabric.request_seen_low);
        if (fabric.response_held !== 1'b0)    faults = $sformatf("%s response_held=%b", faults, fabric.response_held);
        if (faults != "")
            faults = faults.substr(1, faults.len() - 1);
        return faults;
    endfunction

    function automatic void idle_verdict(input string name, input string detail);
        string faults;
        faults = idle_faults();
        if (faults == "")
            verdict(1'b1, name, detail);
        else
            verdict(1'b0, name, faults);
    endfunction

    // ------------------------------------------------------------------------
    // Host bridge side
    // ------------------------------------------------------------------------

    // Four-phase access as the bridge makes it, with inputs changed at the
    // falling edge
    int unsigned cycle;
    always @(posedge clock) cycle <= cycle + 1;

    task automatic raise(input bit write, input logic [31:0] address, input logic [31:0] data);
        bus_write      = write;
        bus_address    = address;
        bus_write_data = data;
        bus_request    = 1'b1;
    endtask

    task automatic complete(output logic [3:0] code, output logic [31:0] value, output bit answered);
        int waited;
        waited = 0;
        while (bus_acknowledge !== 1'b1 && waited < ACCESS_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        answered = bus_acknowledge === 1'b1;
        code     = bus_code;
        value    = bus_read_data;
        bus_request = 1'b0;
        waited = 0;
        while (bus_acknowledge !== 1'b0 && waited < ACCESS_LIMIT) begin
            @(negedge clock);
            waited++;
        end
        answered = answered && bus_acknowledge === 1'b0;
    endtask

    task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                          output logic [3:0] code, output logic [31:0] value, output bit answered);
        @(negedge clock);
        raise(write, address, data);
        complete(code, value, answered);
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    logic [3:0]  code;
    logic [31:0] value;
    bit          answered;
    int          errors;
    int          executed;
    int          acknowledged;
    bit          watching;

    always @(negedge clock)
        if (watching && bus_acknowledge !== 1'b0)
            acknowledged++;

    // A core reset of CORE_RESET cycles; raise_at is the reset cycle in which
    // a write to unit 1 is raised and held, or -1 for none.
    task automatic core_reset(input int raise_at);
        @(negedge clock);
        reset = 1'b1;
        for (int step = 0; step < CORE_RESET; step++) begin
            if (step == raise_at)
                raise(1'b1, UNIT1 + 32'h8, 32'hDEAD_0000 + 32'(step));
            @(negedge clock);
        end
        reset = 1'b0;
    endtask

    // The held request stays up HELD_CYCLES cycles after the reset, then
    // drops, and no unit may see it.
    task automatic hold_request(input string when);
        executed     = total_executions();
        acknowledged = 0;
        watching     = 1'b1;
        repeat (HELD_CYCLES) @(negedge clock);
        bus_request = 1'b0;
        repeat (SETTLE) @(negedge clock);
        watching = 1'b0;
        verdict(total_executions() == executed && acknowledged == 0,
                $sformatf("request raised %s the core reset is not executed", when),
                $sformatf("%0d selects and %0d acknowledged cycles in %0d cycles after the reset",
                          total_executions() - executed, acknowledged, HELD_CYCLES + SETTLE));
        access(1'b0, UNIT1 + 32'h8, '0, code, value, answered);
        verdict(answered && code == CODE_OK && value == 32'h0000_0012,
                $sformatf("access after the request raised %s the core reset is served", when),
                $sformatf("code %h, %s", code, hex(value)));
    endtask

    initial begin
        reset          = 1'b1;
        bus_request    = 1'b0;
        bus_write      = 1'b0;
        bus_address    = '0;
        bus_write_data = '0;
        watching       = 1'b0;
        for (int unit = 0; unit < UNITS; unit++) begin
            executions[unit] = 0;
            answer_due[unit] = '0;
            for (int word = 0; word < 4; word++)
                words[unit][word] = 32'(16 * unit + word);
        end

        // Power-on reset, then an access raised in the first cycle after it
        repeat (POWER_RESET) @(negedge clock);
        idle_verdict("outputs known and idle after the power-on reset",
                     $sformatf("%0d-cycle reset", POWER_RESET));
        reset = 1'b0;

        raise(1'b1, UNIT0 + 32'h4, 32'h1234_5678);
        complete(code, value, answered);
        verdict(answered && code == CODE_OK && executions[0] == 1 && words[0][1] == 32'h1234_5678,
                "write in the first cycle after the power-on reset is served once",
                $sformatf("code %h, %0d executions, word %s", code, executions[0], hex(words[0][1])));

        // Ordinary accesses
        errors = 0;
        access(1'b0, UNIT0 + 32'h4, '0, code, value, answered);
        errors += int'(!answered || code != CODE_OK || value != 32'h1234_5678);
        access(1'b1, UNIT1 + 32'h0, 32'h0BAD_F00D, code, value, answered);
        errors += int'(!answered || code != CODE_OK || words[1][0] != 32'h0BAD_F00D);
        access(1'b0, UNIT1 + 32'h0, '0, code, value, answered);
        errors += int'(!answered || code != CODE_OK || value != 32'h0BAD_F00D);
        access(1'b0, UNIT1 + 32'h2, '0, code, value, answered);
        errors += int'(!answered || code != CODE_NO_ADDRESS);
        access(1'b0, UNIT0 + 32'h20, '0, code, value, answered);
        errors += int'(!answered || code != CODE_NO_ADDRESS);
        verdict(errors == 0 && executions[0] == 3 && executions[1] == 2,
                "accesses after the power-on reset",
                $sformatf("%0d wrong answers, executions %0d and %0d", errors, executions[0],
                          executions[1]));

        // Core reset with a request raised in the cycle before it. The last
        // access left code 3 on the bus.
        access(1'b0, UNMAPPED, '0, code, value, answered);
        @(negedge clock);
        raise(1'b1, UNIT1 + 32'h8, 32'hDEAD_BEEF);
        core_reset(-1);
        idle_verdict("outputs known and idle after a core reset with a request held",
                     $sformatf("%0d-cycle reset, code 3 before it", CORE_RESET));
        hold_request("before");

        // Core reset with a request raised in its middle. The last access
        // left read data on the bus.
        access(1'b0, UNIT0 + 32'h4, '0, code, value, answered);
        core_reset(CORE_RESET / 2);
        idle_verdict("outputs known and idle after a core reset with a request raised in it",
                     $sformatf("%0d-cycle reset, %s read before it", CORE_RESET, hex(value)));
        hold_request("during");

        // Core reset, then reads raised in the first cycle after it
        access(1'b0, UNIT0 + 32'h4, '0, code, value, answered);
        core_reset(-1);
        idle_verdict("outputs known and idle after a core reset", $sformatf("%0d-cycle reset", CORE_RESET));
        executed = executions[0];
        raise(1'b0, UNIT0 + 32'h4, '0);
        complete(code, value, answered);
        verdict(answered && code == CODE_OK && value == 32'h1234_5678 && executions[0] == executed + 1,
                "read in the first cycle after a core reset is served once",
                $sformatf("code %h, %s, %0d executions", code, hex(value), executions[0] - executed));

        verdict(words[1][2] == 32'h0000_0012, "held requests never reached their unit",
                $sformatf("unit 1 word 2 holds %s", hex(words[1][2])));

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
