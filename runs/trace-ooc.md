# Trace capture and SDRAM controller: out-of-context run

## 1. Design

Two units were run alone. hvc_trace (rtl/trace) keeps the release statistics
of each engine in a 16-window table of distributed RAM, assembles the 16-byte
record of section 11.1 when the path reports the frame end, holds up to two
records per path and merges the four paths round robin, one record per cycle.
It assigns the ring index, applies the trigger and the post-trigger stop,
counts lost records and writes record and index into a 512-entry record FIFO
(rtl/port/hvc_async_fifo.sv, five DP16KD) towards clk_mem.

hvc_sdram (rtl/sdram) takes records from that FIFO and drives the SDR SDRAM.
Its sequencer initializes the part, refreshes it, writes one record per burst
of 8 and serves readout bursts at the lowest priority. A command is chosen in
three steps a cycle apart (plan, choice, issue), so commands are at least
three cycles apart, which no spacing of the default timing undercuts. The
registers of section 11.3 sit on clk_core. The settings reach clk_mem and the
status and counters return by four-phase handshakes with held data, and the
readout request crosses from clk_usb by a handshake, its words return through
a 32-entry Gray-pointer FIFO in distributed RAM.

The clocks were constrained as in the following table. clk_core and clk_mem
carry the exploration targets above their operating points. clk_usb has 60
MHz plus a third.

| Clock    | Constraint | Logic                                                           |
|----------|------------|-----------------------------------------------------------------|
| clk_core | 67 MHz     | record assembly, merge, trigger, record FIFO writes, registers   |
| clk_mem  | 133 MHz    | sequencer, I/O registers, record FIFO reads, readout FIFO writes|
| clk_usb  | 80 MHz     | readout port, readout FIFO reads                                |

## 2. Commands

The runs used yosys 0.69 and nextpnr-ecp5 0.11 with `TMPDIR=/tmp` and at most
two threads. The file list holds rtl/cells/fpga/hvc_sync.sv, the port's
hvc_ram_dual_clock.sv, hvc_port_fifo_reset.sv, hvc_port_handshake.sv and
hvc_async_fifo.sv, and the rtl/trace and rtl/sdram files.

    # trace
    read_slang -D SYNTHESIS -F files.f --top hvc_trace
    hierarchy -top hvc_trace
    synth_ecp5 -abc9 -top hvc_trace -json trace.json

    # SDRAM controller with the real pin cells, for the cell count
    read_slang -D SYNTHESIS -F files.f $(yosys-config --datdir)/ecp5/cells_bb.v \
        --top hvc_sdram --blackboxed-module ODDRX1F
    hierarchy -top hvc_sdram
    synth_ecp5 -abc9 -top hvc_sdram -json sdram_bb.json

    # SDRAM controller for place and route
    read_slang -D SYNTHESIS -F files.f oddr_standin.sv --top hvc_sdram
    setattr -unset syn_useioff w:* c:*
    hierarchy -top hvc_sdram
    proc
    flatten
    tribuf
    techmap -map tbuf_standin.v
    synth_ecp5 -abc9 -top hvc_sdram -json sdram_ooc.json

    # clocks.py, given to --pre-pack
    ctx.addClock("clk_core", 67)
    ctx.addClock("clk_mem", 133)
    ctx.addClock("clk_usb", 80)

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --timing-allow-fail --threads 2 --seed N --json trace.json (or sdram_ooc.json) \
        --pre-pack clocks.py --report report.json --log pnr.log

Out-of-context mode has no pads, so three stand-ins were used for the SDRAM
controller's place and route only: a rising flop for the ODDRX1F of
sdram_clk, an AND gate for each DQ tristate buffer, and the `syn_useioff`
attributes removed, because nextpnr stops on an I/O register that it cannot
put into an I/O cell. The allow-fail option was used because these are
exploration runs.

The I/O cells were checked in a separate placed run (section 5) of hvc_sdram
on its pins of constraints/hvc_top.lpf, with clk_mem, clk_core and clk_usb
taken from pins at 100, 50 and 60 MHz and traffic from a counter.

Lint was `verilator --lint-only -Wall -DSYNTHESIS -f files.f
tb/models/ecp5_primitives.sv --top-module hvc_trace` and the same for
hvc_sdram (clean), and `iverilog -g2012 -DSYNTHESIS -s hvc_trace` and `-s
hvc_sdram` (compile with no message). The only waivers are PINCONNECTEMPTY
around hvc_trace and hvc_sdram, for the status outputs of the shared FIFO and
handshake blocks that these units leave open, as in hvc_port.

