# Crossing report on the synthesized netlist

## 1. Method

`make crossings` runs `scripts/crossing_report.py --netlist
build/synth/hvc_top.json` on the netlist of `make synth`, and the crossings
suite of `make test` runs it on the pack suite's synthesis. The checks are
those of the clock and reset plan, section 7.1 (plan, clocks, matched,
direct). No routed run of these netlists exists, so the routed check of
section 7.2 and the routed figures of section 6 stay open.

## 2. Netlist of 58c5722

The first netlist check ran on the netlist of commit 58c5722 with the report
of 066c6db: 2 passed, 2 failed, 442 buses. With the row of e185aaa the same
netlist gave 442 buses, 28,526 paths, 1,772 of them unmatched and 24 with
logic before the synchronizer. Some failing lines, port 0 shown for the 17
receive reset paths of each port:

```
Attention  level  clk_core clk_usb  1  FAIL logic before the synchronizer host_bridge.attention_sync.metastable <- system_registers.attention_latched, system_registers.attention_mask
no row  reset  clk_core clk_rx0  11  FAIL not cleared by the reset of its source ethernet[0].mac.rx_fifo.write_gray (CE) <- ethernet[0].<rtl/port/hvc_port_rx_mac.sv:323>, ethernet[0].mac.rx_fifo.write_handshake.acknowledge, ethernet[0].mac.rx_fifo.write_handshake.request
no row  reset  clk_core clk_rx0  32  FAIL not cleared by the reset of its source ethernet[0].mac.rx_counter_crossing.held (CE) <- ethernet[0].mac.rx_counter_crossing.request
no row  reset  clk_core clk_rx0   1  FAIL not cleared by the reset of its source ethernet[0].mac.rx_fifo.storage.inferred.memory.0.0.WEA <- ethernet[0].mac.rx_mac.fifo_write
no row  -      clk_mem  clk_usb   1  FAIL unmatched sdram.initialized_sync.metastable <- sdram.sequencer.initialized
```

The causes and fixes are given in the following table.

| Finding | Cause | Fix |
|---|---|---|
| Attention through gates | `attention = \|(attention_latched & attention_mask)` fed the clk_usb synchronizer | the level is a clk_core flop (925ffe9) |
| Receive reset paths (68, 17 per port) | the clock-loss hold cleared the receive domain asynchronously from clk_core, so flops it cleared (fifo_publish, the FIFO handshake, fifo_write, the handshake requests) could change just ahead of an RXC edge under flops it does not clear (write_gray, the EBR write port, fifo_address, the held words) | the hold is synchronized on RXC; an asynchronous copy 256 clk_core cycles later covers a stopped RXC, and the top-level testbench checks that it finds the domain in reset or RXC stopped (925ffe9) |
| sdram.initialized_sync | a real single-flop level with no row in section 6 | row "SDRAM initialization done" (e185aaa) |

## 3. Netlist after the repairs

`make synth` at 925ffe9's RTL without the pin-cell changes, then the report
of 925ffe9: 4 passed, 0 failed, 378 buses and 26,735 paths, none unmatched. The stopped-clock hold
rows show the asynchronous clear of each receive domain:

```
Stopped-clock hold of port n  stopped  clk_core  clk_rx0  1  ok  ethernet[0].<rtl/port/hvc_port_rx_reset.sv:76> (LSR) <- ethernet[0].mac.monitor.hold_stopped
Clock-loss hold of port n     level    clk_core  clk_rx0  1  ok  ethernet[0].mac.rx_reset_control.hold_sync.metastable <- ethernet[0].mac.monitor.hold
PASS plan
PASS clocks
PASS matched
PASS direct
4 passed, 0 failed
```

The order that the stopped-clock row relies on was seen to fail once: a
scratch case with port 1's RXC 3 % fast (the monitor holds a running clock)
and hold_stopped wired to the hold gave "port 1: stopped-clock hold asserted
out of reset 2.4 ns after an RXC edge". With the committed RTL the same case
gave no such failure. No committed case holds a running RXC, so in CI the
check sees only stopped clocks (cable_pull).
