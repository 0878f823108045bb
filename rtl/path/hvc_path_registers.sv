// ============================================================================
// hvc_path_registers.sv
// Loader and rewriter event counters
// ============================================================================

module hvc_path_registers (
    input  logic        clock,
    input  logic        reset,

    // one strobe per counter, in register offset order
    input  logic [7:0]  count_event,

    input  logic        register_select,
    input  logic        register_write,
    input  logic [15:0] register_address,
    input  logic [31:0] register_write_data,
    output logic        register_ready,
    output logic [31:0] register_read_data,
    output logic        register_error
);

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [7:0]  event_held;
    logic        read_request;
    logic [2:0]  read_index;
    logic        read_done;
    logic [31:0] read_value;

    // Events are taken a cycle late to keep the units' event decoding off
    // the fold adder path.
    always_ff @(posedge clock)
        if (reset) event_held <= '0;
        else       event_held <= count_event;

    hvc_counter_file #(
        .COUNT  (8),
        .AMOUNT (1)
    ) counters (
        .clock        (clock),
        .reset        (reset),
        .event_valid  (event_held),
        .event_amount (8'hFF),
        .read_request (read_request),
        .read_index   (read_index),
        .read_done    (read_done),
        .read_value   (read_value)
    );

    // ------------------------------------------------------------------------
    // Register slave
    // ------------------------------------------------------------------------

    // Every register is read-only, so writes are answered and ignored.
    logic unused_write;
    assign unused_write = register_write | (|register_write_data);

    logic address_hit;
    assign address_hit = register_address[15:5] == '0 && register_address[1:0] == 2'b00;

    // Counter reads are answered by the counter file
    always_ff @(posedge clock)
        if (reset) begin
            read_request <= 1'b0;
            read_index   <= '0;
        end else begin
            read_request <= register_select && address_hit;
            read_index   <= register_address[4:2];
        end

    always_ff @(posedge clock)
        if (reset) begin
            register_ready     <= 1'b0;
            register_read_data <= '0;
            register_error     <= 1'b0;
        end else begin
            register_ready     <= (register_select && !address_hit) || read_done;
            register_error     <= register_select && !address_hit;
            register_read_data <= read_done ? read_value : 32'b0;
        end

endmodule
