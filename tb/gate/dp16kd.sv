// ============================================================================
// dp16kd.sv
// Behavioural ECP5 DP16KD block RAM for netlist simulation
// ============================================================================

// The yosys ECP5 library lists DP16KD as a black box, so the netlist test
// brings its own model. It covers the modes that synthesis emits: both ports
// of one width (1, 2, 4, 9 or 18), or 36 bits written on port A and read on
// port B, byte enables on the low address bits. The output register
// (REGMODE "OUTREG") is modelled for the widths up to 18.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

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
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    function automatic logic [2:0] decode(string text);
        return {text[2] == "1", text[3] == "1", text[4] == "1"};
    endfunction

    function automatic logic [319:0] initval(int index);
        case (index)
             0: initval = INITVAL_00;
             1: initval = INITVAL_01;
             2: initval = INITVAL_02;
             3: initval = INITVAL_03;
             4: initval = INITVAL_04;
             5: initval = INITVAL_05;
             6: initval = INITVAL_06;
             7: initval = INITVAL_07;
             8: initval = INITVAL_08;
             9: initval = INITVAL_09;
            10: initval = INITVAL_0A;
            11: initval = INITVAL_0B;
            12: initval = INITVAL_0C;
            13: initval = INITVAL_0D;
            14: initval = INITVAL_0E;
            15: initval = INITVAL_0F;
            16: initval = INITVAL_10;
            17: initval = INITVAL_11;
            18: initval = INITVAL_12;
            19: initval = INITVAL_13;
            20: initval = INITVAL_14;
            21: initval = INITVAL_15;
            22: initval = INITVAL_16;
            23: initval = INITVAL_17;
            24: initval = INITVAL_18;
            25: initval = INITVAL_19;
            26: initval = INITVAL_1A;
            27: initval = INITVAL_1B;
            28: initval = INITVAL_1C;
            29: initval = INITVAL_1D;
            30: initval = INITVAL_1E;
            31: initval = INITVAL_1F;
            32: initval = INITVAL_20;
            33: initval = INITVAL_21;
            34: initval = INITVAL_22;
            35: initval = INITVAL_23;
            36: initval = INITVAL_24;
            37: initval = INITVAL_25;
            38: initval = INITVAL_26;
            39: initval = INITVAL_27;
            40: initval = INITVAL_28;
            41: initval = INITVAL_29;
            42: initval = INITVAL_2A;
            43: initval = INITVAL_2B;
            44: initval = INITVAL_2C;
            45: initval = INITVAL_2D;
            46: initval = INITVAL_2E;
            47: initval = INITVAL_2F;
            48: initval = INITVAL_30;
            49: initval = INITVAL_31;
            50: initval = INITVAL_32;
            51: initval = INITVAL_33;
            52: initval = INITVAL_34;
            53: initval = INITVAL_35;
            54: initval = INITVAL_36;
            55: initval = INITVAL_37;
            56: initval = INITVAL_38;
            57: initval = INITVAL_39;
            58: initval = INITVAL_3A;
            59: initval = INITVAL_3B;
            60: initval = INITVAL_3C;
            61: initval = INITVAL_3D;
            62: initval = INITVAL_3E;
            63: initval = INITVAL_3F;
            default: initval = '0;
        endcase
        return initval;
    endfunction

    localparam bit REGISTER_A = REGMODE_A == "OUTREG";
    localparam bit REGISTER_B = REGMODE_B == "OUTREG";

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B ||
            !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") ||
            !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
            (WIDE && (REGISTER_A || REGISTER_B)) ||
            !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 ||
              DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
            $fatal(1, "%m: widths %0d/%0d or output registers %s/%s are not modelled", DATA_WIDTH_A,
                   DATA_WIDTH_B, REGMODE_A, REGMODE_B);
    end

    // ------------------------------------------------------------------------
    // Array: 1024 rows of 18 bits, INITVAL rows in slots of 20 bits
    // ------------------------------------------------------------------------

    logic [17:0] rows [1024];

    initial
        for (int index = 0; index < 64; index++) begin
            logic [319:0] line;
            line = initval(index);
            for (int slot = 0; slot < 16; slot++)
                rows[index * 16 + slot] = line[slot * 20 +: 18];
        end

    // Narrow units sit in the eight data bits of each nine-bit half, so a
    // word of width 1, 2 or 4 never touches bits 8 and 17.
    function automatic int bit_position(int width, int unit);
        int per_half;
        if (width >= 9)
            return unit * width;
        per_half = 8 / width;
        return (unit / (2 * per_half)) * 18 + ((unit / per_half) % 2) * 9 + (unit % per_half) * width;
    endfunction

    function automatic int unit_of(int width, logic [13:0] address);
        case (width)
            1:       return int'(address);
            2:       return int'(address[13:1]);
            4:       return int'(address[13:2]);
            9:       return int'(address[13:3]);
            18:      return int'(address[13:4]);
            default: return int'(address[13:5]);
        endcase
    endfunction

    function automatic logic [35:0] read_unit(int width, int unit);
        logic [35:0] value;
        int          position;
        value    = '0;
        position = bit_position(width, unit);
        for (int i = 0; i < width; i++)
            value[i] = rows[(position + i) / 18][(position + i) % 18];
        return value;
    endfunction

    // Byte enables select nine-bit lanes in the 18- and 36-bit modes.
    task automatic write_unit(int width, int unit, logic [35:0] value, logic [3:0] enables);
        int position;
        position = bit_position(width, unit);
        for (int i = 0; i < width; i++)
            if (width < 18 || enables[i / 9])
                rows[(position + i) / 18][(position + i) % 18] <= value[i];
    endtask

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic [13:0] address_a;
    logic [13:0] address_b;
    logic [17:0] data_a;
    logic [17:0] data_b;
    logic [17:0] out_a;
    logic [17:0] out_b;
    logic [17:0] register_a;
    logic [17:0] register_b;
    logic        clock_a;
    logic        clock_b;
    logic        select_a;
    logic        select_b;
    logic [35:0] wide_read;
    logic [35:0] read_a;
    logic [35:0] read_b;

    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
    assign clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
    assign select_a  = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    assign select_b  = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        REGISTER_A ? register_a : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        REGISTER_B ? register_b : out_b;

    initial begin
        out_a      = '0;
        out_b      = '0;
        register_a = '0;
        register_b = '0;
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // The register takes the array output of the previous read under its own
    // clock enable, and the port reset clears it like the array output.
    logic async_reset_a;
    logic async_reset_b;

    assign async_reset_a = RESETMODE == "ASYNC" && RSTA;
    assign async_reset_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || RSTA)
            register_a <= '0;
        else if (OCEA)
            register_a <= out_a;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || RSTB)
            register_b <= '0;
        else if (OCEB)
            register_b <= out_b;

    // Array writes are nonblocking, so a read in the same time step sees the
    // old contents, as the RTL RAM model does.
    always @(posedge clock_a or posedge RSTA)
        if (RSTA && RESETMODE == "ASYNC") begin
            out_a <= '0;
        end else if (CEA && select_a) begin
            if (WIDE) begin
                if (WEA)
                    write_unit(36, unit_of(36, address_a), {data_b, data_a}, address_a[3:0]);
            end else begin
                if (RSTA)
                    out_a <= '0;
                else if (!WEA || WRITEMODE_A == "READBEFOREWRITE") begin
                    read_a = read_unit(DATA_WIDTH_A, unit_of(DATA_WIDTH_A, address_a));
                    out_a  <= read_a[17:0];
                end
                else if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= data_a;
                if (WEA)
                    write_unit(DATA_WIDTH_A, unit_of(DATA_WIDTH_A, address_a), {18'h0, data_a},
                               {2'b00, DATA_WIDTH_A == 18 ? address_a[1:0] : 2'b11});
            end
        end

    always @(posedge clock_b or posedge RSTB)
        if (RSTB && RESETMODE == "ASYNC") begin
            out_b <= '0;
            if (WIDE) out_a <= '0;
        end else if (CEB && select_b) begin
            if (WIDE) begin
                wide_read = read_unit(36, unit_of(36, address_b));
                out_a     <= wide_read[17:0];
                out_b     <= wide_read[35:18];
            end else begin
                if (RSTB)
                    out_b <= '0;
                else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") begin
                    read_b = read_unit(DATA_WIDTH_B, unit_of(DATA_WIDTH_B, address_b));
                    out_b  <= read_b[17:0];
                end
                else if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= data_b;
                if (WEB)
                    write_unit(DATA_WIDTH_B, unit_of(DATA_WIDTH_B, address_b), {18'h0, data_b},
                               {2'b00, DATA_WIDTH_B == 18 ? address_b[1:0] : 2'b11});
            end
        end

endmodule

// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on DECLFILENAME
