// ============================================================================
// hvc_engine_host.sv
// Engine register slave and host memory path
// ============================================================================

// Everything in this module runs on the engine's ungated clock, so the host
// reaches registers and memories while the gate is closed and the parity fill
// runs whatever the threads do.
module hvc_engine_host (
    input  logic              clock,
    input  logic              reset,
    input  logic              gate_enable,

    // register slave
    input  logic              register_select,
    input  logic              imem_select,
    input  logic              dmem_select,
    input  logic              register_write,
    input  logic [15:0]       register_address,
    input  logic [31:0]       register_write_data,
    output logic              register_ready,
    output logic [31:0]       register_read_data,
    output logic              register_error,

    // control and status
    output logic              run,
    output logic              allow_gate,
    input  logic [15:0]       waiting,
    input  logic [7:0]        trapped,
    input  logic [31:0]       parity_errors,
    input  logic [31:0]       instructions,
    input  logic [7:0][10:0]  thread_pc,

    // instruction memory, write port and shared read port
    output logic              imem_write_enable,
    output logic [10:0]       imem_write_address,
    output logic [35:0]       imem_write_data,
    output logic              imem_read_enable,
    output logic [10:0]       imem_read_address,
    input  logic [31:0]       imem_read_data,
    output logic              fill_active,

    // data memory, both ports shared with the threads
    output logic              dmem_read_pending,
    input  logic              dmem_load_in_flight,
    output logic              dmem_write_enable,
    output logic              dmem_read_enable,
    output logic [9:0]        dmem_address,
    output logic [31:0]       dmem_write_data,
    input  logic [31:0]       dmem_read_data
);

    // Even parity, one bit per byte
    function automatic logic [3:0] byte_parity(input logic [31:0] word);
        for (int lane = 0; lane < 4; lane++)
            byte_parity[lane] = ^word[8*lane +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        CONTROL,
        IMEM_ACCESS,
        IMEM_DATA,
        DMEM_ACCESS,
        DMEM_DATA
    } state_t;

    state_t       state;
    logic         access_write;
    logic [15:0]  access_address;
    logic [31:0]  access_data;

    logic         imem_address_ok;
    logic         dmem_address_ok;
    logic         imem_allowed;
    logic         dmem_write_allowed;

    assign imem_address_ok    = access_address[15:13] == 3'd0 && access_address[1:0] == 2'd0;
    assign dmem_address_ok    = access_address[15:12] == 4'd0 && access_address[1:0] == 2'd0;
    assign imem_allowed       = imem_address_ok && !run;
    assign dmem_write_allowed = dmem_address_ok && !run;

    // A data memory read takes the read port in a cycle without a thread
    // access. The threads retry their loads and stores while it is pending, and
    // a load in the stage after its read still owns the read register.
    assign dmem_read_pending  = state == DMEM_ACCESS && !access_write && dmem_address_ok;
    assign dmem_read_enable   = dmem_read_pending && !dmem_load_in_flight;
    assign dmem_write_enable  = state == DMEM_ACCESS && access_write && dmem_write_allowed;
    assign dmem_address       = access_address[11:2];
    assign dmem_write_data    = access_data;

    // Control register read data
    logic [31:0] gated_cycles;
    logic [31:0] control_data;
    logic        control_hit;
    logic [3:0]  control_word;

    assign control_word = access_address[5:2];

    always_comb begin
        control_data = '0;
        control_hit  = access_address[15:6] == 10'd0 && access_address[1:0] == 2'd0;
        case (access_address[5:2])
            4'd0:    control_data = {30'd0, allow_gate, run};
            4'd1:    control_data = {16'd0, waiting};
            4'd2:    control_data = {24'd0, trapped};
            4'd3:    control_data = parity_errors;
            4'd4:    control_data = instructions;
            4'd5:    control_data = gated_cycles;
            4'd6,
            4'd7:    control_hit  = 1'b0;
            default: control_data = {19'd0, thread_pc[control_word[2:0]], 2'd0};
        endcase
    end

    always_ff @(posedge clock)
        if (reset) begin
            state              <= IDLE;
            access_write       <= 1'b0;
            access_address     <= '0;
            access_data        <= '0;
            run                <= 1'b1;
            allow_gate         <= 1'b1;
            register_ready     <= 1'b0;
            register_read_data <= '0;
            register_error     <= 1'b0;
        end else begin
            register_ready <= 1'b0;

            case (state)
                IDLE:
                    if (register_select || imem_select || dmem_select) begin
                        access_write   <= register_write;
                        access_address <= register_address;
                        access_data    <= register_write_data;
                        if (register_select)  state <= CONTROL;
                        else if (imem_select) state <= IMEM_ACCESS;
                        else                  state <= DMEM_ACCESS;
                    end

                // Writes to read-only registers are ignored
                CONTROL: begin
                    if (control_hit && access_write && control_word == 4'd0) begin
                        run        <= access_data[0];
                        allow_gate <= access_data[1];
                    end
                    register_ready     <= 1'b1;
                    register_error     <= !control_hit;
                    register_read_data <= access_write ? 32'd0 : control_data;
                    state              <= IDLE;
                end

                IMEM_ACCESS:
                    if (!imem_allowed || access_write) begin
                        register_ready     <= 1'b1;
                        register_error     <= !imem_allowed;
                        register_read_data <= '0;
                        state              <= IDLE;
                    end else begin
                        state <= IMEM_DATA;
                    end

                IMEM_DATA: begin
                    register_ready     <= 1'b1;
                    register_error     <= 1'b0;
                    register_read_data <= imem_read_data;
                    state              <= IDLE;
                end

                DMEM_ACCESS:
                    if (access_write || !dmem_address_ok) begin
                        register_ready     <= 1'b1;
                        register_error     <= access_write ? !dmem_write_allowed : 1'b1;
                        register_read_data <= '0;
                        state              <= IDLE;
                    end else if (dmem_read_enable) begin
                        state <= DMEM_DATA;
                    end

                DMEM_DATA: begin
                    register_ready     <= 1'b1;
                    register_error     <= 1'b0;
                    register_read_data <= dmem_read_data;
                    state              <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Gated cycle counter
    // ------------------------------------------------------------------------

    always_ff @(posedge clock)
        if (reset)             gated_cycles <= '0;
        else if (!gate_enable) gated_cycles <= gated_cycles + 32'd1;

    // ------------------------------------------------------------------------
    // Parity fill
    // ------------------------------------------------------------------------

    // The image files hold 32-bit words, so the loaded parity bits are zero.
    // After reset every word is read once and written back with its parity
    // while the threads are held. The fill reads only in a cycle in which the
    // sequencer is idle and no select arrives, so a host write can never land
    // between a fill read and its write-back.
    logic [11:0] fill_next;
    logic        fill_read;
    logic        fill_write;
    logic [10:0] fill_write_address;
    logic        host_imem_write;
    logic        host_imem_read;

    assign fill_read = fill_active && !fill_next[11] && state == IDLE
                    && !register_select && !imem_select && !dmem_select;

    always_ff @(posedge clock)
        if (reset) begin
            fill_active        <= 1'b1;
            fill_next          <= '0;
            fill_write         <= 1'b0;
            fill_write_address <= '0;
        end else begin
            fill_write <= fill_read;
            if (fill_read) begin
                fill_next          <= fill_next + 12'd1;
                fill_write_address <= fill_next[10:0];
            end
            if (fill_next[11] && !fill_write)
                fill_active <= 1'b0;
        end

    assign host_imem_write    = state == IMEM_ACCESS && access_write && imem_allowed;
    assign host_imem_read     = state == IMEM_ACCESS && !access_write && imem_allowed;

    assign imem_write_enable  = host_imem_write || fill_write;
    assign imem_write_address = host_imem_write ? access_address[12:2] : fill_write_address;
    assign imem_write_data    = host_imem_write ? {byte_parity(access_data), access_data}
                                                : {byte_parity(imem_read_data), imem_read_data};
    assign imem_read_enable   = host_imem_read || fill_read;
    assign imem_read_address  = host_imem_read ? access_address[12:2] : fill_next[10:0];

endmodule
