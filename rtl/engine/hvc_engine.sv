// ============================================================================
// hvc_engine.sv
// Eight-thread barrel RV32I packet engine
// ============================================================================

module hvc_engine #(
    parameter IMEM_INIT    = "",
    parameter DMEM_INIT    = "",
    parameter IMEM_PLUSARG = "",
    parameter DMEM_PLUSARG = ""
) (
    input  logic        clock,
    input  logic        gated_clock,
    input  logic        reset,
    input  logic [1:0]  engine_index,
    input  logic        clock_enable,
    input  logic        gate_enable,
    output logic        gate_request,

    // coprocessor port
    output logic        request_valid,
    output logic [2:0]  request_thread,
    output logic [2:0]  request_code,
    output logic [10:0] request_offset,
    output logic [4:0]  request_size,
    output logic [31:0] request_value,
    input  logic [7:0]  request_space,
    input  logic        response_valid,
    input  logic [2:0]  response_thread,
    input  logic [31:0] response_data,

    // loader hand-over
    input  logic        packet_valid,
    input  logic [2:0]  packet_thread,
    input  logic [31:0] packet_descriptor,

    // register slave for the control, instruction and data memory ranges
    input  logic        register_select,
    input  logic        imem_select,
    input  logic        dmem_select,
    input  logic        register_write,
    input  logic [15:0] register_address,
    input  logic [31:0] register_write_data,
    output logic        register_ready,
    output logic [31:0] register_read_data,
    output logic        register_error,

    output logic        attention_trap,
    output logic        attention_parity
);

    // The thread pipeline, the register files and the thread state run on
    // gated_clock and take clock_enable. The register slave, the host memory
    // path, both memories, the descriptor queues, the gate request and the
    // attention pulses run on clock, so the host is answered while the gate is
    // closed. Logic on clock that acts in step with the threads takes
    // gate_enable instead, because the ASIC gate ties clock_enable high.
    // A reset opens the gate only from its second cycle, so it must last two
    // cycles or more to reach the gated flops.

    // ------------------------------------------------------------------------
    // Register slave and host memory path
    // ------------------------------------------------------------------------

    logic              run;
    logic              allow_gate;
    logic              fill_active;
    logic              running;
    logic [7:0]        trapped;
    logic [7:0]        waiting;
    logic [7:0]        issued;
    logic [7:0]        answered;
    logic [7:0]        queue_empty;
    logic [31:0]       parity_errors;
    logic [31:0]       instructions;
    logic [7:0][10:0]  thread_pc;

    logic              host_imem_write_enable;
    logic [10:0]       host_imem_write_address;
    logic [35:0]       host_imem_write_data;
    logic              host_imem_read_enable;
    logic [10:0]       host_imem_read_address;
    logic              host_dmem_read_pending;
    logic              host_dmem_write_enable;
    logic              host_dmem_read_enable;
    logic [9:0]        host_dmem_address;
    logic [31:0]       host_dmem_write_data;
    logic [35:0]       imem_read_data;
    logic [31:0]       dmem_read_data;
    logic              c5_load;

    hvc_engine_host host (
        .clock               (clock),
        .reset               (reset),
        .gate_enable         (gate_enable),
        .register_select     (register_select),
        .imem_select         (imem_select),
        .dmem_select         (dmem_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ready      (register_ready),
        .register_read_data  (register_read_data),
        .register_error      (register_error),
        .run                 (run),
        .allow_gate          (allow_gate),
        .waiting             ({issued & ~answered, waiting & queue_empty}),
        .trapped             (trapped),
        .parity_errors       (parity_errors),
        .instructions        (instructions),
        .thread_pc           (thread_pc),
        .imem_write_enable   (host_imem_write_enable),
        .imem_write_address  (host_imem_write_address),
        .imem_write_data     (host_imem_write_data),
        .imem_read_enable    (host_imem_read_enable),
        .imem_read_address   (host_imem_read_address),
        .imem_read_data      (imem_read_data[31:0]),
        .fill_active         (fill_active),
        .dmem_read_pending   (host_dmem_read_pending),
        .dmem_load_in_flight (c5_load),
        .dmem_write_enable   (host_dmem_write_enable),
        .dmem_read_enable    (host_dmem_read_enable),
        .dmem_address        (host_dmem_address),
        .dmem_write_data     (host_dmem_write_data),
        .dmem_read_data      (dmem_read_data)
    );

    // Clearing run, and the parity fill after reset, stop instruction issue.
    // The thread state is kept, so setting run again resumes every thread
    // where it stopped; only reset starts the threads at PC 0.
    assign running = run && !fill_active;

    // ------------------------------------------------------------------------
    // Descriptor queues
    // ------------------------------------------------------------------------

    // Two entries per thread. The loader never hands a thread a third
    // descriptor, so a push into a full queue is dropped.
    logic [31:0]      descriptor_store [16];
    logic [7:0]       queue_head;
    logic [7:0]       queue_tail;
    logic [7:0][1:0]  queue_count;
    logic             queue_push;
    logic             packet_pop;
    logic [2:0]       c4_thread;

    assign queue_push = packet_valid && queue_count[packet_thread] != 2'd2;

    always_ff @(posedge clock)
        if (queue_push)
            descriptor_store[{packet_thread, queue_tail[packet_thread]}] <= packet_descriptor;

    logic [7:0] push_hit;
    logic [7:0] pop_hit;

    always_comb
        for (int t = 0; t < 8; t++) begin
            push_hit[t]    = queue_push && packet_thread == t[2:0];
            pop_hit[t]     = gate_enable && packet_pop && c4_thread == t[2:0];
            queue_empty[t] = queue_count[t] == 2'd0;
        end

    always_ff @(posedge clock)
        if (reset) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            queue_head <= queue_head ^ pop_hit;
            queue_tail <= queue_tail ^ push_hit;
            for (int t = 0; t < 8; t++)
                queue_count[t] <= queue_count[t] + {1'b0, push_hit[t]} - {1'b0, pop_hit[t]};
        end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic        fetch;
    logic [2:0]  turn;
    logic        rf_read_enable;
    logic [7:0]  rf_read_address_a;
    logic [7:0]  rf_read_address_b;
    logic [31:0] rf_read_data_a;
    logic [31:0] rf_read_data_b;
    logic        rf_write_enable;
    logic [7:0]  rf_write_address;
    logic [31:0] rf_write_data;
    logic        thread_load;
    logic        thread_store;
    logic [9:0]  c4_word;
    logic [31:0] c4_store_data;
    logic [3:0]  c4_store_mask;

    // Instruction memory: 32 data bits and one parity bit per byte
    hvc_ram_sdp #(
        .WIDTH        (36),
        .DEPTH        (2048),
        .MASK_BITS    (1),
        .INIT_FILE    (IMEM_INIT),
        .INIT_PLUSARG (IMEM_PLUSARG)
    ) instruction_memory (
        .clock         (clock),
        .write_enable  (host_imem_write_enable),
        .write_address (host_imem_write_address),
        .write_data    (host_imem_write_data),
        .write_mask    (1'b1),
        .read_enable   ((gate_enable && fetch) || host_imem_read_enable),
        .read_address  (host_imem_read_enable ? host_imem_read_address : thread_pc[turn]),
        .read_data     (imem_read_data)
    );

    // Register file, one copy per read port
    hvc_ram_sdp #(
        .WIDTH     (32),
        .DEPTH     (256),
        .MASK_BITS (1)
    ) register_file_a (
        .clock         (gated_clock),
        .write_enable  (rf_write_enable),
        .write_address (rf_write_address),
        .write_data    (rf_write_data),
        .write_mask    (1'b1),
        .read_enable   (rf_read_enable),
        .read_address  (rf_read_address_a),
        .read_data     (rf_read_data_a)
    );

    hvc_ram_sdp #(
        .WIDTH     (32),
        .DEPTH     (256),
        .MASK_BITS (1)
    ) register_file_b (
        .clock         (gated_clock),
        .write_enable  (rf_write_enable),
        .write_address (rf_write_address),
        .write_data    (rf_write_data),
        .write_mask    (1'b1),
        .read_enable   (rf_read_enable),
        .read_address  (rf_read_address_b),
        .read_data     (rf_read_data_b)
    );

    // Data memory, shared by the eight threads and the host
    hvc_ram_sdp #(
        .WIDTH        (32),
        .DEPTH        (1024),
        .MASK_BITS    (4),
        .INIT_FILE    (DMEM_INIT),
        .INIT_PLUSARG (DMEM_PLUSARG)
    ) data_memory (
        .clock         (clock),
        .write_enable  (thread_store || host_dmem_write_enable),
        .write_address (thread_store ? c4_word : host_dmem_address),
        .write_data    (thread_store ? c4_store_data : host_dmem_write_data),
        .write_mask    (thread_store ? c4_store_mask : 4'hF),
        .read_enable   (thread_load || host_dmem_read_enable),
        .read_address  (thread_load ? c4_word : host_dmem_address),
        .read_data     (dmem_read_data)
    );

    // ------------------------------------------------------------------------
    // Fetch (turn)
    // ------------------------------------------------------------------------

    // A thread waiting for a packet or a response is not fetched at all, so a
    // blocked engine drains its pipeline and can be gated with nothing in it.
    logic [7:0] runnable;

    assign runnable = ~trapped & ~(waiting & queue_empty) & ~(issued & ~answered);
    assign fetch    = running && runnable[turn];

    logic        c1_valid;
    logic [2:0]  c1_thread;
    logic [10:0] c1_pc;

    always_ff @(posedge gated_clock)
        if (reset) begin
            turn      <= '0;
            c1_valid  <= 1'b0;
            c1_thread <= '0;
            c1_pc     <= '0;
        end else if (clock_enable) begin
            turn      <= turn + 3'd1;
            c1_valid  <= fetch;
            c1_thread <= turn;
            c1_pc     <= thread_pc[turn];
        end

    // ------------------------------------------------------------------------
    // Register read (turn + 1)
    // ------------------------------------------------------------------------

    logic [31:0] instruction;
    logic        parity_error;

    assign instruction  = imem_read_data[31:0];
    assign parity_error = imem_read_data[35:32] != {^instruction[31:24], ^instruction[23:16],
                                                    ^instruction[15:8],  ^instruction[7:0]};

    assign rf_read_enable    = clock_enable && c1_valid;
    assign rf_read_address_a = {c1_thread, instruction[19:15]};
    assign rf_read_address_b = {c1_thread, instruction[24:20]};

    logic        c2_valid;
    logic [2:0]  c2_thread;
    logic [10:0] c2_pc;
    logic [31:0] c2_instruction;
    logic        c2_parity_error;

    always_ff @(posedge gated_clock)
        if (reset) begin
            c2_valid <= 1'b0;
        end else if (clock_enable) begin
            c2_valid        <= c1_valid;
            c2_thread       <= c1_thread;
            c2_pc           <= c1_pc;
            c2_instruction  <= instruction;
            c2_parity_error <= parity_error;
        end

    // ------------------------------------------------------------------------
    // Decode (turn + 2)
    // ------------------------------------------------------------------------

    // The register file data is taken into flops here, so the slow EBR output
    // never starts an execute path.
    logic        decode_illegal;
    logic        decode_lui;
    logic        decode_auipc;
    logic        decode_jal;
    logic        decode_jalr;
    logic        decode_branch;
    logic        decode_load;
    logic        decode_store;
    logic        decode_request;
    logic        decode_blocking;
    logic        decode_packet_wait;
    logic        decode_thread_id;
    logic        decode_use_rs2;
    logic        decode_subtract;
    logic        decode_writes_rd;
    logic [4:0]  decode_request_size;
    logic [31:0] decode_immediate;

    hvc_engine_decode decode (
        .instruction    (c2_instruction),
        .illegal        (decode_illegal),
        .is_lui         (decode_lui),
        .is_auipc       (decode_auipc),
        .is_jal         (decode_jal),
        .is_jalr        (decode_jalr),
        .is_branch      (decode_branch),
        .is_load        (decode_load),
        .is_store       (decode_store),
        .is_request     (decode_request),
        .is_blocking    (decode_blocking),
        .is_packet_wait (decode_packet_wait),
        .is_thread_id   (decode_thread_id),
        .use_rs2        (decode_use_rs2),
        .subtract       (decode_subtract),
        .writes_rd      (decode_writes_rd),
        .request_size   (decode_request_size),
        .immediate      (decode_immediate)
    );

    logic        c3_valid;
    logic [2:0]  c3_thread;
    logic [10:0] c3_pc;
    logic [4:0]  c3_rd;
    logic [2:0]  c3_funct3;
    logic        c3_arithmetic;
    logic [31:0] c3_rs1;
    logic [31:0] c3_rs2;
    logic        c3_parity_error;
    logic        c3_illegal;
    logic        c3_lui;
    logic        c3_auipc;
    logic        c3_jal;
    logic        c3_jalr;
    logic        c3_branch;
    logic        c3_load;
    logic        c3_store;
    logic        c3_request;
    logic        c3_blocking;
    logic        c3_packet_wait;
    logic        c3_thread_id;
    logic        c3_use_rs2;
    logic        c3_subtract;
    logic        c3_writes_rd;
    logic [4:0]  c3_request_size;
    logic [31:0] c3_immediate;

    always_ff @(posedge gated_clock)
        if (reset) begin
            c3_valid <= 1'b0;
        end else if (clock_enable) begin
            c3_valid        <= c2_valid;
            c3_thread       <= c2_thread;
            c3_pc           <= c2_pc;
            c3_rd           <= c2_instruction[11:7];
            c3_funct3       <= c2_instruction[14:12];
            c3_arithmetic   <= c2_instruction[30];
            c3_rs1          <= c2_instruction[19:15] == 5'd0 ? 32'd0 : rf_read_data_a;
            c3_rs2          <= c2_instruction[24:20] == 5'd0 ? 32'd0 : rf_read_data_b;
            c3_parity_error <= c2_parity_error;
            c3_illegal      <= decode_illegal;
            c3_lui          <= decode_lui;
            c3_auipc        <= decode_auipc;
            c3_jal          <= decode_jal;
            c3_jalr         <= decode_jalr;
            c3_branch       <= decode_branch;
            c3_load         <= decode_load;
            c3_store        <= decode_store;
            c3_request      <= decode_request;
            c3_blocking     <= decode_blocking;
            c3_packet_wait  <= decode_packet_wait;
            c3_thread_id    <= decode_thread_id;
            c3_use_rs2      <= decode_use_rs2;
            c3_subtract     <= decode_subtract;
            c3_writes_rd    <= decode_writes_rd;
            c3_request_size <= decode_request_size;
            c3_immediate    <= decode_immediate;
        end

    // ------------------------------------------------------------------------
    // Execute (turn + 3)
    // ------------------------------------------------------------------------

    logic [31:0] rs1;
    logic [31:0] rs2;
    logic [31:0] operand;
    logic [31:0] sum;
    logic        less_signed;
    logic        less_unsigned;
    logic        equal;
    logic [31:0] alu_result;

    assign rs1     = c3_rs1;
    assign rs2     = c3_rs2;
    assign operand = c3_use_rs2 ? rs2 : c3_immediate;

    assign sum           = c3_subtract ? rs1 - operand : rs1 + operand;
    assign less_signed   = $signed(rs1) < $signed(operand);
    assign less_unsigned = rs1 < operand;
    assign equal         = rs1 == operand;

    always_comb
        case (c3_funct3)
            3'b000:  alu_result = sum;
            3'b001:  alu_result = rs1 << operand[4:0];
            3'b010:  alu_result = {31'd0, less_signed};
            3'b011:  alu_result = {31'd0, less_unsigned};
            3'b100:  alu_result = rs1 ^ operand;
            3'b101:  alu_result = c3_arithmetic ? 32'($signed(rs1) >>> operand[4:0])
                                                : rs1 >> operand[4:0];
            3'b110:  alu_result = rs1 | operand;
            default: alu_result = rs1 & operand;
        endcase

    // Next PC candidates; the choice is made at commit
    logic [31:0] pc_byte;
    logic [31:0] pc_plus_four;
    logic [31:0] pc_plus_immediate;
    logic [31:0] jump_target;
    logic        branch_taken;
    logic        take;

    assign pc_byte           = {19'd0, c3_pc, 2'b00};
    assign pc_plus_four      = pc_byte + 32'd4;
    assign pc_plus_immediate = pc_byte + c3_immediate;
    assign jump_target       = c3_jalr ? {sum[31:1], 1'b0} : pc_plus_immediate;

    always_comb
        case (c3_funct3)
            3'b000:  branch_taken = equal;
            3'b001:  branch_taken = !equal;
            3'b100:  branch_taken = less_signed;
            3'b101:  branch_taken = !less_signed;
            3'b110:  branch_taken = less_unsigned;
            default: branch_taken = !less_unsigned;
        endcase

    assign take = c3_jal || c3_jalr || (c3_branch && branch_taken);

    // Data access
    logic        access_misaligned;
    logic        access_outside;
    logic        access_trap;
    logic [31:0] store_data;
    logic [3:0]  store_mask;

    assign access_misaligned = (c3_funct3[1:0] == 2'b01 && sum[0])
                            || (c3_funct3[1:0] == 2'b10 && sum[1:0] != 2'b00);
    assign access_outside    = sum[31:12] != 20'h00010;
    assign access_trap       = (c3_load || c3_store) && (access_misaligned || access_outside);

    always_comb
        case (c3_funct3[1:0])
            2'b00: begin
                store_data = {4{rs2[7:0]}};
                store_mask = 4'b0001 << sum[1:0];
            end
            2'b01: begin
                store_data = {2{rs2[15:0]}};
                store_mask = sum[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                store_data = rs2;
                store_mask = 4'b1111;
            end
        endcase

    // Coprocessor request. An offset with upper bits set is sent as a request
    // that the coprocessor always refuses, so the range flag is set and the
    // refusal counted: bit offset 2047 with width 32 passes 8 x 256 bits, and
    // byte offset 255 with size 8 passes every length for insert and delete.
    logic        bit_offset_high;
    logic        byte_offset_high;
    logic [10:0] request_offset_next;
    logic [4:0]  request_size_next;

    assign bit_offset_high  = rs1[31:11] != 21'd0;
    assign byte_offset_high = rs1[31:8]  != 24'd0;

    always_comb
        case (c3_funct3)
            3'b000, 3'b001: begin
                request_offset_next = bit_offset_high ? 11'h7FF : rs1[10:0];
                request_size_next   = bit_offset_high ? 5'd31   : c3_request_size;
            end
            3'b010, 3'b011: begin
                request_offset_next = byte_offset_high ? 11'h0FF : {3'd0, rs1[7:0]};
                request_size_next   = byte_offset_high ? 5'd7    : c3_request_size;
            end
            default: begin
                request_offset_next = '0;
                request_size_next   = '0;
            end
        endcase

    // Value for rd, or the request value operand
    logic [31:0] result_next;

    always_comb
        if (c3_lui)
            result_next = c3_immediate;
        else if (c3_auipc)
            result_next = pc_plus_immediate;
        else if (c3_jal || c3_jalr)
            result_next = pc_plus_four;
        else if (c3_thread_id)
            result_next = {27'd0, engine_index, c3_thread};
        else if (c3_request)
            result_next = c3_funct3 == 3'b101 ? rs1 : rs2;
        else
            result_next = alu_result;

    logic        c4_valid;
    logic        c4_trap;
    logic        c4_parity_error;
    logic        c4_take;
    logic [10:0] c4_target;
    logic        c4_target_bad;
    logic [10:0] c4_sequential;
    logic        c4_sequential_bad;
    logic        c4_load;
    logic        c4_store;
    logic        c4_request;
    logic        c4_blocking;
    logic        c4_packet_wait;
    logic        c4_writes_rd;
    logic [4:0]  c4_rd;
    logic [2:0]  c4_funct3;
    logic [1:0]  c4_byte;
    logic [31:0] c4_result;
    logic [10:0] c4_request_offset;
    logic [4:0]  c4_request_size;

    always_ff @(posedge gated_clock)
        if (reset) begin
            c4_valid <= 1'b0;
        end else if (clock_enable) begin
            c4_valid          <= c3_valid;
            c4_thread         <= c3_thread;
            c4_trap           <= c3_parity_error || c3_illegal || access_trap;
            c4_parity_error   <= c3_parity_error;
            c4_take           <= take;
            c4_target         <= jump_target[12:2];
            c4_target_bad     <= jump_target[1:0] != 2'b00 || jump_target[31:13] != 19'd0;
            c4_sequential     <= pc_plus_four[12:2];
            c4_sequential_bad <= pc_plus_four[13];
            c4_load           <= c3_load;
            c4_store          <= c3_store;
            c4_request        <= c3_request;
            c4_blocking       <= c3_blocking;
            c4_packet_wait    <= c3_packet_wait;
            c4_writes_rd      <= c3_writes_rd;
            c4_rd             <= c3_rd;
            c4_funct3         <= c3_funct3;
            c4_byte           <= sum[1:0];
            c4_word           <= sum[11:2];
            c4_store_data     <= store_data;
            c4_store_mask     <= store_mask;
            c4_result         <= result_next;
            c4_request_offset <= request_offset_next;
            c4_request_size   <= request_size_next;
        end

    // ------------------------------------------------------------------------
    // Commit and data access (turn + 4)
    // ------------------------------------------------------------------------

    // An instruction that cannot complete this turn leaves no trace and its
    // PC is kept, so the thread retries it at its next turn. One that reaches
    // commit while the engine is stopped is held back the same way and runs
    // again on resume, and no thread store meets a host write.
    logic       commit;
    logic       retire;
    logic       trap;
    logic       send;
    logic       complete;
    logic       wait_packet;

    // A target that is misaligned or outside the instruction memory traps the
    // jump itself, so ENGINE_PC shows where it came from.
    logic [10:0] next_pc;
    logic        next_pc_bad;

    assign next_pc     = c4_take ? c4_target     : c4_sequential;
    assign next_pc_bad = c4_take ? c4_target_bad : c4_sequential_bad;
    assign commit      = c4_valid && running;

    always_comb begin
        retire      = 1'b0;
        trap        = 1'b0;
        send        = 1'b0;
        complete    = 1'b0;
        wait_packet = 1'b0;
        packet_pop  = 1'b0;

        if (commit) begin
            if (c4_trap || next_pc_bad)
                trap = 1'b1;
            else if (c4_load || c4_store)
                retire = !host_dmem_read_pending;
            else if (c4_request && c4_blocking) begin
                if (issued[c4_thread]) begin
                    complete = answered[c4_thread];
                    retire   = answered[c4_thread];
                end else begin
                    send = request_space[c4_thread];
                end
            end else if (c4_request) begin
                send   = request_space[c4_thread];
                retire = request_space[c4_thread];
            end else if (c4_packet_wait) begin
                packet_pop  = !queue_empty[c4_thread];
                retire      = !queue_empty[c4_thread];
                wait_packet = queue_empty[c4_thread];
            end else
                retire = 1'b1;
        end
    end

    assign thread_load  = gate_enable && retire && c4_load;
    assign thread_store = gate_enable && retire && c4_store;

    // Coprocessor request register. It changes only at enabled edges, so it is
    // high in exactly one enabled cycle, the one in which it is taken.
    always_ff @(posedge gated_clock)
        if (reset) begin
            request_valid  <= 1'b0;
            request_thread <= '0;
            request_code   <= '0;
            request_offset <= '0;
            request_size   <= '0;
            request_value  <= '0;
        end else if (clock_enable) begin
            request_valid <= send;
            if (send) begin
                request_thread <= c4_thread;
                request_code   <= c4_funct3;
                request_offset <= c4_request_offset;
                request_size   <= c4_request_size;
                request_value  <= c4_result;
            end
        end

    // ------------------------------------------------------------------------
    // Thread state
    // ------------------------------------------------------------------------

    logic [7:0]  posted_open;
    logic [7:0]  response_hit;
    logic [31:0] result [8];

    always_comb
        for (int t = 0; t < 8; t++)
            response_hit[t] = response_valid && response_thread == t[2:0];

    // Responses are taken in every enabled cycle, also while the engine is
    // stopped. Only reset clears the thread state: a stopped thread keeps its
    // PC, trap state, packet and outstanding request.
    always_ff @(posedge gated_clock)
        if (reset) begin
            thread_pc   <= '0;
            trapped     <= '0;
            waiting     <= '0;
            issued      <= '0;
            answered    <= '0;
            posted_open <= '0;
        end else if (clock_enable) begin
            if (retire)      thread_pc[c4_thread] <= next_pc;
            if (trap)        trapped[c4_thread]   <= 1'b1;
            if (wait_packet) waiting[c4_thread]   <= 1'b1;
            if (packet_pop)  waiting[c4_thread]   <= 1'b0;
            if (send) begin
                issued[c4_thread]      <= c4_blocking;
                posted_open[c4_thread] <= !c4_blocking;
            end
            if (complete) begin
                issued[c4_thread]   <= 1'b0;
                answered[c4_thread] <= 1'b0;
            end
            for (int t = 0; t < 8; t++)
                if (response_hit[t] && issued[t]) answered[t] <= 1'b1;
        end

    always_ff @(posedge gated_clock)
        if (clock_enable && response_valid)
            result[response_thread] <= response_data;

    // ------------------------------------------------------------------------
    // Load alignment (turn + 5)
    // ------------------------------------------------------------------------

    logic        c5_write;
    logic [2:0]  c5_thread;
    logic [4:0]  c5_rd;
    logic [2:0]  c5_funct3;
    logic [1:0]  c5_byte;
    logic [31:0] c5_value;

    always_ff @(posedge gated_clock)
        if (reset) begin
            c5_write <= 1'b0;
            c5_load  <= 1'b0;
        end else if (clock_enable) begin
            c5_write  <= retire && c4_writes_rd;
            c5_load   <= retire && c4_load;
            c5_thread <= c4_thread;
            c5_rd     <= c4_rd;
            c5_funct3 <= c4_funct3;
            c5_byte   <= c4_byte;
            c5_value  <= complete   ? result[c4_thread]
                       : packet_pop ? descriptor_store[{c4_thread, queue_head[c4_thread]}]
                       :              c4_result;
        end

    logic [15:0] load_shifted;
    logic [31:0] load_value;

    assign load_shifted = 16'(dmem_read_data >> {c5_byte, 3'b000});

    always_comb
        case (c5_funct3)
            3'b000:  load_value = {{24{load_shifted[7]}},  load_shifted[7:0]};
            3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
            3'b100:  load_value = {24'd0, load_shifted[7:0]};
            3'b101:  load_value = {16'd0, load_shifted[15:0]};
            default: load_value = dmem_read_data;
        endcase

    // ------------------------------------------------------------------------
    // Register write (turn + 6)
    // ------------------------------------------------------------------------

    logic        c6_write;
    logic [2:0]  c6_thread;
    logic [4:0]  c6_rd;
    logic [31:0] c6_value;

    always_ff @(posedge gated_clock)
        if (reset) begin
            c6_write <= 1'b0;
        end else if (clock_enable) begin
            c6_write  <= c5_write;
            c6_thread <= c5_thread;
            c6_rd     <= c5_rd;
            c6_value  <= c5_load ? load_value : c5_value;
        end

    assign rf_write_enable  = clock_enable && c6_write;
    assign rf_write_address = {c6_thread, c6_rd};
    assign rf_write_data    = c6_value;

    // ------------------------------------------------------------------------
    // Counters and attention
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clock)
        if (reset) begin
            instructions  <= '0;
            parity_errors <= '0;
        end else if (clock_enable) begin
            if (retire)                   instructions  <= instructions + 32'd1;
            if (trap && c4_parity_error)  parity_errors <= parity_errors + 32'd1;
        end

    // One-cycle pulses
    always_ff @(posedge clock)
        if (reset) begin
            attention_trap   <= 1'b0;
            attention_parity <= 1'b0;
        end else begin
            attention_trap   <= gate_enable && trap;
            attention_parity <= gate_enable && trap && c4_parity_error;
        end

    // ------------------------------------------------------------------------
    // Gate request
    // ------------------------------------------------------------------------

    // Requests of a thread are served in order, so the response to a blocking
    // request shows that every earlier request of the thread has left the
    // coprocessor queue. Only a thread whose last request was posted can still
    // have one queued, and then the gate waits 16 enabled cycles after the last
    // request. Two queued requests of one thread wait at most one descriptor
    // cycle and the five-cycle interlock window each (14 cycles), which holds
    // while no other thread's request and no starved loader or rewriter holds
    // the grant back.
    localparam logic [4:0] QUIET_CYCLES = 5'd16;

    logic [4:0] quiet_count;
    logic [7:0] idle;
    logic       response_pending;
    logic       quiet;

    always_ff @(posedge gated_clock)
        if (reset)
            quiet_count <= QUIET_CYCLES;
        else if (clock_enable) begin
            if (request_valid)                     quiet_count <= '0;
            else if (quiet_count != QUIET_CYCLES)  quiet_count <= quiet_count + 5'd1;
        end

    assign idle             = trapped | (waiting & queue_empty);
    assign response_pending = (issued & ~answered) != 8'd0;
    assign quiet            = posted_open == 8'd0 || quiet_count == QUIET_CYCLES;

    always_ff @(posedge clock)
        if (reset) gate_request <= 1'b0;
        else       gate_request <= running && allow_gate && idle == 8'hFF && !response_pending
                                && quiet && !request_valid && !packet_valid && !response_valid;

endmodule