## 3. Results

Both units meet their targets on three seeds, as the following table shows.

| Unit       | Clock    | Seed 1     | Seed 2     | Seed 3     | Constraint |
|------------|----------|------------|------------|------------|------------|
| hvc_trace  | clk_core | 116.35 MHz | 101.91 MHz | 103.02 MHz | 67 MHz     |
| hvc_trace  | clk_mem  | 143.51 MHz | 151.98 MHz | 137.48 MHz | 133 MHz    |
| hvc_sdram  | clk_mem  | 160.15 MHz | 168.69 MHz | 166.53 MHz | 133 MHz    |
| hvc_sdram  | clk_core | 299.67 MHz | 310.66 MHz | 292.06 MHz | 67 MHz     |
| hvc_sdram  | clk_usb  | 187.27 MHz | 201.78 MHz | 185.77 MHz | 80 MHz     |

    Info: Max frequency for clock 'clk_core': 299.67 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock  'clk_usb': 187.27 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock  'clk_mem': 160.15 MHz (PASS at 133.01 MHz)

The resources are given in the following table, against the plan's 3,500 LUTs
and 8 EBR for trace capture and 1,500 LUTs for the controller.

| Resource                | hvc_trace | hvc_sdram (stand-ins) | hvc_sdram (pin cells) |
|-------------------------|-----------|-----------------------|-----------------------|
| LUT4 (yosys)            | 1,234     | 1,062                 | 1,100                 |
| CCU2C (yosys)           | 77        | 113                   | 113                   |
| PFUMX, L6MUX21 (yosys)  | 153, 12   | 99, 23                | 133, 45               |
| TRELLIS_DPR16X4 (yosys) | 76        | 18                    | 18                    |
| Flip-flops              | 2,042     | 1,403                 | 1,403                 |
| DP16KD                  | 5         | 0                     | 0                     |
| ODDRX1F, tristates      | 0         | 0                     | 1, 16                 |
| TRELLIS_COMB (nextpnr)  | 1,878     | 1,452                 |                       |
| TRELLIS_RAMW (nextpnr)  | 76        | 18                    |                       |

The controller's 1,452 packed LUTs leave 48 of its plan. A fifth of them are
the four 32-bit clk_mem counters and their snapshot multiplexer on clk_core.
The trace unit's release tables take 76 distributed RAMs (four engines, 16
windows of 76 bits), and its record FIFO five DP16KD (149 bits by 512).

The worst path of each clock on seed 1 is given in the following table.

| Unit      | Clock    | Delay   | Logic / routing | From                        | To                             |
|-----------|----------|---------|-----------------|-----------------------------|--------------------------------|
| hvc_trace | clk_core | 8.60 ns | 2.10 / 6.50 ns  | holding queue count         | merged record register         |
| hvc_trace | clk_mem  | 6.97 ns | 2.33 / 4.64 ns  | record FIFO pointer synchronizer | converted write pointer   |
| hvc_sdram | clk_mem  | 6.24 ns | 1.50 / 4.74 ns  | readout request active      | open-row register enable       |
| hvc_sdram | clk_usb  | 5.34 ns | 1.29 / 4.05 ns  | readout tag                 | readout FIFO output register   |

## 4. Causes and fixes

The first complete controller reached 101.42 MHz on clk_mem with 1,577 packed
LUTs. Its command choice was one cycle of logic from the counters and the FIFO
head to the command, and the write data shift register was loaded from it:

    Info:      logic  0.21  7.22 Source record_take_LUT4_Z.F
    Info:    routing  1.48  8.70 Net record_take (46,50) -> (40,38)
    Info:                          Sink sequencer.write_shift_TRELLIS_FF_Q_19_LSR_LUT4_Z.D
    Info: 2.60 ns logic, 7.26 ns routing

Synthesis had also copied the choice logic into the select of each of the 128
data multiplexers (1,693 LUT4 and 244 L6MUX21). The issued command is now a
kept net, which took the count to 1,037 LUT4. The choice moved a cycle ahead of
the issue, with the counters tested for one or zero, and every command and
every readout request is followed by two quiet cycles in which plan and choice
see the state that the command left. The burst accounting of a readout request
became registered, and the record is taken from the FIFO a cycle after its
WRITE, with the write data loaded when a chosen WRITE meets a quiet cycle. The
steps are summarized in the following table (seed 1 unless noted).

