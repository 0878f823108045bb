// ============================================================================
// counter_file_reference.sv
// Behavioural counter file with selectable faults
// ============================================================================

`timescale 1ns / 1ps

// The plusarg +fault=N selects one wrong behaviour, so that the testbench
// can be seen to fail:
//   0  none
//   1  read misses the events of its own request cycle
//   2  events in a reset cycle are counted
//   3  top bit of every amount is dropped
//   4  counters saturate instead of wrapping
//   5  reads of odd counters take one cycle longer
//   6  event on the counter being read is lost
//   7  request during a read in flight is dropped
//   8  last counter loses its event when every counter has one
//   9  read in the first cycle after reset sees the old value

module counter_file_reference #(
    parameter int COUNT   = 11,
    parameter int AMOUNT  = 11,
    parameter int LATENCY = 2,
    localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
    input  logic                          clock,
    input  logic                          reset,
    input  logic [COUNT-1:0]              event_valid,
    input  logic [COUNT-1:0][AMOUNT-1:0]  event_amount,
    input  logic                          read_request,
    input  logic [INDEX_BITS-1:0]         read_index,
    output logic                          read_done,
    output logic [31:0]                   read_value
);

    localparam int DEPTH = 6;

    int fault;

    initial
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;

    logic [31:0] counter     [COUNT];
    logic [31:0] stale       [COUNT];
    logic [31:0] next_value  [COUNT];
    logic        after_reset;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_comb begin
        for (int c = 0; c < COUNT; c++) begin
            logic [AMOUNT-1:0] amount;
            logic [32:0]       sum;
            amount = event_amount[c];
            if (fault == 3)
                amount[AMOUNT-1] = 1'b0;
            if (!event_valid[c])
                amount = '0;
            if (fault == 6 && read_request && read_index == INDEX_BITS'(c))
                amount = '0;
            if (fault == 8 && c == COUNT - 1 && COUNT > 1 && &event_valid)
                amount = '0;
            sum = {1'b0, counter[c]} + 33'(amount);
            next_value[c] = (fault == 4 && sum[32]) ? 32'hFFFF_FFFF : sum[31:0];
        end
    end

    always_ff @(posedge clock) begin
        after_reset <= reset;
        for (int c = 0; c < COUNT; c++) begin
            if (reset) begin
                counter[c] <= (fault == 2 && event_valid[c]) ? 32'(event_amount[c]) : 32'd0;
                stale[c]   <= counter[c];
            end else begin
                counter[c] <= next_value[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] stage_valid;
    logic [DEPTH-1:0] stage_long;
    logic [31:0]      stage_value [DEPTH];
    logic             accepted;
    logic [31:0]      sampled;

    localparam logic [DEPTH-1:0] IN_FLIGHT = DEPTH'((1 << (LATENCY - 1)) - 1);

    assign accepted = read_request && !reset && !(fault == 7 && |(stage_valid & IN_FLIGHT));

    always_comb begin
        sampled = next_value[read_index];
        if (fault == 1)
            sampled = counter[read_index];
        if (fault == 9 && after_reset)
            sampled = stale[read_index];
    end

    always_ff @(posedge clock) begin
        stage_valid    <= {stage_valid[DEPTH-2:0], accepted};
        stage_long     <= {stage_long[DEPTH-2:0], fault == 5 && read_index[0]};
        stage_value[0] <= sampled;
        for (int s = 1; s < DEPTH; s++)
            stage_value[s] <= stage_value[s-1];
        if (reset) begin
            stage_valid <= '0;
            stage_long  <= '0;
        end
    end

    always_comb begin
        read_done  = stage_valid[LATENCY-1] && !stage_long[LATENCY-1];
        read_value = stage_value[LATENCY-1];
        if (stage_valid[LATENCY] && stage_long[LATENCY]) begin
            read_done  = 1'b1;
            read_value = stage_value[LATENCY];
        end
    end

endmodule
