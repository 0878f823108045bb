// ============================================================================
// hvc_register_fabric.sv
// Register bus decoder on the slow configuration domain
// ============================================================================

module hvc_register_fabric #(
    parameter int          UNITS = 26,
    parameter logic [UNITS*32-1:0] BASE = '0,
    parameter logic [UNITS*32-1:0] SIZE = '0,
    parameter int          TIMEOUT_CYCLES = 64
) (
    input  logic                    clock,
    input  logic                    reset,
    input  logic                    slow_clock,
    input  logic                    slow_enable,
    input  logic                    slow_phase,

    // four-phase request from the host bridge, data held while requested
    input  logic                    bus_request,
    input  logic                    bus_write,
    input  logic [31:0]             bus_address,
    input  logic [31:0]             bus_write_data,
    output logic                    bus_acknowledge,
    output logic [31:0]             bus_read_data,
    output logic [3:0]              bus_code,
    output logic                    bus_ready,

    output logic [UNITS-1:0]        register_select,
    output logic                    register_write,
    output logic [15:0]             register_address,
    output logic [31:0]             register_write_data,
    input  logic [UNITS-1:0]        register_ready,
    input  logic [UNITS-1:0][31:0]  register_read_data,
    input  logic [UNITS-1:0]        register_error
);

    localparam logic [3:0] CODE_OK         = 4'd0;
    localparam logic [3:0] CODE_NO_ADDRESS = 4'd3;
    localparam logic [3:0] CODE_TIMEOUT    = 4'd4;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    logic request_synced;

    hvc_sync request_sync (
        .clock    (slow_clock),
        .data_in  (bus_request),
        .data_out (request_synced)
    );

    // A request already raised when reset ended is ignored until it has been
    // seen low, so a held request is never executed a second time.
    logic request_seen_low;

    always_ff @(posedge slow_clock)
        if (reset)                                  request_seen_low <= 1'b0;
        else if (slow_enable && !request_synced)    request_seen_low <= 1'b1;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic             hit;
    logic [$clog2(UNITS)-1:0] hit_unit;

    // Every range is a power of two in size and aligned to it, so a unit is
    // hit when the address bits above its size equal its base.
    for (genvar unit = 0; unit < UNITS; unit++) begin : range_check
        if ((SIZE[unit*32 +: 32] & (SIZE[unit*32 +: 32] - 32'd1)) != 32'd0 ||
            (BASE[unit*32 +: 32] & (SIZE[unit*32 +: 32] - 32'd1)) != 32'd0) begin : misaligned
            $error("register unit %0d: range not a power of two aligned to its size", unit);
        end
    end

    always_comb begin
        hit      = 1'b0;
        hit_unit = '0;
        for (int unit = 0; unit < UNITS; unit++)
            if (!hit && (bus_address & ~(SIZE[unit*32 +: 32] - 32'd1)) == BASE[unit*32 +: 32]) begin
                hit      = 1'b1;
                hit_unit = unit[$clog2(UNITS)-1:0];
            end
    end

    // ------------------------------------------------------------------------
    // Access sequencer (slow domain)
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {IDLE, ISSUE, WAIT, DONE} state_t;

    state_t                      state;
    logic [$clog2(UNITS)-1:0]    active_unit;
    logic [$clog2(TIMEOUT_CYCLES+1)-1:0] wait_count;
    logic                        response_held;
    logic                        response_error;
    logic [31:0]                 response_data;

    always_ff @(posedge slow_clock)
        if (reset) begin
            state           <= IDLE;
            active_unit     <= '0;
            wait_count      <= '0;
            bus_acknowledge <= 1'b0;
            bus_read_data   <= '0;
            bus_code        <= CODE_OK;
        end else if (slow_enable) begin
            case (state)
                IDLE:
                    if (request_synced && request_seen_low) begin
                        if (hit && bus_address[1:0] == 2'b00) begin
                            active_unit <= hit_unit;
                            wait_count  <= '0;
                            state       <= ISSUE;
                        end else begin
                            bus_read_data   <= '0;
                            bus_code        <= CODE_NO_ADDRESS;
                            bus_acknowledge <= 1'b1;
                            state           <= DONE;
                        end
                    end
                ISSUE:
                    state <= WAIT;
                WAIT:
                    if (response_held) begin
                        bus_read_data   <= response_data;
                        bus_code        <= response_error ? CODE_NO_ADDRESS : CODE_OK;
                        bus_acknowledge <= 1'b1;
                        state           <= DONE;
                    end else if (wait_count == TIMEOUT_CYCLES[$bits(wait_count)-1:0]) begin
                        bus_read_data   <= '0;
                        bus_code        <= CODE_TIMEOUT;
                        bus_acknowledge <= 1'b1;
                        state           <= DONE;
                    end else begin
                        wait_count <= wait_count + 1'b1;
                    end
                DONE:
                    if (!request_synced) begin
                        bus_acknowledge <= 1'b0;
                        state           <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end

    assign bus_ready = request_seen_low;

    // ------------------------------------------------------------------------
    // Fast-side boundary
    // ------------------------------------------------------------------------

    // ISSUE lasts one slow cycle, which holds slow_phase high in exactly one
    // fast cycle, so every unit sees a single-cycle select.
    always_comb begin
        register_select = '0;
        if (state == ISSUE && slow_phase)
            register_select[active_unit] = 1'b1;
    end

    assign register_write      = bus_write;
    assign register_address    = 16'(bus_address - BASE[active_unit*32 +: 32]);
    assign register_write_data = bus_write_data;

    // A unit answers in any fast cycle; the answer is held until the slow
    // side takes it.
    logic        any_ready;
    logic        any_error;
    logic [31:0] any_data;

    always_comb begin
        any_ready = |register_ready;
        any_error = 1'b0;
        any_data  = '0;
        for (int unit = 0; unit < UNITS; unit++)
            if (register_ready[unit]) begin
                any_error = any_error | register_error[unit];
                any_data  = any_data  | register_read_data[unit];
            end
    end

    always_ff @(posedge clock)
        if (reset || state == IDLE) begin
            response_held  <= 1'b0;
            response_error <= 1'b0;
            response_data  <= '0;
        end else if (any_ready && state != DONE) begin
            response_held  <= 1'b1;
            response_error <= any_error;
            response_data  <= any_data;
        end

endmodule