| Sources                                                 | clk_mem    | TRELLIS_COMB |
|---------------------------------------------------------|------------|--------------|
| first complete version                                  | 101.42 MHz | 1,577        |
| choice a cycle ahead, two quiet cycles                  | 122.88 MHz | 1,450        |
| registered readout burst accounting (seeds 1 to 3)      | 149.90, 163.16, 136.02 MHz | 1,483 |
| record taken a cycle after the WRITE (seeds 1 to 3)     | 164.80, 157.21, 155.91 MHz | 1,488 |
| open-row registers without reset, final (seeds 1 to 3)  | 160.15, 168.69, 166.53 MHz | 1,452 |

A write data multiplexer from a held copy of the record instead of the shift
register was tried and dropped, because it packed into more LUTs (1,118
against 1,090 LUT4).

## 5. SDRAM clock phase and I/O cells

sdram_clk leaves an ODDRX1F with D0 = 0 and D1 = 1, so it is low in the first
half of each clk_mem cycle and rises 5 ns after the edge that launches a
command. With the figures of the timing budgets (section 4.2), the command and
write data slacks at the SDRAM are:

- setup = 5 - 0.246 - 0.53 - 0.2 - 1.5 + c = 2.52 + c,
- hold = 5 + 0.246 - 0.53 - 0.2 - 0.8 - c = 3.72 - c.

The other polarity (D0 = 1, D1 = 0) makes the SDRAM sample at the launching
edge itself, which gives setup = 10 - 0.246 - 0.53 - 0.2 - 1.5 + c = 7.52 + c
but hold = 0.246 - 0.53 - 0.2 - 0.8 - c = -1.28 - c, a failure for any c of
either sign that routing can give, so it was not used.

Read data is captured in the input registers at the clk_mem edge CAS latency
+ 1 cycles after the edge that launches the READ from its output register
(budgets, section 4.3), setup slack 3.82 + r and hold slack 0.92 - r. The
sequencer holds the READ one cycle before that output register, so it takes
word 0 from the input register CAS latency + 2 cycles after its own command
register held the READ. At the time of this run the budget and the sequencer
both gave one cycle more, which the SDRAM model of the time matched, so every
trace memory read returned each 16-bit column one place late; the edge above
is the one of the standard SDR SDRAM read timing, in use since the capture
repair that followed 925ffe9.

The placed run on the real pins packed every register into the I/O cells of
the top banks, as the following lines of its configuration show: 36 output
registers (CKE, four command lines, two bank and 13 address lines, 16 DQ), 16
input registers (DQ) and the ODDRX1F.

    18 enum: IOLOGICA.OUTREG.OUTREGMODE FF
    18 enum: IOLOGICB.OUTREG.OUTREGMODE FF
     8 enum: IOLOGICA.FF.INREGMODE FF
     8 enum: IOLOGICB.FF.INREGMODE FF
     1 enum: IOLOGICA.MODE IDDRX1_ODDRX1
    Info:             SIOLOGIC:      37/    141    26%

The DQ output enable stays in the fabric, because nextpnr packs a tristate
register only when it drives the buffer's T input directly, and an inferred
tristate gets an inverter there (an instantiated BB buffer would avoid it, but
there is no simulation model of it in tb/models). Its path to the pad took
5.34 ns in one placement and 2.88 ns in the next:

    Info:   clk-to-q  0.46  0.46 Source sdram.sequencer.dq_drive_TRELLIS_FF_Q.Q
    Info:                          Sink sdram_dq[15]$tr_io.T
    Info: 0.67 ns logic, 4.68 ns routing

The enable is therefore turned on one cycle before the first write word and
off after the last. A WRITE comes at least CAS latency + 11 cycles after a
READ, two cycles more than the budget's single idle cycle: the SDRAM releases
DQ by tHZ after the edge that follows its last word, about 3.2 ns into cycle
READ + CAS latency + 9, and the early enable must come after that. Strictly
alternating bursts then carry data on 16 of 21 cycles (76 %), still above the
70 % of the rate budget. clk_mem reached 119 MHz in this placed run at its
100 MHz operating point. The routed skews c and r stay open until the whole
design is routed.

