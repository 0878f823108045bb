// ============================================================================
// hvc_host_driver.sv
// Host side of the USB FIFO register protocol
// ============================================================================

module hvc_host_driver (
    output logic       usb_clkout,
    inout  wire  [7:0] usb_data,
    output logic       usb_rxf_n,
    output logic       usb_txe_n,
    input  logic       usb_rd_n,
    input  logic       usb_wr_n,
    input  logic       usb_oe_n,
    input  logic       usb_siwu_n
);

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Protocol constants
    // ------------------------------------------------------------------------

    localparam byte unsigned FLAG          = 8'h7E;
    localparam byte unsigned ESCAPE        = 8'h7D;
    localparam byte unsigned TYPE_COMMAND  = 8'h00;
    localparam byte unsigned TYPE_ATTENTION = 8'h01;

    localparam byte unsigned COMMAND_READ        = 8'h01;
    localparam byte unsigned COMMAND_WRITE       = 8'h02;
    localparam byte unsigned COMMAND_READ_BLOCK  = 8'h03;
    localparam byte unsigned COMMAND_WRITE_BLOCK = 8'h04;
    localparam byte unsigned COMMAND_POLL        = 8'h05;

    usb_fifo_device device (
        .usb_clkout (usb_clkout),
        .usb_data   (usb_data),
        .usb_rxf_n  (usb_rxf_n),
        .usb_txe_n  (usb_txe_n),
        .usb_rd_n   (usb_rd_n),
        .usb_wr_n   (usb_wr_n),
        .usb_oe_n   (usb_oe_n),
        .usb_siwu_n (usb_siwu_n)
    );

    // ------------------------------------------------------------------------
    // State and error log
    // ------------------------------------------------------------------------

    byte unsigned next_sequence;
    bit           busy;
    realtime      response_timeout;
    realtime      last_response;
    string        errors [$];
    int           attention_frames;
    byte unsigned attention_status;
    int           frames_sent;
    int           responses;

    initial begin
        next_sequence    = 8'h00;
        busy             = 1'b0;
        response_timeout = 200_000.0;
        last_response    = 0.0;
        attention_frames = 0;
        attention_status = 8'h00;
        frames_sent      = 0;
        responses        = 0;
    end

    function automatic void error(string text);
        errors.push_back($sformatf("host: %s (at %0t)", text, $realtime));
        $display("[%0t] host error: %s", $realtime, text);
    endfunction

    // One user of the link at a time.
    task automatic acquire();
        while (busy)
            @(posedge usb_clkout);
        busy = 1'b1;
    endtask

    function automatic void release_link();
        busy = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // CRC-16/CCITT-FALSE
    // ------------------------------------------------------------------------

    function automatic logic [15:0] crc16(const ref byte unsigned data [$]);
        logic [15:0] crc;
        crc = 16'hFFFF;
        foreach (data[i]) begin
            crc ^= {data[i], 8'h00};
            repeat (8) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
        end
        return crc;
    endfunction

    initial begin
        byte unsigned check [$];
        check = {"1", "2", "3", "4", "5", "6", "7", "8", "9"};
        if (crc16(check) != 16'h29B1)
            $fatal(1, "%m: CRC-16 check value 0x%04h, not 0x29B1", crc16(check));
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // Frames the content (type, sequence, body) with its CRC; flip inverts CRC bits.
    function automatic void encode(const ref byte unsigned content [$], input logic [15:0] flip,
                                   ref byte unsigned framed [$]);
        logic [15:0]  crc;
        byte unsigned whole [$];
        whole = content;
        crc   = crc16(content) ^ flip;
        whole.push_back(crc[15:8]);
        whole.push_back(crc[7:0]);
        framed.delete();
        framed.push_back(FLAG);
        foreach (whole[i])
            if (whole[i] == FLAG || whole[i] == ESCAPE) begin
                framed.push_back(ESCAPE);
                framed.push_back(whole[i] ^ 8'h20);
            end else begin
                framed.push_back(whole[i]);
            end
        framed.push_back(FLAG);
    endfunction

    task automatic send_wire(const ref byte unsigned framed [$]);
        device.push_bytes(framed);
        frames_sent++;
    endtask

    // ------------------------------------------------------------------------
    // Receive decoder
    // ------------------------------------------------------------------------

    byte unsigned response_data   [$];
    int           response_length [$];
    byte unsigned partial [$];
    bit           escaped;

    initial begin
        escaped = 1'b0;
        forever begin
            @(posedge usb_clkout);
            while (device.from_fpga.size() != 0)
                decode_byte(device.from_fpga.pop_front());
        end
    end

    bit trace_bytes;
    initial trace_bytes = $test$plusargs("usb_trace");

    function automatic void decode_byte(byte unsigned value);
        if (trace_bytes)
            $display("[%0t] usb: from the bridge 0x%02h", $realtime, value);
        if (value == FLAG) begin
            if (escaped)
                error("frame from the bridge ends inside an escape");
            else if (partial.size() != 0)
                frame_done();
            partial.delete();
            escaped = 1'b0;
        end else if (value == ESCAPE) begin
            escaped = 1'b1;
        end else begin
            partial.push_back(escaped ? value ^ 8'h20 : value);
            escaped = 1'b0;
        end
    endfunction

    function automatic void frame_done();
        byte unsigned content [$];
        logic [15:0]  crc;
        if (partial.size() < 4) begin
            error($sformatf("frame of %0d bytes from the bridge", partial.size()));
            return;
        end
        if (partial.size() > 2048)
            error($sformatf("frame of %0d bytes from the bridge is over 2048", partial.size()));
        content = partial[0:partial.size() - 3];
        crc     = crc16(content);
        if (crc != {partial[partial.size() - 2], partial[partial.size() - 1]}) begin
            error($sformatf("response CRC 0x%02h%02h, expected 0x%04h", partial[partial.size() - 2],
                            partial[partial.size() - 1], crc));
            return;
        end
        if (content[0] == TYPE_ATTENTION) begin
            if (content.size() != 3)
                error($sformatf("attention frame with a body of %0d bytes", content.size() - 2));
            attention_frames++;
            attention_status = content[content.size() - 1];
            $display("[%0t] host: attention frame, status 0x%02h", $realtime, attention_status);
            return;
        end
        if (content[0] != TYPE_COMMAND) begin
            error($sformatf("frame of unknown type 0x%02h", content[0]));
            return;
        end
        foreach (content[i])
            response_data.push_back(content[i]);
        response_length.push_back(content.size());
        last_response = $realtime;
        responses++;
    endfunction

    // Waits for the next response frame; returns 0 after the timeout.
    task automatic receive(output byte unsigned content [$]);
        realtime limit;
        int      length;
        content.delete();
        limit = $realtime + response_timeout;
        while (response_length.size() == 0 && $realtime < limit)
            @(posedge usb_clkout);
        if (response_length.size() == 0)
            return;
        length = response_length.pop_front();
        repeat (length)
            content.push_back(response_data.pop_front());
    endtask

    // ------------------------------------------------------------------------
    // Command frames
    // ------------------------------------------------------------------------

    // Sends one command frame and returns the response body. ok is 0 when no
    // response came or its type or sequence is wrong. flip corrupts the CRC.
    task automatic exchange(const ref byte unsigned body [$], input logic [15:0] flip,
                            output byte unsigned answer [$], output bit ok);
        byte unsigned sent_sequence;

        send_command(body, flip, sent_sequence);
        receive_response(sent_sequence, answer, ok);
    endtask

    task automatic send_command(const ref byte unsigned body [$], input logic [15:0] flip,
                                output byte unsigned sent_sequence);
        byte unsigned content [$];
        byte unsigned framed  [$];

        sent_sequence = next_sequence;
        next_sequence = next_sequence + 8'd1;
        content       = {TYPE_COMMAND, sent_sequence};
        foreach (body[i])
            content.push_back(body[i]);
        encode(content, flip, framed);
        send_wire(framed);
    endtask

    // Takes the next response frame, which must answer sent_sequence.
    task automatic receive_response(input byte unsigned sent_sequence, output byte unsigned answer [$],
                                    output bit ok);
        byte unsigned reply [$];

        receive(reply);
        answer.delete();
        ok = 1'b0;
        if (reply.size() == 0) begin
            error($sformatf("no response to command frame %0d within %0t", sent_sequence, response_timeout));
            return;
        end
        if (reply[1] != sent_sequence) begin
            error($sformatf("response sequence %0d to command frame %0d", reply[1], sent_sequence));
            return;
        end
        answer = reply[2:$];
        ok     = 1'b1;
    endtask

    function automatic void put32(ref byte unsigned body [$], input logic [31:0] value);
        for (int i = 3; i >= 0; i--)
            body.push_back(value[8*i +: 8]);
    endfunction

    function automatic void add_read(ref byte unsigned body [$], input logic [31:0] address);
        body.push_back(COMMAND_READ);
        put32(body, address);
    endfunction

    function automatic void add_write(ref byte unsigned body [$], input logic [31:0] address,
                                      input logic [31:0] value);
        body.push_back(COMMAND_WRITE);
        put32(body, address);
        put32(body, value);
    endfunction

    function automatic void add_read_block(ref byte unsigned body [$], input logic [31:0] address,
                                           input int count);
        body.push_back(COMMAND_READ_BLOCK);
        put32(body, address);
        body.push_back(8'(count >> 8));
        body.push_back(8'(count));
    endfunction

    function automatic void add_write_block(ref byte unsigned body [$], input logic [31:0] address,
                                            const ref logic [31:0] values [$]);
        body.push_back(COMMAND_WRITE_BLOCK);
        put32(body, address);
        body.push_back(8'(values.size() >> 8));
        body.push_back(8'(values.size()));
        foreach (values[i])
            put32(body, values[i]);
    endfunction

    function automatic void add_poll(ref byte unsigned body [$]);
        body.push_back(COMMAND_POLL);
    endfunction

    // Splits a response body by the commands that were sent. Each command
    // gives one status and its data words (READ one, READ_BLOCK count done,
    // WRITE_BLOCK its count done in data[0]). A frame-level answer (0x00 and a
    // status) gives a single status with frame_level set.
    function automatic bit split(const ref byte unsigned body [$], const ref byte unsigned answer [$],
                                 ref byte unsigned statuses [$], ref logic [31:0] data [$],
                                 output bit frame_level);
        int command_at;
        int answer_at;
        statuses.delete();
        data.delete();
        frame_level = 1'b0;
        if (answer.size() == 2 && answer[0] == 8'h00) begin
            statuses.push_back(answer[1]);
            frame_level = 1'b1;
            return 1'b1;
        end
        command_at = 0;
        answer_at  = 0;
        while (command_at < body.size()) begin
            byte unsigned code;
            int           count;
            code = body[command_at];
            if (answer_at + 2 > answer.size() || answer[answer_at] != code) begin
                error($sformatf("response to command 0x%02h at byte %0d is missing or has code 0x%02h",
                                code, command_at, answer_at < answer.size() ? answer[answer_at] : 8'hFF));
                return 1'b0;
            end
            statuses.push_back(answer[answer_at + 1]);
            answer_at += 2;
            case (code)
                COMMAND_READ: begin
                    if (answer_at + 4 > answer.size()) begin
                        error("READ response without its data");
                        return 1'b0;
                    end
                    data.push_back({answer[answer_at], answer[answer_at + 1], answer[answer_at + 2],
                                    answer[answer_at + 3]});
                    answer_at  += 4;
                    command_at += 5;
                end
                COMMAND_WRITE:
                    command_at += 9;
                // 0x03, data (4 x count), count done (2), status: the status
                // taken above is the first data byte, so it is replaced
                COMMAND_READ_BLOCK: begin
                    int words;
                    int done;
                    words = {body[command_at + 5], body[command_at + 6]};
                    answer_at -= 1;
                    if (answer_at + 4 * words + 3 > answer.size()) begin
                        error($sformatf("READ_BLOCK response of %0d bytes for %0d words",
                                        answer.size() - answer_at + 1, words));
                        return 1'b0;
                    end
                    done = {answer[answer_at + 4 * words], answer[answer_at + 4 * words + 1]};
                    void'(statuses.pop_back());
                    statuses.push_back(answer[answer_at + 4 * words + 2]);
                    if (done > words) begin
                        error($sformatf("READ_BLOCK count done %0d above its count %0d", done, words));
                        return 1'b0;
                    end
                    for (int i = 0; i < words; i++) begin
                        logic [31:0] word;
                        word = {answer[answer_at + 4*i], answer[answer_at + 4*i + 1],
                                answer[answer_at + 4*i + 2], answer[answer_at + 4*i + 3]};
                        if (i < done)
                            data.push_back(word);
                        else if (word != 32'h0)
                            error($sformatf("READ_BLOCK word %0d after the abort is %08h", i, word));
                    end
                    answer_at  += 4 * words + 3;
                    command_at += 7;
                end
                COMMAND_WRITE_BLOCK: begin
                    count = {answer[answer_at], answer[answer_at + 1]};
                    data.push_back(32'(count));
                    answer_at  += 2;
                    command_at += 7 + 4 * {body[command_at + 5], body[command_at + 6]};
                end
                COMMAND_POLL:
                    command_at += 1;
                default: begin
                    error($sformatf("cannot split a response to command 0x%02h", code));
                    return 1'b0;
                end
            endcase
        end
        if (answer_at != answer.size()) begin
            error($sformatf("response has %0d bytes more than its commands need", answer.size() - answer_at));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Sends a command body and splits the answer; ok is 0 on any protocol error.
    task automatic run(const ref byte unsigned body [$], ref byte unsigned statuses [$],
                       ref logic [31:0] data [$], output bit ok);
        byte unsigned answer [$];
        bit           frame_level;
        exchange(body, 16'h0000, answer, ok);
        if (!ok)
            return;
        ok = split(body, answer, statuses, data, frame_level);
        if (ok && frame_level) begin
            error($sformatf("command frame answered as a whole with status 0x%02h", statuses[0]));
            ok = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic reg_read(input logic [31:0] address, output logic [31:0] value,
                            output byte unsigned status);
        byte unsigned body [$];
        byte unsigned statuses [$];
        logic [31:0]  data [$];
        bit           ok;
        add_read(body, address);
        run(body, statuses, data, ok);
        value  = ok ? data[0] : 32'hDEAD_DEAD;
        status = ok ? statuses[0] : 8'hFF;
    endtask

    task automatic reg_write(input logic [31:0] address, input logic [31:0] value,
                             output byte unsigned status);
        byte unsigned body [$];
        byte unsigned statuses [$];
        logic [31:0]  data [$];
        bit           ok;
        add_write(body, address, value);
        run(body, statuses, data, ok);
        status = ok ? statuses[0] : 8'hFF;
    endtask

    task automatic poll(output byte unsigned status);
        byte unsigned body [$];
        byte unsigned statuses [$];
        logic [31:0]  data [$];
        bit           ok;
        add_poll(body);
        run(body, statuses, data, ok);
        status = ok ? statuses[0] : 8'hFF;
    endtask

    // ------------------------------------------------------------------------
    // Block reads in one stream
    // ------------------------------------------------------------------------

    // Every READ_BLOCK frame is queued at once, so the bridge never waits for
    // the host between responses. ok is 0 on a protocol error or on a block
    // that does not complete.
    task automatic read_stream(input logic [31:0] address, input int words, input int per_frame,
                               ref logic [31:0] data [$], output bit ok);
        byte unsigned body      [$];
        byte unsigned answer    [$];
        byte unsigned statuses  [$];
        byte unsigned sequences [$];
        logic [31:0]  part      [$];
        int           frames;
        bit           frame_level;
        bit           received;

        data.delete();
        ok     = 1'b0;
        frames = (words + per_frame - 1) / per_frame;
        for (int f = 0; f < frames; f++) begin
            byte unsigned sent_sequence;
            body.delete();
            add_read_block(body, address + 32'(4 * per_frame * f), stream_count(words, per_frame, f));
            send_command(body, 16'h0000, sent_sequence);
            sequences.push_back(sent_sequence);
        end

        for (int f = 0; f < frames; f++) begin
            int count;
            count = stream_count(words, per_frame, f);
            body.delete();
            add_read_block(body, address + 32'(4 * per_frame * f), count);
            receive_response(sequences[f], answer, received);
            if (!received)
                return;
            if (!split(body, answer, statuses, part, frame_level))
                return;
            if (frame_level || statuses[0][3:0] != 4'd0 || part.size() != count) begin
                error($sformatf("block read %0d at 0x%08h answered with status 0x%02h and %0d of %0d words", f,
                                address + 32'(4 * per_frame * f), statuses[0], part.size(), count));
                return;
            end
            foreach (part[i])
                data.push_back(part[i]);
        end
        ok = 1'b1;
    endtask

    function automatic int stream_count(int words, int per_frame, int frame);
        return words - per_frame * frame < per_frame ? words - per_frame * frame : per_frame;
    endfunction

    // ------------------------------------------------------------------------
    // Response frames on the pins
    // ------------------------------------------------------------------------

    // Counts the bytes and clk_usb cycles of each frame from the bridge, from
    // its opening flag to its closing flag, while a measurement is open. A
    // flag may close one frame and open the next. The measurement starts with
    // the first host byte taken by the bridge, and host bytes are counted apart.
    // At every closing flag the edge, the frame's bytes and the host bytes
    // taken so far are kept.
    longint usb_edges;
    longint frame_open_edge;
    int     frame_wire_bytes;
    bit     measuring;
    int     measured_frames;
    longint measured_wire_bytes;
    longint measured_cycles;
    longint measured_first_edge;
    longint measured_last_edge;
    longint measured_host_bytes;
    longint closing_edges [$];
    int     closing_frame_bytes [$];
    longint closing_host_bytes [$];

    initial begin
        usb_edges        = 0;
        frame_open_edge  = 0;
        frame_wire_bytes = 0;
        measuring        = 1'b0;
    end

    function automatic void start_measure();
        measuring           = 1'b1;
        measured_frames     = 0;
        measured_wire_bytes = 0;
        measured_cycles     = 0;
        measured_first_edge = -1;
        measured_last_edge  = -1;
        measured_host_bytes = 0;
        closing_edges.delete();
        closing_frame_bytes.delete();
        closing_host_bytes.delete();
    endfunction

    function automatic void stop_measure();
        measuring = 1'b0;
    endfunction

    always @(posedge usb_clkout) begin
        usb_edges++;
        if (measuring && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
            if (measured_first_edge < 0)
                measured_first_edge = usb_edges;
            measured_host_bytes++;
        end
        if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
            if (usb_data === FLAG) begin
                if (frame_wire_bytes > 1 && measuring) begin
                    measured_frames++;
                    measured_wire_bytes += longint'(frame_wire_bytes + 1);
                    measured_cycles     += usb_edges - frame_open_edge + 1;
                    if (measured_first_edge < 0)
                        measured_first_edge = frame_open_edge;
                    measured_last_edge = usb_edges;
                    closing_edges.push_back(usb_edges);
                    closing_frame_bytes.push_back(frame_wire_bytes + 1);
                    closing_host_bytes.push_back(measured_host_bytes);
                end
                frame_open_edge  = usb_edges;
                frame_wire_bytes = 1;
            end else begin
                frame_wire_bytes++;
            end
        end
    end

    // Sends a frame exactly as given (flags and escapes included) and returns
    // the raw response content, type and next_sequence included.
    task automatic send_raw(const ref byte unsigned framed [$], output byte unsigned reply [$]);
        send_wire(framed);
        receive(reply);
        if (reply.size() == 0)
            error("no response to a raw frame");
    endtask

endmodule
