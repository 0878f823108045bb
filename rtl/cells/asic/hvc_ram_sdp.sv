// ============================================================================
// hvc_ram_sdp.sv
// Behavioural simple dual-port SRAM macro
// ============================================================================

module hvc_ram_sdp #(
    parameter int WIDTH         = 32,
    parameter int DEPTH         = 512,
    parameter int MASK_BITS     = 1,
    parameter     INIT_FILE     = "",
    parameter     INIT_PLUSARG  = "",
    // mapping hints of the FPGA library, no effect on the macro
    /* verilator lint_off UNUSEDPARAM */
    parameter bit READ_ALWAYS   = 1'b0,
    parameter     STYLE         = "auto"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                     clock,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [MASK_BITS-1:0]     write_mask,
    input  logic                     read_enable,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    localparam int LANE = WIDTH / MASK_BITS;

    logic [WIDTH-1:0] memory [DEPTH];

    // The macro powers up with random contents.  Simulation fills it with a
    // fixed pattern unless an image is given, so no test relies on zeros.
    initial begin
        for (int row = 0; row < DEPTH; row++)
            memory[row] = WIDTH'({(WIDTH + 31) / 32 {32'hA5C3_5A3C ^ row}});
        if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
        begin
            string image;
            if (INIT_PLUSARG != "" && $value$plusargs({INIT_PLUSARG, "=%s"}, image))
                $readmemh(image, memory);
        end
    end

    always_ff @(posedge clock) begin
        for (int lane = 0; lane < MASK_BITS; lane++)
            if (write_enable && write_mask[lane])
                memory[write_address][lane*LANE +: LANE] <= write_data[lane*LANE +: LANE];
    end

    always_ff @(posedge clock)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
