// ============================================================================
// hvc_coproc_registers.sv
// Coprocessor settings and counters on the register bus
// ============================================================================

module hvc_coproc_registers (
    input  logic          clock,
    input  logic          reset,

    input  logic          register_select,
    input  logic          register_write,
    input  logic [15:0]   register_address,
    input  logic [31:0]   register_write_data,
    output logic          register_ready,
    output logic [31:0]   register_read_data,
    output logic          register_error,

    // Counter events of this cycle
    input  logic          count_request,
    input  logic          count_slot,
    input  logic [3:0]    count_conflicts,
    input  logic [15:0]   count_interlocks,
    input  logic [4:0]    count_slot_corrected,
    input  logic [4:0]    count_slot_uncorrectable,
    input  logic [1:0]    count_read_corrected,
    input  logic [1:0]    count_read_uncorrectable,
    input  logic          count_range,
    input  logic          count_starved,

    // Settings
    output logic [7:0]    header_depth,
    output logic          inject_armed,
    output logic [1:0]    inject_engine,
    output logic [4:0]    inject_word,
    output logic [71:0]   inject_mask,
    input  logic          inject_used,
    input  logic [3:0]    load_done_valid
);

    // ------------------------------------------------------------------------
    // Offsets
    // ------------------------------------------------------------------------

    localparam logic [15:0] HEADER_DEPTH      = 16'h000;
    localparam logic [15:0] INJECT            = 16'h004;
    localparam logic [15:0] REQUESTS          = 16'h010;
    localparam logic [15:0] SLOTS             = 16'h014;
    localparam logic [15:0] BANK_CONFLICTS    = 16'h018;
    localparam logic [15:0] INTERLOCK_STALLS  = 16'h01C;
    localparam logic [15:0] ECC_CORRECTED     = 16'h020;
    localparam logic [15:0] ECC_UNCORRECTABLE = 16'h024;
    localparam logic [15:0] RANGE_ERRORS      = 16'h028;
    localparam logic [15:0] STARVED           = 16'h02C;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic       inject_double;
    logic [7:0] inject_first;
    logic [7:0] inject_second;
    logic       setting_write;
    logic [7:0] depth_written;

    assign setting_write = register_select && register_write;

    // A depth outside 32 to 192 is clamped, and the low three bits are dropped.
    logic [7:0]  depth_low;
    logic [23:0] depth_high;

    assign {depth_high, depth_low} = register_write_data;
    assign depth_written = depth_high != 24'd0 || depth_low > 8'd192 ? 8'd192 :
                           depth_low < 8'd32                         ? 8'd32 : {depth_low[7:3], 3'd0};

    always_ff @(posedge clock)
        if (reset) begin
            header_depth  <= 8'd128;
            inject_armed  <= 1'b0;
            inject_double <= 1'b0;
            inject_engine <= '0;
            inject_word   <= '0;
            inject_first  <= '0;
            inject_second <= '0;
        end else begin
            if (setting_write && register_address == HEADER_DEPTH)
                header_depth <= depth_written;
            if (setting_write && register_address == INJECT) begin
                inject_armed  <= register_write_data[0];
                inject_double <= register_write_data[1];
                inject_engine <= register_write_data[3:2];
                inject_word   <= register_write_data[28:24];
                inject_first  <= register_write_data[15:8];
                inject_second <= register_write_data[23:16];
            end else if (inject_used || load_done_valid[inject_engine]) begin
                // The armed error belongs to the next frame that the chosen
                // loader hands over, whether or not that frame has the word.
                inject_armed <= 1'b0;
            end
        end

    // A bit number above 71 selects no bit.
    always_ff @(posedge clock)
        for (int b = 0; b < 72; b++)
            inject_mask[b] <= inject_first == 8'(b) || (inject_double && inject_second == 8'(b));

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [31:0] requests;
    logic [31:0] slots;
    logic [31:0] bank_conflicts;
    logic [31:0] interlock_stalls;
    logic [31:0] ecc_corrected;
    logic [31:0] ecc_uncorrectable;
    logic [31:0] range_errors;
    logic [31:0] starved;

    always_ff @(posedge clock)
        if (reset) begin
            requests          <= '0;
            slots             <= '0;
            bank_conflicts    <= '0;
            interlock_stalls  <= '0;
            ecc_corrected     <= '0;
            ecc_uncorrectable <= '0;
            range_errors      <= '0;
            starved           <= '0;
        end else begin
            requests          <= requests + 32'(count_request);
            slots             <= slots + 32'(count_slot);
            bank_conflicts    <= bank_conflicts + 32'(count_conflicts);
            interlock_stalls  <= interlock_stalls + 32'(count_interlocks);
            ecc_corrected     <= ecc_corrected + 32'(count_slot_corrected) + 32'(count_read_corrected[0]) +
                                 32'(count_read_corrected[1]);
            ecc_uncorrectable <= ecc_uncorrectable + 32'(count_slot_uncorrectable) +
                                 32'(count_read_uncorrectable[0]) + 32'(count_read_uncorrectable[1]);
            range_errors      <= range_errors + 32'(count_range);
            starved           <= starved + 32'(count_starved);
        end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) begin
            register_ready     <= 1'b0;
            register_read_data <= '0;
            register_error     <= 1'b0;
        end else begin
            register_ready     <= register_select;
            register_error     <= 1'b0;
            register_read_data <= '0;
            if (register_select)
                case (register_address)
                    HEADER_DEPTH:      register_read_data <= {24'd0, header_depth};
                    INJECT:            register_read_data <= {3'd0, inject_word, inject_second, inject_first, 4'd0,
                                                              inject_engine, inject_double, inject_armed};
                    REQUESTS:          register_read_data <= requests;
                    SLOTS:             register_read_data <= slots;
                    BANK_CONFLICTS:    register_read_data <= bank_conflicts;
                    INTERLOCK_STALLS:  register_read_data <= interlock_stalls;
                    ECC_CORRECTED:     register_read_data <= ecc_corrected;
                    ECC_UNCORRECTABLE: register_read_data <= ecc_uncorrectable;
                    RANGE_ERRORS:      register_read_data <= range_errors;
                    STARVED:           register_read_data <= starved;
                    default:           register_error     <= 1'b1;
                endcase
        end

endmodule
