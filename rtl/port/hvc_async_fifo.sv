// ============================================================================
// hvc_async_fifo.sv
// Gray-pointer crossing FIFO with two-sided reset handshake
// ============================================================================

// The write side never drains, so its draining output is left open.
/* verilator lint_off PINCONNECTEMPTY */

module hvc_async_fifo #(
    parameter int WIDTH           = 32,
    parameter int ADDRESS_BITS    = 10,
    parameter bit READ_DRAINS     = 1'b0,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                    power_on_reset,

    // write side
    input  logic                    write_clock,
    input  logic                    write_reset_async,
    input  logic                    write_reset_sync,
    output logic                    write_ready,
    output logic                    write_clear,
    output logic                    write_cut,
    output logic [ADDRESS_BITS:0]   write_read_pointer,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [WIDTH-1:0]        write_data,
    input  logic                    write_publish,
    input  logic [ADDRESS_BITS:0]   write_publish_pointer,

    // read side
    input  logic                    read_clock,
    input  logic                    read_reset_async,
    input  logic                    read_reset_sync,
    input  logic                    read_busy,
    output logic                    read_ready,
    output logic                    read_active,
    output logic                    read_cut,
    output logic                    read_valid,
    output logic [WIDTH-1:0]        read_data,
    input  logic                    read_take
);

    localparam int PB = ADDRESS_BITS + 1;

    function automatic logic [PB-1:0] binary_to_gray(input logic [PB-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // Each bit is its own reduction, so synthesis builds balanced trees
    // instead of one XOR chain through all bits.
    function automatic logic [PB-1:0] gray_to_binary(input logic [PB-1:0] gray);
        logic [PB-1:0] binary;
        for (int i = 0; i < PB; i++)
            binary[i] = ^(gray >> i);
        return binary;
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic                    fetch;
    logic                    advance;
    logic [PB-1:0]           read_pointer;
    logic [WIDTH-1:0]        ram_data;

    hvc_ram_dual_clock #(
        .WIDTH           (WIDTH),
        .DEPTH           (1 << ADDRESS_BITS),
        .OUTPUT_REGISTER (OUTPUT_REGISTER)
    ) storage (
        .write_clock        (write_clock),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .read_clock         (read_clock),
        .read_enable        (fetch),
        .read_output_enable (advance),
        .read_address       (read_pointer[ADDRESS_BITS-1:0]),
        .read_data          (ram_data)
    );

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    logic write_request;
    logic write_acknowledge;
    logic read_request;
    logic read_acknowledge;
    logic read_clear;
    logic read_draining;
    logic read_hold;

    hvc_port_fifo_reset write_handshake (
        .clock             (write_clock),
        .reset_async       (write_reset_async),
        .reset_sync        (write_reset_sync),
        .hold              (1'b0),
        .other_request     (read_request),
        .other_acknowledge (read_acknowledge),
        .request           (write_request),
        .acknowledge       (write_acknowledge),
        .clear             (write_clear),
        .cut               (write_cut),
        .draining          (),
        .ready             (write_ready)
    );

    hvc_port_fifo_reset read_handshake (
        .clock             (read_clock),
        .reset_async       (read_reset_async),
        .reset_sync        (read_reset_sync),
        .hold              (read_hold),
        .other_request     (write_request),
        .other_acknowledge (write_acknowledge),
        .request           (read_request),
        .acknowledge       (read_acknowledge),
        .clear             (read_clear),
        .cut               (read_cut),
        .draining          (read_draining),
        .ready             (read_ready)
    );

    // ------------------------------------------------------------------------
    // Write side pointer
    // ------------------------------------------------------------------------

    // Published pointers are reset only at power-on and zeroed by the
    // handshake, so a domain reset never shows the other side a jump.
    logic [PB-1:0] write_gray;
    logic [PB-1:0] read_gray_at_write;
    logic [PB-1:0] read_gray;

    always_ff @(posedge write_clock or posedge power_on_reset)
        if (power_on_reset)     write_gray <= '0;
        else if (write_clear)   write_gray <= '0;
        else if (write_publish) write_gray <= binary_to_gray(write_publish_pointer);

    hvc_sync #(.WIDTH(PB)) read_pointer_sync (
        .clock    (write_clock),
        .data_in  (read_gray),
        .data_out (read_gray_at_write)
    );

    // converted through a register to keep the XOR chain off the users' paths
    always_ff @(posedge write_clock)
        write_read_pointer <= gray_to_binary(read_gray_at_write);

    // ------------------------------------------------------------------------
    // Read side pointer and look-ahead output
    // ------------------------------------------------------------------------

    // The EBR output is copied into a fabric register before it is offered,
    // because the EBR clock-to-output time leaves too little of a 125 MHz
    // cycle for the user's logic.  The RAM holds the next entry meanwhile.
    // With OUTPUT_REGISTER the EBR output register adds a stage between the
    // array read (ram_valid) and ram_data (output_valid).
    logic          ram_valid;
    logic          output_valid;
    logic          move;
    logic          active;
    logic [PB-1:0] write_gray_at_read;
    logic [PB-1:0] write_pointer;
    logic [PB-1:0] read_pointer_next;
    logic          empty;
    logic          drained;

    hvc_sync #(.WIDTH(PB)) write_pointer_sync (
        .clock    (read_clock),
        .data_in  (write_gray),
        .data_out (write_gray_at_read)
    );

    always_ff @(posedge read_clock)
        write_pointer <= gray_to_binary(write_gray_at_read);

    assign empty = read_pointer == write_pointer;

    // The fetch decision uses a registered empty flag. It compares the next
    // read pointer with the write pointer of the cycle before, which can only
    // be behind, so the flag may hold one cycle too long but never too short.
    always_ff @(posedge read_clock or posedge read_reset_async)
        if (read_reset_async)                   drained <= 1'b1;
        else if (read_reset_sync || read_clear) drained <= 1'b1;
        else if (fetch)                         drained <= read_pointer_next == write_pointer;
        else                                    drained <= empty;

    // Registered so that the handshake's synchronizers stay off the fetch
    // path.  Every fall of the level comes with a clear or a reset, which
    // override a fetch in that cycle.
    always_ff @(posedge read_clock or posedge read_reset_async)
        if (read_reset_async)     active <= 1'b0;
        else if (read_reset_sync) active <= 1'b0;
        else                      active <= (read_ready || read_draining) && !read_clear;

    assign read_active = active;
    assign read_hold   = READ_DRAINS && (!empty || ram_valid || output_valid || read_valid || read_busy);

    always_ff @(posedge read_clock)
        if (move)
            read_data <= ram_data;

    if (OUTPUT_REGISTER) begin : output_stage

        // --------------------------------------------------------------------
        // Three-stage read control
        // --------------------------------------------------------------------

        // Every load enable is written as a part that is known from the
        // flops alone, or'ed with a part gated by read_take. The parts are
        // kept as nets, so read_take passes through exactly one gate to each
        // enable, and the clear is folded into the parts ahead of it.
        logic            stages_full;
        logic            pointer_load;
        logic            gray_load;
        logic            ram_valid_load;
        logic            output_valid_load;
        logic            read_valid_load;
        (* keep *) logic clearing;
        (* keep *) logic move_free;
        (* keep *) logic move_on_take;
        (* keep *) logic advance_free;
        (* keep *) logic advance_on_take;
        (* keep *) logic fetch_free;
        (* keep *) logic fetch_on_take;
        (* keep *) logic pointer_free;
        (* keep *) logic gray_free;
        (* keep *) logic ram_valid_free;
        (* keep *) logic output_valid_free;
        (* keep *) logic read_valid_free;

        assign clearing          = read_reset_sync || read_clear;
        assign stages_full       = ram_valid && output_valid && read_valid;
        assign move_free         = output_valid && !read_valid;
        assign move_on_take      = output_valid && read_valid;
        assign advance_free      = ram_valid && !(output_valid && read_valid);
        assign advance_on_take   = stages_full;
        assign fetch_free        = active && !drained && !stages_full;
        assign fetch_on_take     = active && !drained && stages_full;
        assign pointer_free      = fetch_free || clearing;
        assign gray_free         = fetch_free || read_clear;
        assign ram_valid_free    = fetch_free || advance_free || clearing;
        assign output_valid_free = advance_free || move_free || clearing;
        assign read_valid_free   = move_free || clearing;

        assign move              = move_free || (move_on_take && read_take);
        assign advance           = advance_free || (advance_on_take && read_take);
        assign fetch             = fetch_free || (fetch_on_take && read_take);
        assign pointer_load      = pointer_free || (fetch_on_take && read_take);
        assign gray_load         = gray_free || (fetch_on_take && read_take);
        assign ram_valid_load    = ram_valid_free || (stages_full && read_take);
        assign output_valid_load = output_valid_free || (move_on_take && read_take);
        assign read_valid_load   = read_valid_free || read_take;

        always_ff @(posedge read_clock or posedge read_reset_async)
            if (read_reset_async) begin
                read_pointer      <= '0;
                read_pointer_next <= PB'(1);
            end else if (pointer_load) begin
                read_pointer      <= clearing ? '0 : read_pointer_next;
                read_pointer_next <= clearing ? PB'(1) : read_pointer_next + 1'b1;
            end

        always_ff @(posedge read_clock or posedge read_reset_async)
            if (read_reset_async) begin
                ram_valid    <= 1'b0;
                output_valid <= 1'b0;
                read_valid   <= 1'b0;
            end else begin
                if (ram_valid_load)    ram_valid    <= fetch && !clearing;
                if (output_valid_load) output_valid <= advance && !clearing;
                if (read_valid_load)   read_valid   <= move && !clearing;
            end

        always_ff @(posedge read_clock or posedge power_on_reset)
            if (power_on_reset) read_gray <= '0;
            else if (gray_load) read_gray <= read_clear ? '0 : binary_to_gray(read_pointer_next);

    end else begin : no_output_stage
        assign output_valid = ram_valid;
        assign move         = output_valid && (!read_valid || read_take);
        assign advance      = move;
        assign fetch        = active && !drained && (!ram_valid || advance);

        always_ff @(posedge read_clock or posedge read_reset_async)
            if (read_reset_async) begin
                read_pointer      <= '0;
                read_pointer_next <= PB'(1);
                ram_valid         <= 1'b0;
                read_valid        <= 1'b0;
            end else if (read_reset_sync || read_clear) begin
                read_pointer      <= '0;
                read_pointer_next <= PB'(1);
                ram_valid         <= 1'b0;
                read_valid        <= 1'b0;
            end else begin
                if (fetch) begin
                    read_pointer      <= read_pointer_next;
                    read_pointer_next <= read_pointer_next + 1'b1;
                end
                if (fetch)
                    ram_valid <= 1'b1;
                else if (move)
                    ram_valid <= 1'b0;
                if (move)
                    read_valid <= 1'b1;
                else if (read_take)
                    read_valid <= 1'b0;
            end

        always_ff @(posedge read_clock or posedge power_on_reset)
            if (power_on_reset)  read_gray <= '0;
            else if (read_clear) read_gray <= '0;
            else if (fetch)      read_gray <= binary_to_gray(read_pointer_next);
    end

endmodule

/* verilator lint_on PINCONNECTEMPTY */
