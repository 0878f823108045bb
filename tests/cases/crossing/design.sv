// ============================================================================
// design.sv
// Small crossing design for the crossing report's cases
// ============================================================================

// GATE_TREE, STRAY, PUBLISH_FAULT and OSCILLATOR_CLOCK each plant one fault.

module hvc_small_registers (
    input  logic       clock,
    input  logic [1:0] events,
    output logic       attention,
    output logic       stray
);

    logic [1:0] attention_latched;
    logic [1:0] attention_mask;

    always_ff @(posedge clock) begin
        attention_latched <= attention_latched | events;
        attention_mask    <= ~events;
        stray             <= events[0];
    end

`ifdef GATE_TREE
    assign attention = |(attention_latched & attention_mask);
`else
    logic attention_level;

    always_ff @(posedge clock)
        attention_level <= |(attention_latched & attention_mask);

    assign attention = attention_level;
`endif

endmodule

module hvc_small_bridge (
    input  logic usb_clock,
    input  logic attention_in,
    input  logic stray_in,
    output logic reset_toggle,
    output logic attention_seen,
    output logic stray_seen
);

    logic attention_synced;

    hvc_sync attention_sync (
        .clock    (usb_clock),
        .data_in  (attention_in),
        .data_out (attention_synced)
    );

    always_ff @(posedge usb_clock) begin
        reset_toggle   <= reset_toggle ^ attention_synced;
        attention_seen <= attention_synced;
`ifdef STRAY
        stray_seen     <= stray_in;
`else
        stray_seen     <= 1'b0;
`endif
    end

endmodule

module hvc_small_fifo (
    input  logic       write_clock,
    input  logic       read_clock,
    input  logic       write_reset,
    input  logic       write_publish,
    output logic [2:0] write_pointer
);

    logic [2:0] write_gray;
    logic [2:0] count;

    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset)        count <= '0;
        else if (write_publish) count <= count + 1'b1;

    always_ff @(posedge write_clock or posedge write_reset)
        if (write_reset)        write_gray <= '0;
        else if (write_publish) write_gray <= count ^ (count >> 1);

    hvc_sync #(.WIDTH(3)) write_pointer_sync (
        .clock    (read_clock),
        .data_in  (write_gray),
        .data_out (write_pointer)
    );

endmodule

