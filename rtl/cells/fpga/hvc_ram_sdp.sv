// ============================================================================
// hvc_ram_sdp.sv
// Simple dual-port RAM mapped onto ECP5 EBR
// ============================================================================

module hvc_ram_sdp #(
    parameter int WIDTH         = 32,
    parameter int DEPTH         = 512,
    parameter int MASK_BITS     = 1,
    parameter     INIT_FILE     = "",
    parameter bit READ_ALWAYS   = 1'b0,
    /* verilator lint_off UNUSEDPARAM */
    parameter     INIT_PLUSARG  = "",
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

    // Units never read a word in the cycle it is written, so the collision is
    // left undefined and no bypass logic is built.  STYLE "block" keeps a
    // small memory in EBR, which yosys would otherwise put in LUTs.
    (* no_rw_check, ram_style = STYLE *)
    logic [WIDTH-1:0] memory [DEPTH];

    // Contents come from the image file at configuration.  In simulation a
    // plusarg naming another image replaces it, so one build serves every test.
    initial begin
        if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
`ifndef SYNTHESIS
        begin
            string image;
            if (INIT_PLUSARG != "" && $value$plusargs({INIT_PLUSARG, "=%s"}, image))
                $readmemh(image, memory);
        end
`endif
    end

    always_ff @(posedge clock) begin
        for (int lane = 0; lane < MASK_BITS; lane++)
            if (write_enable && write_mask[lane])
                memory[write_address][lane*LANE +: LANE] <= write_data[lane*LANE +: LANE];
    end

    // READ_ALWAYS ties the EBR clock enable high, so that a late read enable
    // reaches no EBR pin.  The output then changes in every cycle and must be
    // taken in the cycle after its read.
    always_ff @(posedge clock)
        if (read_enable || READ_ALWAYS)
            read_data <= memory[read_address];

`ifndef SYNTHESIS
    // EBR gives undefined data on a collision, so a testbench can make one fatal.
    bit collision_check;
    initial collision_check = $test$plusargs("ram_collision_check");

    always_ff @(posedge clock)
        if (collision_check && read_enable && write_enable && read_address == write_address)
            $error("%m: read and write of address %0d in one cycle", read_address);
`endif

endmodule
