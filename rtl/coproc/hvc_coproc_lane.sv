// ============================================================================
// hvc_coproc_lane.sv
// One window bank with its read-modify-write lane
// ============================================================================

module hvc_coproc_lane
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Slot access, AD stage
    input  logic                  slot_read,
    input  logic                  slot_write,
    input  logic [6:0]            slot_row,

    // Loader writes and rewriter reads
    input  logic                  access_read_enable,
    input  logic [6:0]            access_read_row,
    input  logic                  access_read_half,
    input  logic                  access_write_enable,
    input  logic [6:0]            access_write_row,
    input  logic                  access_write_half,
    input  logic [71:0]           access_write_codeword,

    // Rewriter read half one cycle after the read, flags two cycles after
    output logic                  served_half,
    output logic                  served_corrected,
    output logic                  served_uncorrectable,

    // Byte selects and patterns, EC stage
    input  logic [1:0]            check,
    input  logic [15:0]           moved,
    input  logic [15:0]           picked,
    input  logic                  move_up,
    input  logic [2:0]            move_shift,
    input  logic                  patch_insert,
    input  logic                  patch_modify,
    input  logic [63:0]           value_pattern,
    input  logic [63:0]           mask_pattern,
    output logic [1:0]            corrected,
    output logic [1:0]            uncorrectable,

    // Old words, MV stage
    output logic [127:0]          word,
    output logic [63:0]           sent_word,
    input  logic [63:0]           below_word,
    input  logic [63:0]           above_word
);

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    // Row half 0 is window codeword 2w (bits 143:72), half 1 codeword 2w + 1.
    // A loader write takes one half through the write mask, whose bit 1
    // covers half 0.
    logic         wb_write;
    logic [6:0]   wb_row;
    logic [143:0] wb_codewords;
    logic         bank_write;
    logic [6:0]   bank_write_row;
    logic [143:0] bank_write_data;
    logic [1:0]   bank_write_mask;
    logic         bank_read;
    logic [6:0]   bank_read_row;
    logic [143:0] bank_data;

    assign bank_write      = wb_write || access_write_enable;
    assign bank_write_row  = wb_write ? wb_row : access_write_row;
    assign bank_write_data = wb_write ? wb_codewords : {access_write_codeword, access_write_codeword};
    assign bank_write_mask = wb_write ? 2'b11 : {!access_write_half, access_write_half};
    assign bank_read       = slot_read || access_read_enable;
    assign bank_read_row   = slot_read ? slot_row : access_read_row;

    // The bank reads in every cycle on the FPGA, because the rewriter's read
    // enable is decided late.  ec_stored takes the output only after a read.
    hvc_ram_sdp #(
        .WIDTH       (144),
        .DEPTH       (128),
        .MASK_BITS   (2),
        .READ_ALWAYS (1'b1),
        .STYLE       ("block")
    ) bank (
        .clock         (clock),
        .write_enable  (bank_write),
        .write_address (bank_write_row),
        .write_data    (bank_write_data),
        .write_mask    (bank_write_mask),
        .read_enable   (bank_read),
        .read_address  (bank_read_row),
        .read_data     (bank_data)
    );

    // ------------------------------------------------------------------------
    // RD: bank word register
    // ------------------------------------------------------------------------

    // A rewriter read lands in the same register as a slot read.  The access
    // rules keep the slot in AD off the bank that a rewriter reads.
    logic         rd_read;
    logic         rd_write;
    logic         rd_served;
    logic [6:0]   rd_row;
    logic         rd_served_half;
    logic         ec_read;
    logic         ec_write;
    logic [6:0]   ec_row;
    logic         ec_served_half;
    logic [143:0] ec_stored;

    always_ff @(posedge clock)
        if (reset) begin
            rd_read   <= 1'b0;
            rd_write  <= 1'b0;
            rd_served <= 1'b0;
            ec_read   <= 1'b0;
            ec_write  <= 1'b0;
        end else begin
            rd_read   <= slot_read;
            rd_write  <= slot_write;
            rd_served <= access_read_enable && !slot_read;
            ec_read   <= rd_read;
            ec_write  <= rd_write;
        end

    always_ff @(posedge clock) begin
        rd_row         <= slot_row;
        rd_served_half <= access_read_half;
        ec_row         <= rd_row;
        ec_served_half <= rd_served_half;
    end

    always_ff @(posedge clock)
        if (rd_read || rd_served)
            ec_stored <= bank_data;

    // ------------------------------------------------------------------------
    // EC: check and correction of both codewords
    // ------------------------------------------------------------------------

    logic [1:0][63:0] ec_data;
    logic [1:0]       ec_corrected;
    logic [1:0]       ec_uncorrectable;

    for (genvar h = 0; h < 2; h++) begin : codeword
        logic [71:0] stored;
        logic [6:0]  syndrome;
        logic        parity;

        assign stored = h == 0 ? ec_stored[143:72] : ec_stored[71:0];

        hvc_coproc_ecc_check check_bits (
            .stored   (stored),
            .syndrome (syndrome),
            .parity   (parity)
        );

        hvc_coproc_ecc_correct correction (
            .raw           (stored[63:0]),
            .syndrome      (syndrome),
            .parity        (parity),
            .data          (ec_data[h]),
            .corrected     (ec_corrected[h]),
            .uncorrectable (ec_uncorrectable[h])
        );
    end

    assign corrected     = {2{ec_read}} & check & ec_corrected;
    assign uncorrectable = {2{ec_read}} & check & ec_uncorrectable;

    assign served_half          = rd_served_half;
    assign served_corrected     = ec_corrected[ec_served_half];
    assign served_uncorrectable = ec_uncorrectable[ec_served_half];

    // ------------------------------------------------------------------------
    // EC: old word and merge operands
    // ------------------------------------------------------------------------

    // The old word is held until the lane's next slot read, so it is also the
    // boundary word that the second slot of an edit takes from this lane.  A
    // codeword without a header byte reads as zero.  The other registers are
    // taken from the same data in every cycle, and their byte selects work
    // as synchronous set and clear, which costs no LUT per bit.
    logic [127:0] mv_kept;
    logic [127:0] mv_keep;
    logic [127:0] mv_patch;
    logic [15:0]  mv_moved;
    logic         mv_up;
    logic [2:0]   mv_shift;
    logic [1:0]   mv_poison;
    logic         mv_write;
    logic [6:0]   mv_row;

    always_ff @(posedge clock)
        if (ec_read)
            for (int h = 0; h < 2; h++)
                word[127 - 64 * h -: 64] <= check[h] ? ec_data[h] : 64'd0;

    for (genvar i = 0; i < 16; i++) begin : ec_byte
        localparam int HALF = i / 8;
        localparam int HIGH = 127 - 8 * i;
        localparam int RING = 63 - 8 * (i % 8);

        logic clear_kept;

        assign clear_kept = !check[HALF] || moved[i] || picked[i] && patch_insert;

        always_ff @(posedge clock) begin
            if (clear_kept)
                mv_kept[HIGH -: 8] <= 8'd0;
            else
                mv_kept[HIGH -: 8] <= ec_data[HALF][RING -: 8];

            if (!(picked[i] && patch_modify))
                mv_keep[HIGH -: 8] <= 8'hFF;
            else
                mv_keep[HIGH -: 8] <= ~mask_pattern[RING -: 8];

            if (!(picked[i] && (patch_insert || patch_modify)))
                mv_patch[HIGH -: 8] <= 8'd0;
            else
                mv_patch[HIGH -: 8] <= value_pattern[RING -: 8];
        end
    end

    // Both codewords map onto the ring, so the lane sends its picked bytes
    // already merged.  The field path takes them only from lanes that an
    // EXTRACT reads and a read path only from the lane serving it, so a
    // rewriter's codeword can share the register.
    for (genvar r = 0; r < 8; r++) begin : ec_ring_byte
        localparam int RING = 63 - 8 * r;

        always_ff @(posedge clock)
            sent_word[RING -: 8] <= (picked[r] ? ec_data[0][RING -: 8] : 8'd0) |
                                    (picked[r + 8] ? ec_data[1][RING -: 8] : 8'd0);
    end

    always_ff @(posedge clock)
        if (reset) mv_write <= 1'b0;
        else       mv_write <= ec_write;

    always_ff @(posedge clock) begin
        mv_moved  <= moved;
        mv_up     <= move_up;
        mv_shift  <= move_shift;
        mv_poison <= check & ec_uncorrectable;
        mv_row    <= ec_row;
    end

    // ------------------------------------------------------------------------
    // MV: byte mover and merge
    // ------------------------------------------------------------------------

    // Source byte j is window byte 16w - 8 + j for a move up and 16w + 1 + j
    // for a move down, so new byte i is source byte i + shift in both.
    logic [22:0][7:0] source;
    logic [18:0][7:0] by_four;
    logic [16:0][7:0] by_two;
    logic [15:0][7:0] shifted;
    logic [127:0]     merged;

    for (genvar j = 0; j < 23; j++) begin : mv_source
        logic [7:0] up_byte;
        logic [7:0] down_byte;

        if (j < 8) begin : below
            assign up_byte = below_word[63 - 8 * j -: 8];
        end else begin : own_up
            assign up_byte = word[127 - 8 * (j - 8) -: 8];
        end

        if (j < 15) begin : own_down
            assign down_byte = word[127 - 8 * (j + 1) -: 8];
        end else begin : above
            assign down_byte = above_word[63 - 8 * (j - 15) -: 8];
        end

        assign source[j] = mv_up ? up_byte : down_byte;
    end

    for (genvar j = 0; j < 19; j++) begin : mv_four
        assign by_four[j] = mv_shift[2] ? source[j + 4] : source[j];
    end

    for (genvar j = 0; j < 17; j++) begin : mv_two
        assign by_two[j] = mv_shift[1] ? by_four[j + 2] : by_four[j];
    end

    for (genvar i = 0; i < 16; i++) begin : mv_byte
        localparam int HIGH = 127 - 8 * i;

        assign shifted[i] = mv_shift[0] ? by_two[i + 1] : by_two[i];

        assign merged[HIGH -: 8] = (mv_moved[i] ? shifted[i] : 8'd0) |
                                   (mv_kept[HIGH -: 8] & mv_keep[HIGH -: 8]) | mv_patch[HIGH -: 8];
    end

    // ------------------------------------------------------------------------
    // EN: encode with poison
    // ------------------------------------------------------------------------

    logic         en_write;
    logic [6:0]   en_row;
    logic [127:0] en_word;
    logic [1:0]   en_poison;

    always_ff @(posedge clock)
        if (reset) en_write <= 1'b0;
        else       en_write <= mv_write;

    always_ff @(posedge clock) begin
        en_row    <= mv_row;
        en_word   <= merged;
        en_poison <= mv_poison;
    end

    logic [1:0][7:0] en_check;

    for (genvar h = 0; h < 2; h++) begin : en_codeword
        hvc_coproc_ecc_encode encode (
            .data  (en_word[127 - 64 * h -: 64]),
            .check (en_check[h])
        );
    end

    // ------------------------------------------------------------------------
    // WB: bank write
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset) wb_write <= 1'b0;
        else       wb_write <= en_write;

    always_ff @(posedge clock) begin
        wb_row       <= en_row;
        wb_codewords <= {en_check[0] ^ (en_poison[0] ? ECC_POISON : 8'd0), en_word[127:64],
                         en_check[1] ^ (en_poison[1] ? ECC_POISON : 8'd0), en_word[63:0]};
    end

endmodule
