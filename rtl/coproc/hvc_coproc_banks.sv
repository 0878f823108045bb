// ============================================================================
// hvc_coproc_banks.sv
// Eight ECC word banks with corrected word registers
// ============================================================================

module hvc_coproc_banks (
    input  logic                  clock,
    input  logic                  reset,

    input  logic [7:0]            read_enable,
    input  logic [7:0][7:0]       read_row,
    input  logic [7:0]            read_zero,

    input  logic [7:0]            write_enable,
    input  logic [7:0][7:0]       write_row,
    input  logic [7:0][71:0]      write_data,

    output logic [7:0][63:0]      word_data,
    output logic [7:0][63:0]      word_previous,
    output logic [7:0]            word_corrected,
    output logic [7:0]            word_uncorrectable
);

    logic [7:0] read_taken;

    always_ff @(posedge clock)
        if (reset) read_taken <= '0;
        else       read_taken <= read_enable;

    for (genvar bank = 0; bank < 8; bank++) begin : lane

        logic [71:0] stored;
        logic [6:0]  syndrome;
        logic        parity;
        logic [63:0] data;
        logic        corrected;
        logic        uncorrectable;

        hvc_ram_sdp #(
            .WIDTH (72),
            .DEPTH (256)
        ) ram (
            .clock         (clock),
            .write_enable  (write_enable[bank]),
            .write_address (write_row[bank]),
            .write_data    (write_data[bank]),
            .write_mask    (1'b1),
            .read_enable   (read_enable[bank]),
            .read_address  (read_row[bank]),
            .read_data     (stored)
        );

        hvc_coproc_ecc_check check (
            .stored   (stored),
            .syndrome (syndrome),
            .parity   (parity)
        );

        hvc_coproc_ecc_correct correct (
            .raw           (stored[63:0]),
            .syndrome      (syndrome),
            .parity        (parity),
            .data          (data),
            .corrected     (corrected),
            .uncorrectable (uncorrectable)
        );

        // The word is corrected before its register, so every later use
        // reads flops and the correction is one LUT per bit.  A word is held
        // until the bank is read again, which carries the boundary word of an
        // edit from one of its slots to the next.  An unchecked word reads as
        // zero without error, through the synchronous clear.
        always_ff @(posedge clock)
            if (reset) begin
                word_corrected[bank]     <= 1'b0;
                word_uncorrectable[bank] <= 1'b0;
            end else if (read_taken[bank]) begin
                word_corrected[bank]     <= !read_zero[bank] && corrected;
                word_uncorrectable[bank] <= !read_zero[bank] && uncorrectable;
            end

        always_ff @(posedge clock)
            if (read_taken[bank])
                word_data[bank] <= read_zero[bank] ? 64'd0 : data;

        // The word that a read replaces is kept for the next slot of an edit
        always_ff @(posedge clock)
            if (read_taken[bank])
                word_previous[bank] <= word_data[bank];

    end

endmodule
