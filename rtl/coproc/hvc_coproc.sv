// ============================================================================
// hvc_coproc.sv
// Header-vector coprocessor with banked ECC windows
// ============================================================================

module hvc_coproc
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,

    // Engine ports
    input  logic [3:0]            engine_enable,
    input  logic [3:0]            request_valid,
    input  logic [3:0][2:0]       request_thread,
    input  logic [3:0][2:0]       request_code,
    input  logic [3:0][10:0]      request_offset,
    input  logic [3:0][4:0]       request_size,
    input  logic [3:0][31:0]      request_value,
    output logic [3:0][7:0]       request_space,
    output logic [3:0]            response_valid,
    output logic [3:0][2:0]       response_thread,
    output logic [3:0][31:0]      response_data,

    // Loaders
    input  logic [3:0]            load_valid,
    input  logic [3:0][3:0]       load_buffer,
    input  logic [3:0][4:0]       load_word,
    input  logic [3:0][63:0]      load_data,
    output logic [3:0]            load_ready,
    input  logic [3:0]            load_done_valid,
    input  logic [3:0][3:0]       load_done_buffer,
    input  logic [3:0][8:0]       load_done_length,
    output logic [7:0]            header_depth,

    // Rewriters
    output logic [3:0]            release_valid,
    output logic [3:0][3:0]       release_buffer,
    output logic [3:0][7:0]       release_start,
    output logic [3:0][8:0]       release_length,
    output logic [3:0][2:0]       release_status,
    output logic [3:0][1:0]       release_action,
    output logic [3:0][4:0]       release_requests,
    output logic [3:0][6:0]       release_classes,
    output logic [3:0][15:0]      release_stalls,
    output logic [3:0][7:0]       release_conflicts,
    output logic [3:0][7:0]       release_interlocks,
    input  logic [3:0]            read_valid,
    input  logic [3:0][3:0]       read_buffer,
    input  logic [3:0][4:0]       read_word,
    output logic [3:0]            read_ready,
    output logic [3:0]            read_data_valid,
    output logic [3:0][63:0]      read_data,
    output logic [3:0]            read_error,

    output logic                  attention_ecc,

    // Observation of the grant
    output logic                  slot_grant,
    output logic [4:0]            slot_thread,
    output logic                  slot_empty,

    // Register bus
    input  logic                  register_select,
    input  logic                  register_write,
    input  logic [15:0]           register_address,
    input  logic [31:0]           register_write_data,
    output logic                  register_ready,
    output logic [31:0]           register_read_data,
    output logic                  register_error
);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    slot_record_t    slot_record;
    ecc_result_t     ecc_result;
    field_result_t   field_result;
    logic            starve_request;
    logic [3:0]      response_taken;
    logic            response_write;
    logic [1:0]      response_engine;
    logic [2:0]      response_thread_written;
    logic            response_fill;
    logic [1:0]      response_fill_engine;
    logic [31:0]     response_word;
    logic            count_request;
    logic            count_slot;
    logic [15:0]     count_interlocks;
    logic            count_range;
    logic            count_starved;

    hvc_coproc_issue issue (
        .clock                 (clock),
        .reset                 (reset),
        .engine_enable         (engine_enable),
        .request_valid         (request_valid),
        .request_thread        (request_thread),
        .request_code          (request_code),
        .request_offset        (request_offset),
        .request_size          (request_size),
        .request_value         (request_value),
        .request_space         (request_space),
        .response_taken        (response_taken),
        .response_taken_thread (response_thread),
        .load_done_valid       (load_done_valid),
        .load_done_buffer      (load_done_buffer),
        .load_done_length      (load_done_length),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .release_start         (release_start),
        .release_length        (release_length),
        .release_status        (release_status),
        .release_action        (release_action),
        .release_requests      (release_requests),
        .release_classes       (release_classes),
        .release_stalls        (release_stalls),
        .release_conflicts     (release_conflicts),
        .release_interlocks    (release_interlocks),
        .starve_request        (starve_request),
        .empty_grant           (slot_empty),
        .slot_grant            (slot_grant),
        .slot_thread           (slot_thread),
        .slot_record           (slot_record),
        .ecc_result            (ecc_result),
        .field_result          (field_result),
        .response_write        (response_write),
        .response_engine       (response_engine),
        .response_thread       (response_thread_written),
        .response_fill         (response_fill),
        .response_fill_engine  (response_fill_engine),
        .response_word         (response_word),
        .count_request         (count_request),
        .count_slot            (count_slot),
        .count_interlocks      (count_interlocks),
        .count_range           (count_range),
        .count_starved         (count_starved)
    );

    hvc_coproc_responses responses (
        .clock           (clock),
        .reset           (reset),
        .engine_enable   (engine_enable),
        .write           (response_write),
        .write_engine    (response_engine),
        .write_thread    (response_thread_written),
        .fill            (response_fill),
        .fill_engine     (response_fill_engine),
        .fill_word       (response_word),
        .response_valid  (response_valid),
        .response_thread (response_thread),
        .response_data   (response_data),
        .taken           (response_taken)
    );

    // ------------------------------------------------------------------------
    // Loader and rewriter ports
    // ------------------------------------------------------------------------

    logic [7:0]       access_read_enable;
    logic [7:0][6:0]  access_read_row;
    logic [7:0]       access_read_half;
    logic [7:0]       access_read_path;
    logic [7:0]       access_write_enable;
    logic [7:0][6:0]  access_write_row;
    logic [7:0]       access_write_half;
    logic [7:0][71:0] access_write_codeword;
    logic [1:0][63:0] path_read_data;
    logic [1:0]       path_read_corrected;
    logic [1:0]       path_read_uncorrectable;
    logic             inject_armed;
    logic [1:0]       inject_engine;
    logic [4:0]       inject_word;
    logic [71:0]      inject_mask;
    logic             inject_used;
    logic [3:0]       count_conflicts;
    logic [1:0]       count_read_corrected;
    logic [1:0]       count_read_uncorrectable;

    hvc_coproc_access access (
        .clock                   (clock),
        .reset                   (reset),
        .load_valid              (load_valid),
        .load_buffer             (load_buffer),
        .load_word               (load_word),
        .load_data               (load_data),
        .load_ready              (load_ready),
        .read_valid              (read_valid),
        .read_buffer             (read_buffer),
        .read_word               (read_word),
        .read_ready              (read_ready),
        .read_data_valid         (read_data_valid),
        .read_data               (read_data),
        .read_error              (read_error),
        .slot_read_lanes         (slot_record.read_lanes),
        .slot_write_lanes        (slot_record.write_lanes),
        .starve_request          (starve_request),
        .empty_grant             (slot_empty),
        .inject_armed            (inject_armed),
        .inject_engine           (inject_engine),
        .inject_word             (inject_word),
        .inject_mask             (inject_mask),
        .inject_used             (inject_used),
        .access_read_enable      (access_read_enable),
        .access_read_row         (access_read_row),
        .access_read_half        (access_read_half),
        .access_read_path        (access_read_path),
        .access_write_enable     (access_write_enable),
        .access_write_row        (access_write_row),
        .access_write_half       (access_write_half),
        .access_write_codeword   (access_write_codeword),
        .path_read_data          (path_read_data),
        .path_read_corrected     (path_read_corrected),
        .path_read_uncorrectable (path_read_uncorrectable),
        .count_conflicts         (count_conflicts),
        .count_corrected         (count_read_corrected),
        .count_uncorrectable     (count_read_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Banks, lanes and field path
    // ------------------------------------------------------------------------

    hvc_coproc_datapath datapath (
        .clock                   (clock),
        .reset                   (reset),
        .slot_valid              (slot_record.valid),
        .slot_code               (slot_record.code),
        .slot_engine             (slot_record.engine),
        .slot_thread             (slot_record.thread),
        .slot_buffer             (slot_record.buffer),
        .slot_second             (slot_record.second),
        .slot_refused            (slot_record.refused),
        .slot_start              (slot_record.start),
        .slot_length             (slot_record.length),
        .slot_offset             (slot_record.offset),
        .slot_size               (slot_record.size),
        .slot_value              (slot_record.value),
        .slot_front              (slot_record.front),
        .slot_first_word         (slot_record.first_word),
        .slot_read_lanes         (slot_record.read_lanes),
        .slot_write_lanes        (slot_record.write_lanes),
        .access_read_enable      (access_read_enable),
        .access_read_row         (access_read_row),
        .access_read_half        (access_read_half),
        .access_read_path        (access_read_path),
        .access_write_enable     (access_write_enable),
        .access_write_row        (access_write_row),
        .access_write_half       (access_write_half),
        .access_write_codeword   (access_write_codeword),
        .path_read_data          (path_read_data),
        .path_read_corrected     (path_read_corrected),
        .path_read_uncorrectable (path_read_uncorrectable),
        .ecc_valid               (ecc_result.valid),
        .ecc_engine              (ecc_result.engine),
        .ecc_thread              (ecc_result.thread),
        .ecc_buffer              (ecc_result.buffer),
        .ecc_corrected_count     (ecc_result.corrected_count),
        .ecc_uncorrectable_count (ecc_result.uncorrectable_count),
        .field_valid             (field_result.valid),
        .field_engine            (field_result.engine),
        .field_thread            (field_result.thread),
        .field_data              (field_result.data)
    );

    // The word count is implied by the lanes and is not used by the lanes.
    logic unused_record;

    assign unused_record = ^slot_record.word_count;

    // ------------------------------------------------------------------------
    // Registers and attention
    // ------------------------------------------------------------------------

    logic [4:0] count_slot_corrected;
    logic [4:0] count_slot_uncorrectable;

    assign count_slot_corrected     = ecc_result.valid ? ecc_result.corrected_count : '0;
    assign count_slot_uncorrectable = ecc_result.valid ? ecc_result.uncorrectable_count : '0;

    always_ff @(posedge clock)
        if (reset) attention_ecc <= 1'b0;
        else       attention_ecc <= count_slot_uncorrectable != '0 || count_read_uncorrectable != '0;

    hvc_coproc_registers registers (
        .clock                    (clock),
        .reset                    (reset),
        .register_select          (register_select),
        .register_write           (register_write),
        .register_address         (register_address),
        .register_write_data      (register_write_data),
        .register_ready           (register_ready),
        .register_read_data       (register_read_data),
        .register_error           (register_error),
        .count_request            (count_request),
        .count_slot               (count_slot),
        .count_conflicts          (count_conflicts),
        .count_interlocks         (count_interlocks),
        .count_slot_corrected     (count_slot_corrected),
        .count_slot_uncorrectable (count_slot_uncorrectable),
        .count_read_corrected     (count_read_corrected),
        .count_read_uncorrectable (count_read_uncorrectable),
        .count_range              (count_range),
        .count_starved            (count_starved),
        .header_depth             (header_depth),
        .inject_armed             (inject_armed),
        .inject_engine            (inject_engine),
        .inject_word              (inject_word),
        .inject_mask              (inject_mask),
        .inject_used              (inject_used),
        .load_done_valid          (load_done_valid)
    );

endmodule
