// ============================================================================
// hvc_coproc_banks.sv
// Eight ECC word banks with corrected word registers
// ============================================================================

module hvc_coproc_banks (
    input  logic                  clock,
    input  logic                  reset,

    input  logic [7:0]            read_enable,
    input  logic [7:0][6:0]       read_row,
    input  logic [7:0]            read_zero,

    input  logic [7:0]            write_enable,
    input  logic [7:0][6:0]       write_row,
    input  logic [7:0][136:0]     write_data,

    output logic [7:0][127:0]     word_data,
    output logic [7:0]            word_corrected,
    output logic [7:0]            word_uncorrectable
);

    logic [7:0] read_taken;

    always_ff @(posedge clock)
        if (reset) read_taken <= '0;
        else       read_taken <= read_enable;

    for (genvar bank = 0; bank < 8; bank++) begin : lane

        logic [136:0] stored;
        logic [7:0]   syndrome;
        logic         parity;
        logic [127:0] data;
        logic         corrected;
        logic         uncorrectable;

        hvc_ram_sdp #(
            .WIDTH (137),
            .DEPTH (128)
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
            .raw           (stored[127:0]),
            .syndrome      (syndrome),
            .parity        (parity),
            .data          (data),
            .corrected     (corrected),
            .uncorrectable (uncorrectable)
        );

        // The word is corrected before its register, so every later use
        // reads flops and the correction is one LUT per bit.  A word is held
        // until the bank is read again, which carries the boundary word of a
        // two-slot edit from its first slot to its second.  An unchecked word
        // reads as zero without error, through the synchronous clear.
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
                word_data[bank] <= read_zero[bank] ? 128'd0 : data;

    end

endmodule
