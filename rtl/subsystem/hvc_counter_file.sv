// ============================================================================
// hvc_counter_file.sv
// Event counters held in RAM with small pending accumulators
// ============================================================================

module hvc_counter_file #(
    parameter  int COUNT      = 8,
    parameter  int AMOUNT     = 1,
    localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
    input  logic                         clock,
    input  logic                         reset,

    input  logic [COUNT-1:0]             event_valid,
    input  logic [COUNT-1:0][AMOUNT-1:0] event_amount,

    input  logic                         read_request,
    input  logic [INDEX_BITS-1:0]        read_index,
    output logic                         read_done,
    output logic [31:0]                  read_value
);

    localparam int DEPTH = 1 << INDEX_BITS;

    // A counter is folded into RAM at least every 2 x COUNT cycles: the
    // rotation moves in every cycle without a read, and reads are never in
    // adjacent cycles. A fold takes the cycle's own event as well, so the
    // pending width covers 2 x COUNT maximum amounts.
    localparam longint LARGEST = 2 * longint'(COUNT) * ((longint'(1) << AMOUNT) - 1);
    localparam int     PENDING = $clog2(LARGEST + 1);

    // ------------------------------------------------------------------------
    // Fold selection
    // ------------------------------------------------------------------------

    logic [INDEX_BITS-1:0] rotation;
    logic [INDEX_BITS-1:0] fold_index;

    // A read takes the fold slot of its own cycle and holds the rotation.
    assign fold_index = read_request ? read_index : rotation;

    always_ff @(posedge clock)
        if (reset)
            rotation <= '0;
        else if (!read_request)
            rotation <= rotation == INDEX_BITS'(COUNT - 1) ? '0 : rotation + 1'b1;

    // ------------------------------------------------------------------------
    // Pending accumulators
    // ------------------------------------------------------------------------

    logic [COUNT-1:0][PENDING-1:0] pending;
    logic [COUNT-1:0][PENDING-1:0] pending_next;
    logic [COUNT-1:0]              written;
    logic [PENDING-1:0]            fold_amount;
    logic                          fold_written;

    always_comb
        for (int index = 0; index < COUNT; index++)
            pending_next[index] = pending[index]
                                + (event_valid[index] ? PENDING'(event_amount[index]) : '0);

    always_ff @(posedge clock)
        for (int index = 0; index < COUNT; index++)
            if (reset || fold_index == INDEX_BITS'(index)) pending[index] <= '0;
            else                                           pending[index] <= pending_next[index];

    // Nothing clears the RAM, so a counter reads as zero until its first fold.
    always_ff @(posedge clock)
        for (int index = 0; index < COUNT; index++)
            if (reset)                                  written[index] <= 1'b0;
            else if (fold_index == INDEX_BITS'(index))  written[index] <= 1'b1;

    always_comb begin
        fold_amount  = '0;
        fold_written = 1'b0;
        for (int index = 0; index < COUNT; index++)
            if (fold_index == INDEX_BITS'(index)) begin
                fold_amount  = pending_next[index];
                fold_written = written[index];
            end
    end

    // ------------------------------------------------------------------------
    // Counter RAM and fold adder
    // ------------------------------------------------------------------------

    logic [31:0] memory [DEPTH];
    logic [31:0] fold_base;
    logic [31:0] fold_total;

    assign fold_base  = fold_written ? memory[fold_index] : 32'h0;
    assign fold_total = fold_base + 32'(fold_amount);

    always_ff @(posedge clock)
        memory[fold_index] <= fold_total;

    // ------------------------------------------------------------------------
    // Read answer
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) read_done <= 1'b0;
        else       read_done <= read_request;

    always_ff @(posedge clock)
        if (read_request)
            read_value <= fold_total;

endmodule
