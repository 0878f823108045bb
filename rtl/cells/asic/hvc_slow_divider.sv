// ============================================================================
// hvc_slow_divider.sv
// Divide-by-two slow clock through a clock gate
// ============================================================================

module hvc_slow_divider (
    input  logic clock,
    input  logic reset,
    output logic slow_clock,
    output logic slow_enable,
    output logic slow_phase
);

    // The slow clock rises at the end of every fast cycle in which slow_phase
    // is high, as the enable does on the FPGA.
    always_ff @(posedge clock)
        if (reset) slow_phase <= 1'b0;
        else       slow_phase <= ~slow_phase;

    // The gate stays open during a reset, so the slow flops see every fast
    // edge and take their synchronous reset. A divider held in reset would
    // stop the slow clock and leave them uncleared.
    /* verilator lint_off PINCONNECTEMPTY */
    hvc_clock_gate gate (
        .clock        (clock),
        .enable       (slow_phase | reset),
        .test_enable  (1'b0),
        .gated_clock  (slow_clock),
        .clock_enable ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign slow_enable = 1'b1;

endmodule