## 6. Simulation

The testbench (Verilator 5.046, build/trace/) drives the trace and release
strobes of four paths, with releases in random window order ahead of the trace
strobes, and connects hvc_sdram to tb/models/sdram_model.sv through the pad
delays of the budget (2.8 ns on the clock, 3.1 ns on commands, 1.0 ns added to
the read data). The model checks tRCD, tRP, tRAS, tRC, tRRD, tRFC, tWR, tMRD,
the CAS latency and clock period, the 200 us wait and the initialization
order, input setup and hold at its pins, cut bursts, write data that the
controller does not drive, read-to-write spacing and bus collisions, and that
at most one 7.8125 us refresh interval is owed at any time. Each case checks
every record in the ring against the record expected for its port and frame,
and the register values. The cases are given in the following table.

| Case      | Traffic and check                                                                  | Result |
|-----------|------------------------------------------------------------------------------------|--------|
| line_rate | 4 x 3,000 frames at the 64-byte rate, aligned ports, host reading 510-word blocks at 60 MB/s | pass, 0 lost, data bus busy 75.8 % |
| slow_part | as line_rate, 1,500 frames, SDRAM_TIMING 0x04CF_A553 (CAS latency 3) against a slower model | pass, 0 lost |
| saturate  | 4 x 6,000 frames every 3 cycles                                                    | pass, write data on 98.2 % of clk_mem cycles |
| wrap      | 2,117,152 records, ring checked over all 2,097,152 entries                         | pass, TRACE_STATUS 0x9 |
| trigger   | thread trigger with post count 300, bank conflict trigger with 0, stall threshold with 10 | pass |
| stall     | traffic from reset, refresh interval 12, memory reset, burst above one record per cycle | pass, 4,221 lost (770 by the holding queues) |
| readout   | single words, unaligned blocks, bank and row boundaries, end of memory, abandoned request, memory reset | pass |
| registers | reset values, fields, unused offsets, snapshots, new SDRAM_TIMING at the next initialization | pass |

In every case the longest refresh gap was 7.92 to 8.00 us (780 cycles plus the
wait for a burst to end), and the model reported no error. In the stall case
every record is in the ring, counted in TRACE_LOST, or was dropped in the
record FIFO by the memory reset (401), and the one burst cut by that reset is
not counted as written.

The checks were seen to fail on planted faults, as the following table shows.

| Planted fault                                        | Case       | Seen as                                         |
|------------------------------------------------------|------------|-------------------------------------------------|
| read data taken a cycle early                        | readout    | readout words differ from the model's memory    |
| read-to-write spacing CAS latency + 7                | line_rate  | model: controller drives DQ during read data    |
| tRCD counter not loaded                              | slow_part  | model: WRITE 30 ns after ACTIVE (tRCD 45)       |
| release table read with frame bit 4                  | line_rate  | ring records differ from the expected records   |
| post-trigger stop one record late                    | trigger    | TRACE_WRITE_INDEX one above the expected value  |
| holding queue refusals not counted                   | stall      | accepted plus lost below the records generated  |
| SDRAM_REFRESH_INTERVAL 900 (9 us)                    | readout    | model: refresh late                             |

## 7. Clock crossings

Every crossing of the two units is listed in the following table. Instance
names are relative to hvc_trace and hvc_sdram. The largest routed
register-to-register delay between domains was 1.35 ns in hvc_trace and 1.36
ns in hvc_sdram, against the bounds of the clock and reset plan (10 ns on the
Gray pointers, the settings and the readout request, 20 ns on the status
snapshot).

