// ============================================================================
// sdram_board.sv
// SDRAM model behind the pad and board delays
// ============================================================================

module sdram_board (
    input  wire        sdram_clk,
    input  wire        sdram_cke,
    input  wire        sdram_cs_n,
    input  wire        sdram_ras_n,
    input  wire        sdram_cas_n,
    input  wire        sdram_we_n,
    input  wire [1:0]  sdram_ba,
    input  wire [12:0] sdram_a,
    inout  wire [15:0] sdram_dq,
    input  wire [1:0]  sdram_dqm
);

    timeunit 1ns;
    timeprecision 1ps;

    // Nominal delays of the SDRAM timing budget: the clock edge reaches the
    // part 7.8 ns after the clk_mem edge, commands and write data 3.1 ns after
    // it, and read data reaches the capture registers 1.0 ns after leaving the
    // part. Without them the capture registers would sample read data outside
    // its valid window.
    localparam realtime SDRAM_CLOCK_DELAY   = 2.8;
    localparam realtime SDRAM_COMMAND_DELAY = 3.1;
    localparam realtime SDRAM_READ_DELAY    = 1.0;

    logic        memory_clk;
    logic        memory_cke;
    logic        memory_cs_n;
    logic        memory_ras_n;
    logic        memory_cas_n;
    logic        memory_we_n;
    logic [1:0]  memory_ba;
    logic [12:0] memory_a;
    logic [1:0]  memory_dqm;
    wire  [15:0] memory_dq;
    logic [15:0] memory_write_data;
    logic        memory_write_drive;
    logic        pin_read_drive;
    logic [15:0] pin_read_data;

    initial begin
        memory_clk         = 1'b0;
        memory_cke         = 1'b0;
        {memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n} = 4'hF;
        memory_ba          = '0;
        memory_a           = '0;
        memory_dqm         = '0;
        memory_write_data  = '0;
        memory_write_drive = 1'b0;
        pin_read_drive     = 1'b0;
        pin_read_data      = '0;
    end

    always @(sdram_clk)
        memory_clk <= #SDRAM_CLOCK_DELAY sdram_clk;

    always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
        {memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm}
            <= #SDRAM_COMMAND_DELAY
            {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

    always @(sdram_dq)
        memory_write_data <= #SDRAM_COMMAND_DELAY sdram_dq;

    always @(memory.model_drive, memory.drive_value) begin
        pin_read_drive <= #SDRAM_READ_DELAY memory.model_drive;
        pin_read_data  <= #SDRAM_READ_DELAY memory.drive_value;
    end

    assign sdram_dq  = pin_read_drive ? pin_read_data : 16'bz;
    assign memory_dq = memory_write_drive ? memory_write_data : 16'bz;

    // The controller's DQ enable is not a pin, so the drive level that the
    // model checks is rebuilt from the WRITE commands. It rises with the
    // command and falls half a cycle after the burst's eighth data edge.
    wire memory_write_command = memory_cke && !memory_cs_n && memory_ras_n && !memory_cas_n && !memory_we_n;
    int  write_edges_left;
    int  write_generation;

    initial begin
        write_edges_left = 0;
        write_generation = 0;
    end

    always @(posedge memory_write_command) begin
        memory_write_drive = 1'b1;
        write_generation++;
    end

    always @(posedge memory_clk) begin
        if (memory_write_command)
            write_edges_left = 8;
        if (write_edges_left > 0) begin
            write_edges_left--;
            if (write_edges_left == 0) begin
                automatic int generation = write_generation;
                fork
                    begin
                        #5.0;
                        if (write_generation == generation)
                            memory_write_drive = 1'b0;
                    end
                join_none
            end
        end
    end

    sdram_model memory (
        .clk              (memory_clk),
        .cke              (memory_cke),
        .cs_n             (memory_cs_n),
        .ras_n            (memory_ras_n),
        .cas_n            (memory_cas_n),
        .we_n             (memory_we_n),
        .ba               (memory_ba),
        .a                (memory_a),
        .dq               (memory_dq),
        .dqm              (memory_dqm),
        .controller_drive (memory_write_drive)
    );

endmodule
