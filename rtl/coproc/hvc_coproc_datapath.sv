// ============================================================================
// hvc_coproc_datapath.sv
// Slot decode, eight bank lanes, field and read paths
// ============================================================================

module hvc_coproc_datapath (
    input  logic                  clock,
    input  logic                  reset,

    // Slot record, AD stage
    input  logic                  slot_valid,
    input  logic [2:0]            slot_code,
    input  logic [1:0]            slot_engine,
    input  logic [2:0]            slot_thread,
    input  logic                  slot_buffer,
    input  logic                  slot_second,
    input  logic                  slot_refused,
    input  logic [7:0]            slot_start,
    input  logic [8:0]            slot_length,
    input  logic [10:0]           slot_offset,
    input  logic [4:0]            slot_size,
    input  logic [31:0]           slot_value,
    input  logic                  slot_front,
    input  logic [3:0]            slot_first_word,
    input  logic [7:0]            slot_read_lanes,
    input  logic [7:0]            slot_write_lanes,

    // Loader writes and rewriter reads of each lane
    input  logic [7:0]            access_read_enable,
    input  logic [7:0][6:0]       access_read_row,
    input  logic [7:0]            access_read_half,
    input  logic [7:0]            access_read_path,
    input  logic [7:0]            access_write_enable,
    input  logic [7:0][6:0]       access_write_row,
    input  logic [7:0]            access_write_half,
    input  logic [7:0][71:0]      access_write_codeword,

    // Rewriter results per read path, three cycles after the read
    output logic [1:0][63:0]      path_read_data,
    output logic [1:0]            path_read_corrected,
    output logic [1:0]            path_read_uncorrectable,

    // Check counts of a slot, MV stage
    output logic                  ecc_valid,
    output logic [1:0]            ecc_engine,
    output logic [2:0]            ecc_thread,
    output logic                  ecc_buffer,
    output logic [4:0]            ecc_corrected_count,
    output logic [4:0]            ecc_uncorrectable_count,

    // Extract result, after MV
    output logic                  field_valid,
    output logic [1:0]            field_engine,
    output logic [2:0]            field_thread,
    output logic [31:0]           field_data
);

    // ------------------------------------------------------------------------
    // Slot decode
    // ------------------------------------------------------------------------

    logic [7:0]       lane_read;
    logic [7:0]       lane_write;
    logic [7:0][6:0]  lane_row;
    logic [7:0][1:0]  lane_check;
    logic [7:0][15:0] lane_moved;
    logic [7:0][15:0] lane_picked;
    logic             move_up;
    logic [2:0]       move_shift;
    logic             patch_insert;
    logic             patch_modify;
    logic [7:0][1:0]  lane_corrected;
    logic [7:0][1:0]  lane_uncorrectable;
    logic [7:0]       field_lanes;
    logic [1:0][7:0]  path_serving;
    logic [7:0]       served_lanes;
    logic [7:0]       served_halves;

    assign served_lanes = path_serving[0] | path_serving[1];

    logic             request_valid;
    logic             request_second;
    logic [2:0]       request_code;
    logic             request_refused;
    logic [1:0]       request_engine;
    logic [2:0]       request_thread;
    logic [4:0]       request_size;
    logic [31:0]      request_value;

    hvc_coproc_slot slot (
        .clock                   (clock),
        .reset                   (reset),
        .slot_valid              (slot_valid),
        .slot_code               (slot_code),
        .slot_engine             (slot_engine),
        .slot_thread             (slot_thread),
        .slot_buffer             (slot_buffer),
        .slot_second             (slot_second),
        .slot_refused            (slot_refused),
        .slot_start              (slot_start),
        .slot_length             (slot_length),
        .slot_offset             (slot_offset),
        .slot_size               (slot_size),
        .slot_value              (slot_value),
        .slot_front              (slot_front),
        .slot_first_word         (slot_first_word),
        .slot_read_lanes         (slot_read_lanes),
        .slot_write_lanes        (slot_write_lanes),
        .served_lanes            (served_lanes),
        .served_halves           (served_halves),
        .lane_read               (lane_read),
        .lane_write              (lane_write),
        .lane_row                (lane_row),
        .request_valid           (request_valid),
        .request_second          (request_second),
        .request_code            (request_code),
        .request_refused         (request_refused),
        .request_engine          (request_engine),
        .request_thread          (request_thread),
        .request_size            (request_size),
        .request_value           (request_value),
        .lane_check              (lane_check),
        .lane_moved              (lane_moved),
        .lane_picked             (lane_picked),
        .move_up                 (move_up),
        .move_shift              (move_shift),
        .patch_insert            (patch_insert),
        .patch_modify            (patch_modify),
        .field_lanes             (field_lanes),
        .lane_corrected          (lane_corrected),
        .lane_uncorrectable      (lane_uncorrectable),
        .ecc_valid               (ecc_valid),
        .ecc_engine              (ecc_engine),
        .ecc_thread              (ecc_thread),
        .ecc_buffer              (ecc_buffer),
        .ecc_corrected_count     (ecc_corrected_count),
        .ecc_uncorrectable_count (ecc_uncorrectable_count)
    );

    // ------------------------------------------------------------------------
    // Field path
    // ------------------------------------------------------------------------

    logic [63:0]       value_pattern;
    logic [63:0]       mask_pattern;
    logic [7:0][63:0]  sent_words;

    hvc_coproc_field field (
        .clock           (clock),
        .reset           (reset),
        .slot_valid      (slot_valid),
        .slot_second     (slot_second),
        .slot_code       (slot_code),
        .slot_start      (slot_start),
        .slot_offset     (slot_offset),
        .slot_size       (slot_size),
        .slot_front      (slot_front),
        .request_valid   (request_valid),
        .request_second  (request_second),
        .request_code    (request_code),
        .request_refused (request_refused),
        .request_engine  (request_engine),
        .request_thread  (request_thread),
        .request_size    (request_size),
        .request_value   (request_value),
        .value_pattern   (value_pattern),
        .mask_pattern    (mask_pattern),
        .field_lanes     (field_lanes),
        .sent_words      (sent_words),
        .field_valid     (field_valid),
        .field_engine    (field_engine),
        .field_thread    (field_thread),
        .field_data      (field_data)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane b takes the upper half of lane b - 1 and the lower half of lane
    // b + 1, modulo 8, for its moves.
    logic [7:0][127:0] words;
    logic [7:0]        served_corrected;
    logic [7:0]        served_uncorrectable;

    for (genvar b = 0; b < 8; b++) begin : lane
        hvc_coproc_lane bank_lane (
            .clock                 (clock),
            .reset                 (reset),
            .slot_read             (lane_read[b]),
            .slot_write            (lane_write[b]),
            .slot_row              (lane_row[b]),
            .access_read_enable    (access_read_enable[b]),
            .access_read_row       (access_read_row[b]),
            .access_read_half      (access_read_half[b]),
            .access_write_enable   (access_write_enable[b]),
            .access_write_row      (access_write_row[b]),
            .access_write_half     (access_write_half[b]),
            .access_write_codeword (access_write_codeword[b]),
            .served_half           (served_halves[b]),
            .served_corrected      (served_corrected[b]),
            .served_uncorrectable  (served_uncorrectable[b]),
            .check                 (lane_check[b]),
            .moved                 (lane_moved[b]),
            .picked                (lane_picked[b]),
            .move_up               (move_up),
            .move_shift            (move_shift),
            .patch_insert          (patch_insert),
            .patch_modify          (patch_modify),
            .value_pattern         (value_pattern),
            .mask_pattern          (mask_pattern),
            .corrected             (lane_corrected[b]),
            .uncorrectable         (lane_uncorrectable[b]),
            .word                  (words[b]),
            .sent_word             (sent_words[b]),
            .below_word            (words[(b + 7) % 8][63:0]),
            .above_word            (words[(b + 1) % 8][127:64])
        );
    end

    // ------------------------------------------------------------------------
    // Read paths
    // ------------------------------------------------------------------------

    for (genvar q = 0; q < 2; q++) begin : read
        hvc_coproc_read_path #(
            .PATH (1'(q))
        ) path (
            .clock                (clock),
            .reset                (reset),
            .access_read_enable   (access_read_enable),
            .access_read_path     (access_read_path),
            .served_corrected     (served_corrected),
            .served_uncorrectable (served_uncorrectable),
            .sent_words           (sent_words),
            .serving              (path_serving[q]),
            .read_data            (path_read_data[q]),
            .read_corrected       (path_read_corrected[q]),
            .read_uncorrectable   (path_read_uncorrectable[q])
        );
    end

endmodule