module hvc_small_port (
    input  logic       clk_core,
    input  logic       power_on_reset,
    input  logic       rx_clock,
    input  logic       lost,
    input  logic       reset_toggle,
    input  logic       frame_end,
    output logic [2:0] write_pointer
);

    // ------------------------------------------------------------------------
    // Clock-loss hold and receive reset
    // ------------------------------------------------------------------------

    logic hold;
    logic hold_stopped;
    logic rx_reset;

    hvc_small_monitor monitor (
        .clock        (clk_core),
        .lost         (lost),
        .hold         (hold),
        .hold_stopped (hold_stopped)
    );

    // The fault clears the receive domain straight from the hold, so a clear
    // can land just ahead of an RXC edge.
    hvc_port_rx_reset rx_reset_control (
        .clock          (rx_clock),
        .power_on_reset (power_on_reset),
        .hold           (hold),
`ifdef PUBLISH_FAULT
        .hold_stopped   (hold),
`else
        .hold_stopped   (hold_stopped),
`endif
        .request_toggle (reset_toggle),
        .cut_start      (),
        .reset          (rx_reset)
    );

    // ------------------------------------------------------------------------
    // Publish and receive FIFO pointer
    // ------------------------------------------------------------------------

    logic publish;

    hvc_small_mac rx_mac (
        .clock        (rx_clock),
        .reset        (rx_reset),
        .frame_end    (frame_end),
        .fifo_publish (publish)
    );

    hvc_small_fifo rx_fifo (
        .write_clock   (rx_clock),
        .read_clock    (clk_core),
        .write_reset   (power_on_reset),
        .write_publish (publish),
        .write_pointer (write_pointer)
    );

endmodule

module hvc_small_monitor (
    input  logic clock,
    input  logic lost,
    output logic hold,
    output logic hold_stopped
);

    always_ff @(posedge clock) begin
        hold         <= lost;
        hold_stopped <= hold;
    end

endmodule

module hvc_small_mac (
    input  logic clock,
    input  logic reset,
    input  logic frame_end,
    output logic fifo_publish
);

    always_ff @(posedge clock or posedge reset)
        if (reset) fifo_publish <= 1'b0;
        else       fifo_publish <= frame_end;

endmodule

module hvc_small_trace (
    input  logic       clk_core,
    input  logic       clk_mem,
    input  logic       power_on_reset,
    input  logic       publish,
    output logic [2:0] write_pointer
);

    hvc_small_fifo record_fifo (
        .write_clock   (clk_core),
        .read_clock    (clk_mem),
        .write_reset   (power_on_reset),
        .write_publish (publish),
        .write_pointer (write_pointer)
    );

endmodule

module hvc_small_sdram (
    input  logic       clk_core,
    input  logic       clk_mem,
    input  logic       power_on_reset,
    input  logic [3:0] value,
    output logic       parity
);

    logic [3:0] settings;
    logic [3:0] settings_at_memory;

    always_ff @(posedge clk_core)
        settings <= value;

    hvc_port_handshake #(
        .WIDTH (4)
    ) settings_crossing (
        .source_clock            (clk_core),
        .source_reset_async      (power_on_reset),
        .source_reset_sync       (1'b0),
        .source_valid            (1'b1),
        .source_ready            (),
        .source_data             (settings),
        .destination_clock       (clk_mem),
        .destination_reset_async (power_on_reset),
        .destination_reset_sync  (1'b0),
        .destination_valid       (),
        .destination_data        (settings_at_memory)
    );

    always_ff @(posedge clk_mem)
        parity <= ^settings_at_memory;

endmodule

module hvc_top (
    input  logic       clk25,
    input  logic       reset_n,
    input  logic       usb_clkout,
    input  logic       eth0_rxc,
    input  logic [3:0] value,
    output logic [7:0] result
);

    // ------------------------------------------------------------------------
    // Clocks and power-on reset
    // ------------------------------------------------------------------------

    logic clk_tx;
    logic clk_tx90;
    logic clk_core;
    logic clk_mem;
    logic pll_locked;
    logic power_on_reset;

    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (4),
        .CLKOS_DIV     (4),
        .CLKOS2_DIV    (10),
        .CLKOS3_DIV    (5),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS3_ENABLE ("ENABLED")
    ) pll (
        .CLKI         (clk25),
        .CLKFB        (clk_tx),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_tx),
        .CLKOS        (clk_tx90),
        .CLKOS2       (clk_core),
        .CLKOS3       (clk_mem),
        .LOCK         (pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    assign power_on_reset = ~reset_n | ~pll_locked;

    // ------------------------------------------------------------------------
    // Attention level and host bridge
    // ------------------------------------------------------------------------

    logic attention;
    logic stray;
    logic reset_toggle;

    hvc_small_registers system_registers (
        .clock     (clk_core),
        .events    (value[1:0]),
        .attention (attention),
        .stray     (stray)
    );

    hvc_small_bridge host_bridge (
        .usb_clock      (usb_clkout),
        .attention_in   (attention),
        .stray_in       (stray),
        .reset_toggle   (reset_toggle),
        .attention_seen (result[0]),
        .stray_seen     (result[1])
    );

    // ------------------------------------------------------------------------
    // Gray pointer and held data between clk_core and clk_mem
    // ------------------------------------------------------------------------

    hvc_small_trace trace (
        .clk_core       (clk_core),
        .clk_mem        (clk_mem),
        .power_on_reset (power_on_reset),
        .publish        (value[2]),
        .write_pointer  (result[4:2])
    );

    hvc_small_sdram sdram (
        .clk_core       (clk_core),
        .clk_mem        (clk_mem),
        .power_on_reset (power_on_reset),
        .value          (value),
        .parity         (result[5])
    );

    // ------------------------------------------------------------------------
    // Receive port 0 with its clock-loss hold
    // ------------------------------------------------------------------------

    logic [2:0] rx_pointer;

    for (genvar port = 0; port < 1; port++) begin : ethernet
        hvc_small_port mac (
            .clk_core       (clk_core),
            .power_on_reset (power_on_reset),
            .rx_clock       (eth0_rxc),
            .lost           (value[3]),
            .reset_toggle   (reset_toggle),
            .frame_end      (value[0]),
            .write_pointer  (rx_pointer)
        );
    end

`ifdef OSCILLATOR_CLOCK
    always_ff @(posedge clk25)
`else
    always_ff @(posedge clk_core)
`endif
        result[7:6] <= {^rx_pointer, 1'b0};

endmodule