| Signal                                            | From     | To       | Structure                                             |
|---------------------------------------------------|----------|----------|-------------------------------------------------------|
| record FIFO write pointer (10 bits)               | clk_core | clk_mem  | Gray pointer, record_fifo.write_pointer_sync          |
| record FIFO read pointer (10 bits)                | clk_mem  | clk_core | Gray pointer, record_fifo.read_pointer_sync           |
| record FIFO reset request and answer, core side   | clk_core | clk_mem  | two levels, record_fifo.read_handshake.other_sync     |
| record FIFO reset request and answer, memory side | clk_mem  | clk_core | two levels, record_fifo.write_handshake.other_sync    |
| record FIFO storage (149 bits by 512)             | clk_core | clk_mem  | two-clock EBR, guarded by the pointers                |
| SDRAM_REFRESH_INTERVAL and SDRAM_TIMING (40 bits) | clk_core | clk_mem  | four-phase handshake, held data, settings_crossing    |
| SDRAM_STATUS and four counters (130 bits)         | clk_mem  | clk_core | four-phase snapshot, held data, status_crossing       |
| readout request: tag, word, count (43 bits)       | clk_usb  | clk_mem  | four-phase handshake, held data, request_crossing     |
| readout FIFO write pointer (6 bits)               | clk_mem  | clk_usb  | Gray pointer, readout_fifo.write_pointer_sync         |
| readout FIFO read pointer (6 bits)                | clk_usb  | clk_mem  | Gray pointer, readout_fifo.read_pointer_sync          |
| readout FIFO reset request and answer, both sides | both     | both     | two levels each, readout_fifo handshakes              |
| readout FIFO storage (36 bits by 32)              | clk_mem  | clk_usb  | distributed RAM read into a clk_usb register, guarded by the pointers |
| controller initialized                            | clk_mem  | clk_usb  | level, initialized_sync                               |
| power_on_reset                                    | pin, PLL | all      | asynchronous reset of the published FIFO pointers     |

The readout FIFO, the initialized level and the readout request are rows that
the clock and reset plan does not list yet in this form: the plan's readout
FIFO carries 32 bits, where this one adds a 4-bit request tag.

## 8. Not checked

The units were not run inside hvc_top, so the path and coprocessor strobes
came from the testbench, not from the RTL that drives them. The timestamp
takes the coprocessor's RELEASE grant to lie five cycles before its release
strobe (read from its pipeline, not simulated). The routed skews c and r of
the SDRAM budget, hold times and the crossing report are open. Only seeds 1
to 3 were run, with the static placer. Icarus was used for compilation only.

## 9. Release tables in block RAM

The four release tables (16 windows of 76 bits each) took 76
TRELLIS_DPR16X4. Each table is now one hvc_ram_sdp with STYLE "block", which
yosys maps onto three DP16KD. The read is registered, so the table is read
with the path's trace strobe and its output register takes the place of the
path input registers. A release is written in the cycle it arrives, a cycle
earlier than before, and the grant time counter starts one count higher to
give the same timestamp. The table therefore holds exactly the fields that the
former register and table pair held. The window input registers were removed
(196 flip-flops).

The records are the same as before, cycle for cycle. A scratch testbench (not
committed) ran the old and the new hvc_trace side by side with random trace
and release strobes, register writes and core resets, and compared the
register, trigger and record FIFO outputs in every cycle. Three seeds of
300,000 clk_core cycles, with up to 91,669 records read out, showed no
difference. A planted fault (grant time one cycle late) was seen as
mismatching records. The top-level cases do not switch capture on, so they do
not exercise the tables.

In the EBR a read of the window written in the same cycle is undefined. The
simulation model returns the old contents, as the former register and table
pair did. The random runs contained such collisions, which the hardware
cannot repeat. In operation a release comes well before the trace record of
its window, because the rewriter sends a frame only after its release.

The unit was synthesized and placed with the commands of section 2, with
rtl/cells/fpga/hvc_ram_sdp.sv added to the file list, one thread. The results
are given in the following table.

| Figure                                  | Before                    | After                     |
|-----------------------------------------|---------------------------|---------------------------|
| LUT4, -nowidelut                        | 1,212                     | 1,214                     |
| LUT4, -abc9                             | 1,234                     | 1,241                     |
| CCU2C                                   | 77                        | 77                        |
| Flip-flop                               | 2,042                     | 1,846                     |
| TRELLIS_DPR16X4                         | 76                        | 0                         |
| DP16KD                                  | 5                         | 17                        |
| TRELLIS_COMB (nextpnr)                  | 1,878                     | 1,429                     |
| clk_core after routing, seeds 1 to 3    | 116.35, 101.91, 103.02 MHz | 114.12, 115.98, 111.50 MHz |
| clk_mem after routing, seeds 1 to 3     | 143.51, 151.98, 137.48 MHz | 160.44, 143.93, 145.62 MHz |

The top clk_core path still runs from a holding queue count to the merged
record register or a holding queue register, before and after. The release strobes from the coprocessor now reach the EBR
inputs without a register, which is not timed out of context.
