// ============================================================================
// hvc_bridge_usb.sv
// FT232H synchronous FIFO pin sequencer
// ============================================================================

module hvc_bridge_usb (
    input  logic       clock,
    input  logic       reset,

    // pins
    input  logic [7:0] usb_data_in,
    output logic [7:0] usb_data_out,
    output logic       usb_data_drive,
    input  logic       usb_rxf_n,
    input  logic       usb_txe_n,
    output logic       usb_rd_n,
    output logic       usb_wr_n,
    output logic       usb_oe_n,
    output logic       usb_siwu_n,

    // received bytes
    output logic       receive_valid,
    output logic [7:0] receive_data,
    input  logic       receive_pop,

    // bytes to send
    input  logic       transmit_push,
    input  logic [7:0] transmit_data,
    output logic       transmit_room,
    input  logic       transmit_active,
    output logic       transmit_idle
);

    localparam int DEPTH = 4;

    typedef enum logic [1:0] {IDLE, OPEN, READ, WRITE} mode_t;

    mode_t mode;

    // ------------------------------------------------------------------------
    // Byte FIFOs
    // ------------------------------------------------------------------------

    logic                   read_transfer;
    logic                   write_transfer;
    logic [$clog2(DEPTH):0] receive_count;
    logic                   receive_empty;
    logic                   transmit_load;
    logic [7:0]             transmit_next;
    logic                   transmit_empty;
    logic [$clog2(DEPTH):0] transmit_count;

    assign read_transfer  = !usb_rd_n && !usb_rxf_n;
    assign write_transfer = !usb_wr_n && !usb_txe_n;

    hvc_bridge_byte_fifo #(
        .DEPTH (DEPTH)
    ) receive_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (read_transfer),
        .push_data (usb_data_in),
        .pop       (receive_pop),
        .pop_data  (receive_data),
        .count     (receive_count),
        .empty     (receive_empty)
    );

    assign receive_valid = !receive_empty;

    hvc_bridge_byte_fifo #(
        .DEPTH (DEPTH)
    ) transmit_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (transmit_push),
        .push_data (transmit_data),
        .pop       (transmit_load),
        .pop_data  (transmit_next),
        .count     (transmit_count),
        .empty     (transmit_empty)
    );

    assign transmit_room = transmit_count != DEPTH[$clog2(DEPTH):0];
    // The last byte counts as sent at the edge that moves it, so the receiver
    // starts on bytes read ahead while the pins turn round.
    assign transmit_idle = transmit_empty && (usb_wr_n || write_transfer);

    // ------------------------------------------------------------------------
    // Pin sequencer
    // ------------------------------------------------------------------------

    // RD# may stay low for the next edge only if the byte that edge can bring
    // still fits, counting the byte taken at this edge.
    logic [$clog2(DEPTH):0] receive_count_after;
    logic                   receive_can_continue;
    logic                   transmit_wanted;
    logic                   write_start;

    assign receive_count_after  = receive_count + {{$clog2(DEPTH){1'b0}}, read_transfer}
                                                - {{$clog2(DEPTH){1'b0}}, receive_pop};
    assign receive_can_continue = receive_count_after < DEPTH[$clog2(DEPTH):0];
    assign transmit_wanted      = !transmit_empty || transmit_active;

    // OE# is high through the whole IDLE cycle, so a byte waiting there is
    // driven at once.
    assign write_start   = mode == IDLE && !transmit_empty;
    assign transmit_load = (write_start || (mode == WRITE && (usb_wr_n || write_transfer))) && !transmit_empty;

    always_ff @(posedge clock)
        if (reset) begin
            mode           <= IDLE;
            usb_oe_n       <= 1'b1;
            usb_rd_n       <= 1'b1;
            usb_wr_n       <= 1'b1;
            usb_data_drive <= 1'b0;
            usb_data_out   <= '0;
        end else begin
            case (mode)
                // OE# has been high for a whole cycle before the data is driven,
                // and the data is released a cycle before OE# falls.
                IDLE:
                    if (write_start) begin
                        usb_data_drive <= 1'b1;
                        usb_data_out   <= transmit_next;
                        usb_wr_n       <= 1'b0;
                        mode           <= WRITE;
                    end else if (transmit_active) begin
                        mode <= WRITE;
                    end else if (!usb_rxf_n) begin
                        usb_oe_n <= 1'b0;
                        mode     <= OPEN;
                    end

                // OE# stays low while the receive FIFO is full, because the
                // receiver drains it and the next byte follows at once.
                OPEN:
                    if (usb_rxf_n || transmit_wanted) begin
                        usb_oe_n <= 1'b1;
                        mode     <= IDLE;
                    end else if (receive_can_continue) begin
                        usb_rd_n <= 1'b0;
                        mode     <= READ;
                    end

                READ:
                    if (usb_rxf_n || transmit_wanted) begin
                        usb_rd_n <= 1'b1;
                        usb_oe_n <= 1'b1;
                        mode     <= IDLE;
                    end else if (!receive_can_continue) begin
                        usb_rd_n <= 1'b1;
                        mode     <= OPEN;
                    end

                WRITE: begin
                    usb_data_drive <= 1'b1;
                    if (usb_wr_n || write_transfer) begin
                        if (!transmit_empty) begin
                            usb_data_out <= transmit_next;
                            usb_wr_n     <= 1'b0;
                        end else begin
                            usb_wr_n <= 1'b1;
                            if (!transmit_active) begin
                                usb_data_drive <= 1'b0;
                                mode           <= IDLE;
                            end
                        end
                    end
                end

                default:
                    mode <= IDLE;
            endcase
        end

    assign usb_siwu_n = 1'b1;

endmodule
