// ============================================================================
// hvc_system_registers.sv
// Identity, attention, cycle counter and LED registers
// ============================================================================

module hvc_system_registers (
    input  logic        clock,
    input  logic        reset,

    input  logic [11:0] attention_events,
    output logic        attention,
    output logic [3:0]  leds,

    input  logic        register_select,
    input  logic        register_write,
    input  logic [15:0] register_address,
    input  logic [31:0] register_write_data,
    output logic        register_ready,
    output logic [31:0] register_read_data,
    output logic        register_error
);

    localparam logic [31:0] SYSTEM_ID = 32'h4856_4301;

    logic [31:0] scratch;
    logic [11:0] attention_latched;
    logic [11:0] attention_mask;
    logic [63:0] cycles;
    logic [31:0] cycles_high_latched;

    always_ff @(posedge clock)
        if (reset) cycles <= '0;
        else       cycles <= cycles + 1'b1;

    // The level crosses to clk_usb, so it leaves from a flop. Taken straight
    // from the gates, a clear and an event in one cycle could pulse it low.
    always_ff @(posedge clock)
        if (reset) attention <= 1'b0;
        else       attention <= |(attention_latched & attention_mask);

    always_ff @(posedge clock)
        if (reset) begin
            scratch             <= '0;
            attention_latched   <= '0;
            attention_mask      <= 12'hFFF;
            leds                <= '0;
            cycles_high_latched <= '0;
            register_ready      <= 1'b0;
            register_read_data  <= '0;
            register_error      <= 1'b0;
        end else begin
            register_ready     <= register_select;
            register_error     <= 1'b0;
            register_read_data <= '0;

            // Events landing in the cycle of a clearing write stay set.
            attention_latched <= attention_latched | attention_events;

            if (register_select) begin
                case (register_address)
                    16'h000: register_read_data <= SYSTEM_ID;
                    16'h004: begin
                        register_read_data <= scratch;
                        if (register_write) scratch <= register_write_data;
                    end
                    16'h008: begin
                        register_read_data <= {20'b0, attention_latched};
                        if (register_write)
                            attention_latched <= (attention_latched & ~register_write_data[11:0])
                                               | attention_events;
                    end
                    16'h00C: begin
                        register_read_data <= {20'b0, attention_mask};
                        if (register_write) attention_mask <= register_write_data[11:0];
                    end
                    16'h010: begin
                        register_read_data  <= cycles[31:0];
                        cycles_high_latched <= cycles[63:32];
                    end
                    16'h014: register_read_data <= cycles_high_latched;
                    16'h018: begin
                        register_read_data <= {28'b0, leds};
                        if (register_write) leds <= register_write_data[3:0];
                    end
                    default: register_error <= 1'b1;
                endcase
            end
        end

endmodule
