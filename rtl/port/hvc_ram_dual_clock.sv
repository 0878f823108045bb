// ============================================================================
// hvc_ram_dual_clock.sv
// Two-clock simple dual-port RAM for EBR
// ============================================================================

module hvc_ram_dual_clock #(
    parameter int WIDTH           = 32,
    parameter int DEPTH           = 1024,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                     write_clock,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,

    input  logic                     read_clock,
    input  logic                     read_enable,
    input  logic                     read_output_enable,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    if (!OUTPUT_REGISTER) begin : inferred

        // The FIFO pointers never let a word be read while it is written.
        (* no_rw_check *)
        logic [WIDTH-1:0] memory [DEPTH];

        always_ff @(posedge write_clock)
            if (write_enable)
                memory[write_address] <= write_data;

        always_ff @(posedge read_clock)
            if (read_enable)
                read_data <= memory[read_address];

        logic unused;
        assign unused = read_output_enable;

    end else begin : registered

        // --------------------------------------------------------------------
        // EBR with output register
        // --------------------------------------------------------------------

        // Synthesis does not use the EBR output register for an inferred
        // RAM, so the blocks are instantiated. read_enable loads the array
        // latch and read_output_enable the output register behind it, which
        // gives a read latency of two.
`ifdef SYNTHESIS
        localparam int BLOCKS = (WIDTH + 17) / 18;

        logic [9:0]           write_row;
        logic [9:0]           read_row;
        logic [18*BLOCKS-1:0] write_word;
        // padding bits above WIDTH are not read
        /* verilator lint_off UNUSEDSIGNAL */
        logic [18*BLOCKS-1:0] read_word;
        /* verilator lint_on UNUSEDSIGNAL */

        assign write_row  = 10'(write_address);
        assign read_row   = 10'(read_address);
        assign write_word = (18 * BLOCKS)'(write_data);
        assign read_data  = read_word[WIDTH-1:0];

        if (DEPTH > 1024) begin : too_deep
            $error("hvc_ram_dual_clock: OUTPUT_REGISTER needs DEPTH of at most 1024");
        end

        for (genvar block = 0; block < BLOCKS; block++) begin : column
            logic [17:0] data_in;
            logic [17:0] data_out;

            assign data_in                   = write_word[18*block +: 18];
            assign read_word[18*block +: 18] = data_out;

            // Port A writes and port B reads, both 1024 x 18. The two
            // low address bits of port A are its byte enables.
            DP16KD #(
                .DATA_WIDTH_A        (18),
                .DATA_WIDTH_B        (18),
                .REGMODE_A           ("NOREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .GSR                 ("DISABLED")
            ) memory (
                .CLKA  (write_clock),
                .CEA   (write_enable),
                .OCEA  (1'b1),
                .WEA   (write_enable),
                .RSTA  (1'b0),
                .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (write_row[9]), .ADA12 (write_row[8]), .ADA11 (write_row[7]),
                .ADA10 (write_row[6]), .ADA9  (write_row[5]), .ADA8  (write_row[4]),
                .ADA7  (write_row[3]), .ADA6  (write_row[2]), .ADA5  (write_row[1]),
                .ADA4  (write_row[0]), .ADA3  (1'b0),         .ADA2  (1'b0),
                .ADA1  (1'b1),         .ADA0  (1'b1),
                .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]),
                .DIA14 (data_in[14]), .DIA13 (data_in[13]), .DIA12 (data_in[12]),
                .DIA11 (data_in[11]), .DIA10 (data_in[10]), .DIA9  (data_in[9]),
                .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
                .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),
                .DIA2  (data_in[2]),  .DIA1  (data_in[1]),  .DIA0  (data_in[0]),

                .CLKB  (read_clock),
                .CEB   (read_enable),
                .OCEB  (read_output_enable),
                .WEB   (1'b0),
                .RSTB  (1'b0),
                .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (read_row[9]), .ADB12 (read_row[8]), .ADB11 (read_row[7]),
                .ADB10 (read_row[6]), .ADB9  (read_row[5]), .ADB8  (read_row[4]),
                .ADB7  (read_row[3]), .ADB6  (read_row[2]), .ADB5  (read_row[1]),
                .ADB4  (read_row[0]), .ADB3  (1'b0),        .ADB2  (1'b0),
                .ADB1  (1'b0),        .ADB0  (1'b0),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
                .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0),
                .DIB7  (1'b0), .DIB6  (1'b0), .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
                .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]),
                .DOB14 (data_out[14]), .DOB13 (data_out[13]), .DOB12 (data_out[12]),
                .DOB11 (data_out[11]), .DOB10 (data_out[10]), .DOB9  (data_out[9]),
                .DOB8  (data_out[8]),  .DOB7  (data_out[7]),  .DOB6  (data_out[6]),
                .DOB5  (data_out[5]),  .DOB4  (data_out[4]),  .DOB3  (data_out[3]),
                .DOB2  (data_out[2]),  .DOB1  (data_out[1]),  .DOB0  (data_out[0]),
                .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (),
                .DOA11 (), .DOA10 (), .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (),
                .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (), .DOA1  (), .DOA0  ()
            );
        end
`else
        logic [WIDTH-1:0] memory [DEPTH];
        logic [WIDTH-1:0] latch;

        always_ff @(posedge write_clock)
            if (write_enable)
                memory[write_address] <= write_data;

        always_ff @(posedge read_clock) begin
            if (read_enable)
                latch <= memory[read_address];
            if (read_output_enable)
                read_data <= latch;
        end
`endif

    end

endmodule

`ifdef SYNTHESIS
// ----------------------------------------------------------------------------
// DP16KD port list for elaboration
// ----------------------------------------------------------------------------

// The installed black-box list used by the synthesis script lacks DP16KD,
// so its pins are declared here. synth_ecp5 replaces this declaration with
// its own cell when it reads the ECP5 library.
// verilator lint_off DECLFILENAME
// verilator lint_off UNDRIVEN
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
(* blackbox *)
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter GSR                 = "ENABLED"
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                 DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                 ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                 DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                 DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                 ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                 DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNDRIVEN
// verilator lint_on DECLFILENAME
`endif
