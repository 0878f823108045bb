// ============================================================================
// tb_xcheck.sv
// Four-state check of hvc_top outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_xcheck;

    // Checking starts this long after the PLL locks and runs for the window.
    localparam realtime SETTLE       = 3000.0;
    localparam realtime WINDOW       = 10000.0;
    localparam realtime LOCK_LIMIT   = 100000.0;
    localparam int      SIGNALS      = 64;
    localparam int      REPORTED     = 12;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic        clk25;
    logic        reset_n;
    wire  [3:0]  led;
    wire         trigger_out;

    logic [3:0]  eth_rxc;
    logic [3:0]  eth_rx_ctl;
    logic [3:0]  eth_rxd [4];
    wire  [3:0]  eth_txc;
    wire  [3:0]  eth_tx_ctl;
    wire  [3:0]  eth_txd [4];
    wire  [3:0]  eth_phy_reset_n;

    wire         mdc_left;
    wire         mdio_left;
    wire         mdc_right;
    wire         mdio_right;

    wire         sdram_clk;
    wire         sdram_cke;
    wire         sdram_cs_n;
    wire         sdram_ras_n;
    wire         sdram_cas_n;
    wire         sdram_we_n;
    wire  [1:0]  sdram_ba;
    wire  [12:0] sdram_a;
    wire  [15:0] sdram_dq;
    wire  [1:0]  sdram_dqm;

    logic        usb_clkout;
    wire  [7:0]  usb_data;
    logic        usb_rxf_n;
    logic        usb_txe_n;
    wire         usb_rd_n;
    wire         usb_wr_n;
    wire         usb_oe_n;
    wire         usb_siwu_n;

    pullup (mdio_left);
    pullup (mdio_right);

    hvc_top dut (
        .clk25           (clk25),
        .reset_n         (reset_n),
        .led             (led),
        .trigger_out     (trigger_out),
        .eth0_rxc        (eth_rxc[0]),
        .eth0_rx_ctl     (eth_rx_ctl[0]),
        .eth0_rxd        (eth_rxd[0]),
        .eth0_txc        (eth_txc[0]),
        .eth0_tx_ctl     (eth_tx_ctl[0]),
        .eth0_txd        (eth_txd[0]),
        .eth0_phy_reset_n(eth_phy_reset_n[0]),
        .eth0_phy_int_n  (1'b1),
        .eth1_rxc        (eth_rxc[1]),
        .eth1_rx_ctl     (eth_rx_ctl[1]),
        .eth1_rxd        (eth_rxd[1]),
        .eth1_txc        (eth_txc[1]),
        .eth1_tx_ctl     (eth_tx_ctl[1]),
        .eth1_txd        (eth_txd[1]),
        .eth1_phy_reset_n(eth_phy_reset_n[1]),
        .eth1_phy_int_n  (1'b1),
        .eth2_rxc        (eth_rxc[2]),
        .eth2_rx_ctl     (eth_rx_ctl[2]),
        .eth2_rxd        (eth_rxd[2]),
        .eth2_txc        (eth_txc[2]),
        .eth2_tx_ctl     (eth_tx_ctl[2]),
        .eth2_txd        (eth_txd[2]),
        .eth2_phy_reset_n(eth_phy_reset_n[2]),
        .eth2_phy_int_n  (1'b1),
        .eth3_rxc        (eth_rxc[3]),
        .eth3_rx_ctl     (eth_rx_ctl[3]),
        .eth3_rxd        (eth_rxd[3]),
        .eth3_txc        (eth_txc[3]),
        .eth3_tx_ctl     (eth_tx_ctl[3]),
        .eth3_txd        (eth_txd[3]),
        .eth3_phy_reset_n(eth_phy_reset_n[3]),
        .eth3_phy_int_n  (1'b1),
        .mdc_left        (mdc_left),
        .mdio_left       (mdio_left),
        .mdc_right       (mdc_right),
        .mdio_right      (mdio_right),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dq        (sdram_dq),
        .sdram_dqm       (sdram_dqm),
        .usb_clkout      (usb_clkout),
        .usb_data        (usb_data),
        .usb_rxf_n       (usb_rxf_n),
        .usb_txe_n       (usb_txe_n),
        .usb_rd_n        (usb_rd_n),
        .usb_wr_n        (usb_wr_n),
        .usb_oe_n        (usb_oe_n),
        .usb_siwu_n      (usb_siwu_n)
    );

    // ------------------------------------------------------------------------
    // Clocks and idle receive lines
    // ------------------------------------------------------------------------

    initial begin
        clk25 = 1'b0;
        forever #20.0 clk25 = ~clk25;
    end

    // Receive clocks are offset from each other and from the core clock.
    for (genvar n = 0; n < 4; n++) begin : receive
        initial begin
            eth_rxc[n]    = 1'b0;
            eth_rx_ctl[n] = 1'b0;
            eth_rxd[n]    = 4'h0;
            #(0.7 + 1.3 * n);
            forever #4.0 eth_rxc[n] = ~eth_rxc[n];
        end
    end

    initial begin
        usb_clkout = 1'b0;
        #3.7;
        forever #8.333 usb_clkout = ~usb_clkout;
    end

    // ------------------------------------------------------------------------
    // USB FIFO device: one command frame in, every byte out collected
    // ------------------------------------------------------------------------

    logic [7:0] to_fpga   [64];
    int         to_fpga_count;
    int         to_fpga_next;
    logic [7:0] from_fpga [256];
    int         from_fpga_count;
    int         unknown_written;

    initial begin
        for (int i = 0; i < 64; i++)
            to_fpga[i] = 8'h00;
        to_fpga_count   = 0;
        to_fpga_next    = 0;
        from_fpga_count = 0;
        unknown_written = 0;
        usb_rxf_n       = 1'b1;
        usb_txe_n       = 1'b0;
    end

    assign usb_data = usb_oe_n === 1'b0 ? to_fpga[to_fpga_next] : 8'bz;

    always @(posedge usb_clkout) begin
        if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
            #1.0;
            to_fpga_next = to_fpga_next + 1;
            usb_rxf_n    = to_fpga_next >= to_fpga_count;
        end
    end

    always @(posedge usb_clkout)
        if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
            if ((^usb_data) === 1'bx)
                unknown_written = unknown_written + 1;
            if (from_fpga_count < 256)
                from_fpga[from_fpga_count] = usb_data;
            from_fpga_count = from_fpga_count + 1;
        end

    function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] value);
        crc = crc ^ {value, 8'h00};
        for (int i = 0; i < 8; i++)
            crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
        return crc;
    endfunction

    task automatic put_byte(logic [7:0] value);
        if (value == 8'h7E || value == 8'h7D) begin
            to_fpga[to_fpga_count] = 8'h7D;
            to_fpga_count          = to_fpga_count + 1;
            value                  = value ^ 8'h20;
        end
        to_fpga[to_fpga_count] = value;
        to_fpga_count          = to_fpga_count + 1;
    endtask

    // READ of one address in a command frame of sequence 0x5A
    task automatic send_read(logic [31:0] address);
        logic [7:0]  content [7];
        logic [15:0] crc;
        content[0] = 8'h00;
        content[1] = 8'h5A;
        content[2] = 8'h01;
        content[3] = address[31:24];
        content[4] = address[23:16];
        content[5] = address[15:8];
        content[6] = address[7:0];
        crc = 16'hFFFF;
        to_fpga[to_fpga_count] = 8'h7E;
        to_fpga_count          = to_fpga_count + 1;
        for (int i = 0; i < 7; i++) begin
            crc = crc16(crc, content[i]);
            put_byte(content[i]);
        end
        put_byte(crc[15:8]);
        put_byte(crc[7:0]);
        to_fpga[to_fpga_count] = 8'h7E;
        to_fpga_count          = to_fpga_count + 1;
        @(posedge usb_clkout);
        #1.0;
        usb_rxf_n = 1'b0;
    endtask

    // Unescaped content of the first response frame, CRC included; attention
    // frames (type 0x01) ahead of it are passed over
    logic [7:0] response [16];

    function automatic int response_content();
        int  length;
        bit  escaped;
        bit  open;
        length  = 0;
        escaped = 1'b0;
        open    = 1'b0;
        for (int i = 0; i < from_fpga_count && i < 256; i++) begin
            if (from_fpga[i] == 8'h7E) begin
                if (open && length > 0 && response[0] != 8'h01)
                    return length;
                length = 0;
                open   = 1'b1;
            end else if (from_fpga[i] == 8'h7D) begin
                escaped = 1'b1;
            end else if (open && length < 16) begin
                response[length] = escaped ? from_fpga[i] ^ 8'h20 : from_fpga[i];
                length           = length + 1;
                escaped          = 1'b0;
            end
        end
        return -1;
    endfunction

    function automatic bit response_crc_good(int length);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int i = 0; i < length - 2; i++)
            crc = crc16(crc, response[i]);
        return length >= 4 && crc == {response[length - 2], response[length - 1]};
    endfunction

    // ------------------------------------------------------------------------
    // Signal checks
    // ------------------------------------------------------------------------

    int      bad_samples [SIGNALS];
    int      signal_count;
    int      faulty;
    string   faulty_names;
    bit      checking;
    int      samples;

    initial begin
        signal_count = 0;
        faulty       = 0;
        faulty_names = "";
        checking     = 1'b0;
        samples      = 0;
        for (int i = 0; i < SIGNALS; i++)
            bad_samples[i] = 0;
    end

    // strict: X or Z is a fault; otherwise only X is (a released pin may float)
    task automatic sample(int index, string name, logic [255:0] value, bit strict);
        bit bad;
        if (index + 1 > signal_count)
            signal_count = index + 1;

        // the reduction is unknown when any bit is X or Z, so most samples stop here
        if ((^value) !== 1'bx)
            return;
        bad = strict;
        if (!strict)
            for (int i = 0; i < 256; i++)
                if (value[i] === 1'bx)
                    bad = 1'b1;
        if (bad) begin
            if (bad_samples[index] == 0) begin
                if (faulty < REPORTED)
                    $display("[%0t] unknown: %s = %b (low 64 bits)", $realtime, name, value[63:0]);
                if (faulty == 0)
                    faulty_names = name;
                else
                    faulty_names = {faulty_names, ", ", name};
                faulty       = faulty + 1;
            end
            bad_samples[index] = bad_samples[index] + 1;
        end
    endtask

    // A pin that its drive enable says is driven must hold 0 or 1.
    task automatic sample_driven(int index, string name, logic [255:0] value, logic [255:0] enable);
        logic [255:0] masked;
        for (int i = 0; i < 256; i++)
            masked[i] = enable[i] === 1'b0 ? 1'b0 : value[i];
        sample(index, name, masked, 1'b1);
    endtask

    // Sampling points avoid every clock edge of the design and the testbench.
    initial begin
        #0.25;
        forever begin
            #1.0;
            if (checking) begin
                samples = samples + 1;

                // output pins
                sample( 0, "led",                   led, 1'b1);
                sample( 1, "trigger_out",           trigger_out, 1'b1);
                sample( 2, "eth_txc",               eth_txc, 1'b1);
                sample( 3, "eth_tx_ctl",            eth_tx_ctl, 1'b1);
                sample( 4, "eth_txd",               {eth_txd[3], eth_txd[2], eth_txd[1], eth_txd[0]}, 1'b1);
                sample( 5, "eth_phy_reset_n",       eth_phy_reset_n, 1'b1);
                sample( 6, "mdc_left/mdc_right",    {mdc_right, mdc_left}, 1'b1);
                sample( 7, "sdram control",         {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                                     sdram_we_n, sdram_ba, sdram_dqm}, 1'b1);
                sample( 8, "sdram_a",               sdram_a, 1'b1);
                sample( 9, "usb control",           {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}, 1'b1);

                // bidirectional pins: never X, and a value whenever driven
                sample(10, "mdio_left/mdio_right",  {mdio_right, mdio_left}, 1'b0);
                sample(11, "usb_data",              usb_data, 1'b0);
                sample(12, "sdram_dq",              sdram_dq, 1'b0);
                sample(13, "mdio drive enables",    dut.mdio_drive, 1'b1);
                sample(14, "usb_data_drive",        dut.usb_data_drive, 1'b1);
                sample_driven(15, "mdio while driven", {mdio_right, mdio_left}, dut.mdio_drive);
                sample_driven(16, "usb_data while driven", usb_data, {8{dut.usb_data_drive}});

                // clocks and resets
                sample(17, "domain resets",         {dut.core_reset, dut.tx_reset, dut.mem_reset, dut.usb_reset}, 1'b1);
                sample(18, "domain_ready",          dut.domain_ready, 1'b1);
                sample(19, "pll_locked",            dut.pll_locked, 1'b1);

                // ports
                sample(20, "port frame_valid",      dut.frame_valid, 1'b1);
                sample(21, "port frame_take",       dut.frame_take, 1'b1);
                sample(22, "port store_read_ready", dut.store_read_ready, 1'b1);
                sample(23, "port store_read_data_valid", dut.store_read_data_valid, 1'b1);
                sample(24, "port tx_ready/tx_cut/link_up", {dut.tx_ready, dut.tx_cut, dut.link_up}, 1'b1);
                sample(25, "port receive MAC state", {dut.ethernet[3].mac.rx_mac.state, dut.ethernet[2].mac.rx_mac.state,
                                                      dut.ethernet[1].mac.rx_mac.state, dut.ethernet[0].mac.rx_mac.state}, 1'b1);
                sample(26, "port transmit MAC state", {dut.ethernet[3].mac.tx_mac.state, dut.ethernet[2].mac.tx_mac.state,
                                                       dut.ethernet[1].mac.tx_mac.state, dut.ethernet[0].mac.tx_mac.state}, 1'b1);
                sample(27, "port store move_state", {dut.ethernet[3].mac.store.move_state, dut.ethernet[2].mac.store.move_state,
                                                     dut.ethernet[1].mac.store.move_state, dut.ethernet[0].mac.store.move_state}, 1'b1);

                // path
                sample(28, "path tx_valid",         dut.tx_valid, 1'b1);
                sample(29, "path store_read_valid/store_free_valid", {dut.store_read_valid, dut.store_free_valid}, 1'b1);
                sample(30, "path load_valid/load_done_valid/read_valid",
                       {dut.subsystem.load_valid, dut.subsystem.load_done_valid, dut.subsystem.read_valid}, 1'b1);
                sample(31, "loader state",          {dut.subsystem.lane[3].path.loader.state, dut.subsystem.lane[2].path.loader.state,
                                                     dut.subsystem.lane[1].path.loader.state, dut.subsystem.lane[0].path.loader.state}, 1'b1);
                sample(32, "rewriter state",        {dut.subsystem.lane[3].path.rewriter.state, dut.subsystem.lane[2].path.rewriter.state,
                                                     dut.subsystem.lane[1].path.rewriter.state, dut.subsystem.lane[0].path.rewriter.state}, 1'b1);

                // engines
                sample(33, "engine request_valid",  dut.subsystem.request_valid, 1'b1);
                sample(34, "engine packet_valid",   dut.subsystem.packet_valid, 1'b1);
                sample(35, "engine_enable",         dut.subsystem.engine_enable, 1'b1);
                sample(36, "engine stage valids",   {dut.subsystem.lane[0].core.c1_valid, dut.subsystem.lane[0].core.c2_valid,
                                                     dut.subsystem.lane[0].core.c3_valid, dut.subsystem.lane[0].core.c4_valid,
                                                     dut.subsystem.lane[1].core.c1_valid, dut.subsystem.lane[1].core.c2_valid,
                                                     dut.subsystem.lane[1].core.c3_valid, dut.subsystem.lane[1].core.c4_valid,
                                                     dut.subsystem.lane[2].core.c1_valid, dut.subsystem.lane[2].core.c2_valid,
                                                     dut.subsystem.lane[2].core.c3_valid, dut.subsystem.lane[2].core.c4_valid,
                                                     dut.subsystem.lane[3].core.c1_valid, dut.subsystem.lane[3].core.c2_valid,
                                                     dut.subsystem.lane[3].core.c3_valid, dut.subsystem.lane[3].core.c4_valid}, 1'b1);
                sample(37, "engine host state",     {dut.subsystem.lane[3].core.host.state, dut.subsystem.lane[2].core.host.state,
                                                     dut.subsystem.lane[1].core.host.state, dut.subsystem.lane[0].core.host.state}, 1'b1);

                // coprocessor
                sample(38, "coproc response_valid", dut.subsystem.response_valid, 1'b1);
                sample(39, "coproc release_valid",  dut.subsystem.release_valid, 1'b1);
                sample(40, "coproc load_ready/read_ready/read_data_valid",
                       {dut.subsystem.load_ready, dut.subsystem.read_ready, dut.subsystem.read_data_valid}, 1'b1);
                sample(41, "coproc grant and check valids", {dut.subsystem.coproc.slot_grant, dut.subsystem.coproc.slot_empty,
                                                     dut.subsystem.coproc.datapath.ecc_valid, dut.subsystem.coproc.issue.ps_valid}, 1'b1);

                // register bus and host bridge
                sample(42, "fabric state",          dut.fabric.state, 1'b1);
                sample(43, "bus request/acknowledge", {dut.bus_request, dut.bus_acknowledge}, 1'b1);
                sample(44, "register_select",       dut.register_select, 1'b1);
                sample(45, "register_ready/register_error", {dut.register_ready, dut.register_error}, 1'b1);
                sample(46, "bridge phase",          dut.host_bridge.phase, 1'b1);
                sample(47, "bridge bus/executor/transmitter state",
                       {dut.host_bridge.bus.state, dut.host_bridge.executor.state, dut.host_bridge.transmitter.state}, 1'b1);
                sample(48, "bridge usb mode",       dut.host_bridge.usb.mode, 1'b1);
                sample(49, "mdio busy",             {dut.mdio_master_right.busy, dut.mdio_master_left.busy}, 1'b1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int      passed;
    int      failed;
    realtime locked_at;

    task automatic verdict(bit good, string name, string detail);
        if (good) begin
            passed = passed + 1;
            $display("PASS %s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    initial begin
        int         length;
        int         bad_total;

        $timeformat(-9, 1, " ns", 12);
        passed  = 0;
        failed  = 0;
        reset_n = 1'b0;
        #2000.0;
        reset_n = 1'b1;

        fork
            wait (dut.pll_locked === 1'b1);
            #(LOCK_LIMIT);
        join_any
        disable fork;
        locked_at = $realtime;
        verdict(dut.pll_locked === 1'b1, "PLL locks after reset_n", $sformatf("not locked at %0t", $realtime));
        if (dut.pll_locked !== 1'b1) begin
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
        $display("[%0t] PLL locked, checking from %0t for %0t", $realtime, $realtime + SETTLE, WINDOW);

        #(SETTLE);
        checking = 1'b1;

        // one register read through the bridge inside the window
        #2000.0;
        send_read(32'h0000_0000);
        #(WINDOW - 2000.0);
        checking = 1'b0;

        bad_total = 0;
        for (int i = 0; i < signal_count; i++)
            bad_total = bad_total + bad_samples[i];
        $display("%0d signal groups sampled %0d times each, %0d unknown samples", signal_count, samples, bad_total);
        verdict(faulty == 0 && samples > 0, "no unknown output pin or control signal",
                $sformatf("%0d signal groups unknown: %s", faulty, faulty_names));

        length = response_content();
        verdict(length == 10 && unknown_written == 0 && response_crc_good(length) && response[0] == 8'h00 &&
                response[1] == 8'h5A && response[2] == 8'h01 && response[3] == 8'h00 &&
                {response[4], response[5], response[6], response[7]} == 32'h4856_4301,
                "SYSTEM_ID read through the host bridge",
                $sformatf("%0d bytes from the bridge, %0d of them unknown, response length %0d",
                          from_fpga_count, unknown_written, length));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
