# Gigabit port: out-of-context timing run

## 1. Design under test

The unit is one instance of hvc_port (receive MAC, receive FIFO, frame mover,
32 KB packet store with its frame queue, transmit FIFO, transmit MAC, clock
monitor and registers), synthesized alone with the FPGA cell library. Its four
clocks were constrained as in the following table. The core clock carries a
target of 67 MHz, above its 50 MHz operating point, to leave room for the
placement of the whole design.

| Clock     | Constraint | Logic                                            |
|-----------|------------|--------------------------------------------------|
| clk_core  | 67 MHz     | frame mover, store, transmit FIFO writes, registers |
| clk_tx    | 125 MHz    | transmit MAC, transmit FIFO reads                |
| clk_tx90  | 125 MHz    | TXC output cell only                             |
| rgmii_rxc | 125 MHz    | receive MAC, receive FIFO writes, prescaler      |

nextpnr cannot place IDDRX1F, ODDRX1F or DELAYG cells without pads, and
out-of-context mode has none. For this run the three cells were replaced by
fabric stand-ins on the same clocks (IDDRX1F as a rising and a falling flop,
ODDRX1F as one rising flop, DELAYG as a wire), so every fabric path to and
from the pin cells stays in the analysis. The stand-in ODDRX1F of TXC has
constant inputs and is removed by synthesis, so clk_tx90 has no load and does
not appear in the report.

## 2. Commands

The run used yosys 0.69 and nextpnr-ecp5 0.11 on two threads. The file list
holds rtl/cells/fpga/hvc_sync.sv, rtl/cells/fpga/hvc_ram_sdp.sv and the
rtl/port files with hvc_port_pkg.sv first.

    # synth_ooc.ys
    read_slang -D SYNTHESIS -F files.f ooc_io.sv --top hvc_port
    hierarchy -top hvc_port
    flatten
    hierarchy -top hvc_port
    synth_ecp5 -abc9 -top hvc_port -json hvc_port_ooc.json
    tee -o stat_ooc.txt stat

    # clocks.py, given to --pre-pack
    ctx.addClock("clk_core", 67)
    ctx.addClock("clk_tx", 125)
    ctx.addClock("clk_tx90", 125)
    ctx.addClock("rgmii_rxc", 125)

    TMPDIR=/tmp yosys -q -l yosys.log -s synth_ooc.ys
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --timing-allow-fail --threads 2 --seed 1 --json hvc_port_ooc.json \
        --pre-pack clocks.py --report report.json --log pnr.log

The allow-fail option was used because this is an exploration run. Synthesis
of the unit with the real pin cells (black-box declarations of the three cells
read ahead of the design by read_slang) gives 1,592 LUT4, 539 CCU2C, 2,214
flip-flops and 21 DP16KD, with 5 DELAYG, 5 IDDRX1F and 6 ODDRX1F cells. The
stand-ins account for the 18 extra flip-flops of the run below.

## 3. Results

The final sources meet every constrained clock on three seeds, as the following
table shows.

| Clock     | Seed 1     | Seed 2     | Seed 3     | Constraint |
|-----------|------------|------------|------------|------------|
| clk_core  | 103.59 MHz | 106.09 MHz | 103.72 MHz | 67 MHz     |
| clk_tx    | 143.82 MHz | 146.39 MHz | 142.98 MHz | 125 MHz    |
| rgmii_rxc | 148.52 MHz | 148.41 MHz | 140.85 MHz | 125 MHz    |

    Info: Max frequency for clock 'rgmii_rxc': 148.52 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  'clk_core': 103.59 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock    'clk_tx': 143.82 MHz (PASS at 125.00 MHz)

The resources of one port are given in the following table (yosys cell counts,
nextpnr packing in the last column).

| Resource  | Count | nextpnr              |
|-----------|-------|----------------------|
| LUT4      | 1,604 | 2,924 TRELLIS_COMB   |
| CCU2C     | 539   | included above       |
| PFUMX     | 117   |                      |
| L6MUX21   | 6     |                      |
| Flip-flop | 2,232 | 2,232 TRELLIS_FF     |
| DP16KD    | 21    | 21                   |

The 21 EBR are 16 for the packet store, two each for the receive and transmit
FIFOs and one for the frame queue (512 frame lengths). The MDIO master was run
the same way on its own clock: 144 LUT4, 5 CCU2C, 111 flip-flops, 198.57 MHz
against 67 MHz.

The worst path of each clock on seed 1 is given in the following table.

| Clock     | Delay   | Logic / routing | From                        | To                          |
|-----------|---------|-----------------|-----------------------------|-----------------------------|
| clk_core  | 9.65 ns | 3.25 / 6.40 ns  | transmit FIFO reset answer  | transmit bridge room flag   |
| clk_tx    | 6.95 ns | 1.92 / 5.04 ns  | transmit MAC byte position  | TXD output register         |
| rgmii_rxc | 6.73 ns | 2.54 / 4.20 ns  | receive MAC write pointer   | receive MAC write pointer   |

The core path runs from the handshake flop through the clear, the write
pointer adder and the free-entry subtraction into the room register. It and the
next one (the frame queue's EBR output, about 5 ns clock-to-output, through the
word count into the store free pointer) sit well inside the 14.9 ns period.

## 4. Causes and fixes

The first run failed clk_tx at 91.40 MHz. Its worst path started at the
transmit FIFO's EBR output and ran through the transmit MAC's byte selection
into the state register:

    Info:   clk-to-q  5.05  5.05 Source tx_fifo.storage.memory.0.1.DOB14
    ...
    Info: 6.29 ns logic, 4.65 ns routing

The EBR output leaves about 3 ns of a 125 MHz cycle. The FIFO's look-ahead
output now copies the EBR word into a fabric register before it is offered,
with the EBR holding the next entry, so reads still flow at one entry per
cycle. In the same step the receive MAC's room flag became a register computed
one entry short, which took the pointer subtraction off the write path.

The next run moved the clk_tx failure to a path from the reset handshake's
synchronizer through the FIFO's active level, the fetch decision and the clock
enables of the read pointer (9.00 ns, 6.65 ns of it routing). The active level
is now registered. It can lag by one cycle because each of its falls comes with
a clear or a reset, which override a fetch. The transmit MAC's take strobe was
reduced to its state and lane compare, and the received-PAUSE timer gained a
running flag so that no 22-bit compare sits before the frame start decision.
The receive MAC's in-frame flag, which crosses to clk_core, also became a
register, because it had been decoded from the state.

The steps are summarized in the following table (seed 1).

| Sources                                         | clk_core   | clk_tx     | rgmii_rxc  |
|-------------------------------------------------|------------|------------|------------|
| first complete version                          | 102.93 MHz | 91.40 MHz  | 137.16 MHz |
| EBR output register, registered receive room    | 103.38 MHz | 138.35 MHz | 144.30 MHz |
| registered in-frame flag, PAUSE running flag    | 104.64 MHz | 111.09 MHz | 140.35 MHz |
| registered FIFO active level, short take strobe | 103.59 MHz | 143.82 MHz | 148.52 MHz |

## 5. Clock crossings

Every crossing of the port is listed in the following table. Instance names
are relative to hvc_port. Gray pointer buses and held-data words must be
bounded by the crossing report at 8 ns, the smaller period of every pair here.

| Signal                                          | From      | To        | Structure                                             |
|-------------------------------------------------|-----------|-----------|-------------------------------------------------------|
| rx_fifo write pointer (11 bits)                 | clk_rx    | clk_core  | Gray pointer, rx_fifo.write_pointer_sync              |
| rx_fifo read pointer (11 bits)                  | clk_core  | clk_rx    | Gray pointer, rx_fifo.read_pointer_sync               |
| rx_fifo reset request and answer, receive side  | clk_rx    | clk_core  | two levels, rx_fifo.read_handshake.other_sync         |
| rx_fifo reset request and answer, core side     | clk_core  | clk_rx    | two levels, rx_fifo.write_handshake.other_sync        |
| rx_fifo storage                                 | clk_rx    | clk_core  | two-clock EBR, guarded by the pointers                |
| tx_fifo write pointer (11 bits)                 | clk_core  | clk_tx    | Gray pointer, tx_fifo.write_pointer_sync              |
| tx_fifo read pointer (11 bits)                  | clk_tx    | clk_core  | Gray pointer, tx_fifo.read_pointer_sync               |
| tx_fifo reset request and answer, core side     | clk_core  | clk_tx    | two levels, tx_fifo.read_handshake.other_sync         |
| tx_fifo reset request and answer, transmit side | clk_tx    | clk_core  | two levels, tx_fifo.write_handshake.other_sync        |
| tx_fifo storage                                 | clk_core  | clk_tx    | two-clock EBR, guarded by the pointers                |
| received PAUSE quanta (16 bits)                 | clk_rx    | clk_tx    | four-phase handshake, held data, pause_crossing       |
| MAC address (48 bits)                           | clk_core  | clk_tx    | four-phase handshake, held data, address_crossing     |
| PORT_RX_DROP_NOT_READY (32 bits)                | clk_rx    | clk_core  | four-phase snapshot, held data, rx_counter_crossing   |
| transmit counters (6 x 32 bits)                 | clk_tx    | clk_core  | four-phase snapshot, held data, tx_counter_crossing   |
| receive enable                                  | clk_core  | clk_rx    | level, rx_control_sync                                |
| link up, transmit enable, honour PAUSE, send PAUSE | clk_core | clk_tx  | four levels, tx_control_sync                          |
| prescaler bit 3                                 | clk_rx    | clk_core  | level, monitor.monitor_sync                           |
| receive in-frame flag                           | clk_rx    | clk_core  | level, monitor.monitor_sync                           |
| receive reset request                           | clk_usb   | clk_rx    | toggle, rx_reset_control.request_sync                 |
| clock-loss hold                                 | clk_core  | clk_rx    | asynchronous reset assertion, two-flop release on RXC |
| power_on_reset                                  | pin, PLL  | all       | asynchronous reset, see below                         |
| MDIO input (hvc_mdio)                           | pin       | clk_core  | level, mdio_sync                                      |

power_on_reset may be released at any time. Every flop that it resets either
holds zero at its input when it is released (the published pointers, the cut
flag) or is followed by a two-flop release chain on its own clock (the receive
domain reset and the host reset pulse), and the free-running prescaler does not
care on which edge it starts.

The handshake synchronizers of the FIFOs sit inside hvc_port_fifo_reset. In
every four-phase crossing the destination samples the held word only after the
request has passed its synchronizer, so the word's routed delay must stay below
one destination period plus the synchronizer delay. All crossing sources are
flip-flops. The nextpnr report lists each pair of domains as a cross-domain
path (for example 1.37 ns from tx_counter_crossing.held to its destination
register), but these are not constraints and are left to the crossing report.

## 6. Not checked

The pin cells were not timed, because of the stand-ins, so the paths from the
ODDRX1F inputs and into the IDDRX1F outputs must be read from the whole-design
run. Hold times were not analysed. Only seeds 1 to 3 were run, all with the
static placer. The unit's LUT count (2,924 packed) is slightly above the plan's
2,800 per port, and a third of its flip-flops hold counter copies for the
snapshot crossings.

## 7. Counter file

The ten core-side counters other than PORT_RX_BYTES (PORT_RX_FRAMES, the
PORT_RX_DROP_* counters on clk_core, PORT_RX_PAUSE and PORT_CLOCK_LOST) were
moved from flip-flops into one hvc_counter_file (COUNT 10, AMOUNT 1). It keeps
the 32-bit values in a 16 x 32 distributed RAM and a 5-bit pending count per
counter. In every cycle one counter is folded: its pending count and its event
of that cycle are added to its RAM word by the one 32-bit adder. A register
read takes the fold slot of its own cycle, so the folded sum is the answer.
Events reach the file one cycle after the unit reports them, which keeps the
drop reason decoding off the adder path. A counter read is now answered three
cycles after the select instead of one. The transmit counters and
PORT_RX_DROP_NOT_READY were not changed.

PORT_RX_BYTES stays a flip-flop counter. With its 11-bit amount in the same
file every pending count grows to 16 bits, and the register block alone
synthesized to 552 LUT4 and 120 CCU2C against 480 LUT4 and 78 CCU2C without it
(619 LUT4 and 192 CCU2C before the change).

The unit was synthesized and placed as in section 2, with
rtl/subsystem/hvc_counter_file.sv added to the file list, and once more with
`synth_ecp5 -nowidelut -top hvc_port` for the cell counts. The "before" column
is the committed sources just before the change, which have moved on since
section 3. The cell counts are given in the following table.

| Figure                     | Before | After |
|----------------------------|--------|-------|
| LUT4, -nowidelut           | 1,612  | 1,525 |
| LUT4, -abc9                | 1,623  | 1,570 |
| CCU2C                      | 539    | 425   |
| Flip-flop                  | 2,245  | 2,037 |
| TRELLIS_DPR16X4            | 0      | 8     |
| DP16KD                     | 21     | 21    |
| TRELLIS_COMB (nextpnr)     | 2,943  | 2,714 |
| TRELLIS_RAMW (nextpnr)     | 0      | 8     |

The routed Fmax of seeds 1 to 3 is given in the following table.

| Clock     | Before, seeds 1 / 2 / 3      | After, seeds 1 / 2 / 3       | Constraint |
|-----------|------------------------------|------------------------------|------------|
| clk_core  | 104.25 / 110.19 / 107.47 MHz | 106.36 / 105.72 / 101.12 MHz | 67 MHz     |
| clk_tx    | 145.71 / 140.51 / 147.30 MHz | 137.23 / 138.22 / 143.68 MHz | 125 MHz    |
| rgmii_rxc | 151.56 / 148.70 / 129.52 MHz | 142.29 / 147.51 / 156.18 MHz | 125 MHz    |

On seed 2 the worst clk_core path is the fold itself, from the read request
through the RAM read and the adder into the RAM write data:

    Info:   clk-to-q  0.46  0.46 Source registers.counter_request_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.46 Source registers.counters.memory.0.7$DPRAM_COMB3.WD
    Info: 3.72 ns logic, 5.74 ns routing

The clk_tx and rgmii_rxc logic was not changed, and their spread comes from
placement. The saving of 229 TRELLIS_COMB per port is smaller than the 320
carry halves of the ten counters, because the file adds its pending counts,
its fold adder with the zero gating of unwritten words, and its RAM.

## 8. Receive and transmit clocks at 167 MHz

Every unit is placed alone at about a third above its clock, so the two
125 MHz clocks of the port were judged against 167 MHz, as clk_core is against
67 MHz. The run used the commands of section 2 with rtl/subsystem/hvc_counter_file.sv
in the file list, `--threads 1 --detailed-timing-report` in place of
`--threads 2`, and the three seeds side by side. clocks.py was not changed, so
the report says PASS at 125 MHz and the Fmax figures are read against 167 MHz.
The "before" column is the committed sources at the start of this change, placed
the same way, and it differs from the figures of section 7.

### 8.1 Causes

The worst receive path ran from the FIFO's reset handshake, through the clear
level and the status entry selection, into the EBR write data:

    Info:   clk-to-q  0.46  0.46 Source rx_fifo.write_handshake.request_TRELLIS_FF_Q.Q
    Info:      setup  0.20  6.80 Source rx_fifo.storage.memory.0.1.DIA9
    Info: 1.91 ns logic, 4.90 ns routing

The worst transmit path had six LUT levels from the byte position through the
PAUSE frame table, the 11-bit position compares and the cut decision into the
line byte register (7.23 ns, 5.31 ns of it routing). Once these were removed,
the next paths were the Gray-to-binary conversions of both FIFOs (nine levels,
one XOR chain through all 11 bits), the receive write pointer, whose increment
decode entered the carry chain at bit 0, and the transmit FIFO's fetch decision
behind the 11-bit empty compare.

### 8.2 Fixes

The receive MAC gained a second input stage. It carries the byte with its
registered decodes (SFD, preamble, the six bytes of the PAUSE address) and the
data half of the CRC, crc32_byte(0, data), so the CRC register only adds
crc32_byte(crc, 0) to it. The pin register stays free of logic. A one-hot
header position replaces the byte count compares of the header fields, and the
length and CRC checks are registered flags, which are final in FLUSH because
their sources stop changing in the FRAME cycle that sees RX_DV low. The status
length is computed in FLUSH. The FIFO write port is registered (write, address,
data, publish and publish pointer). The clear gates only the enables, and a
write or publish still in the register when a clear starts is overridden,
because the clear level lasts at least two cycles. The write pointer is either
loaded (clear, status entry) or incremented, with the increment decode as a
select on a free-running adder. The PORT_RX_DROP_NOT_READY event is counted one
cycle late.

The transmit MAC looks up the PAUSE frame byte one cycle ahead into a register,
using an index one byte ahead of the position. Each position compare uses only
the bits that its state can reach (3 bits in PREAMBLE, 6 in DATA and PAD, 2 in
FCS and CUT, 4 in GAP), the padding decision comes from a sticky flag, and the
position is written as restart or increment.

In hvc_async_fifo each binary pointer bit is its own XOR reduction of the Gray
code. The fetch decision uses a registered empty flag, which compares the next
read pointer with the write pointer of the cycle before. That pointer can only
be behind, so the flag can stay set one cycle too long but is never clear while
the FIFO is empty. The drain hold of the receive FIFO still uses the exact
compare. The next read pointer is kept in a register, which also feeds the read
Gray pointer.

### 8.3 Results

The routed Fmax of seeds 1 to 3 is given in the following table.

| Clock     | Before, seeds 1 / 2 / 3      | After, seeds 1 / 2 / 3       | Target  |
|-----------|------------------------------|------------------------------|---------|
| clk_core  | 103.99 / 102.95 / 105.89 MHz | 105.21 / 103.67 / 103.69 MHz | 67 MHz  |
| clk_tx    | 138.37 / 136.17 / 135.69 MHz | 167.11 / 162.42 / 161.47 MHz | 167 MHz |
| rgmii_rxc | 146.97 / 128.87 / 134.92 MHz | 192.79 / 189.72 / 185.32 MHz | 167 MHz |

rgmii_rxc meets the target on all three seeds. clk_tx meets it on seed 1 only,
so the target of seed 1 and one further seed is not met for clk_tx. Its worst
path on seeds 1 and 2 is the transmit FIFO's EBR read into the fabric output
register, with no logic between them:

    Info:   clk-to-q  5.05  5.05 Source tx_fifo.storage.memory.0.0.DOB11
    Info:    routing  0.94  5.98 Net tx_fifo.ram_data[11] (33,46) -> (33,47)     seed 1
    Info:   clk-to-q  5.05  5.05 Source tx_fifo.storage.memory.0.1.DOB14
    Info:    routing  1.11  6.16 Net tx_fifo.ram_data[32] (62,22) -> (62,26)     seed 2

A DP16KD without output register has 5.05 ns from clock to output, so 167 MHz
leaves at most 0.94 ns for the route to the next flip-flop. The EBR output
register (REGMODE_B = OUTREG, 0.81 ns in the speed 7 timing data) would remove
this path, but the yosys block RAM mapping always sets NOREG. An instance of
DP16KD would need the netlist testbench's DP16KD model, which covers
unregistered outputs only, to learn OUTREG. A trial with a second capture
register, fed by the EBR and feeding only the output register, did no better
(6.04 to 6.29 ns on the three seeds) and was not kept. On seed 3 the worst path
is logic (6.19 ns, five levels) from the last-lane bits of the FIFO output
through the transmit MAC's take into the FIFO's clock enables.

The cell counts are given in the following table (yosys cell counts, nextpnr
packing of seed 1 in the last row).

| Figure                 | Before | After |
|------------------------|--------|-------|
| LUT4                   | 1,577  | 1,652 |
| CCU2C                  | 425    | 412   |
| PFUMX                  | 151    | 142   |
| Flip-flop              | 2,032  | 2,215 |
| DP16KD                 | 21     | 21    |
| TRELLIS_COMB (nextpnr) | 2,721  | 2,762 |

### 8.4 Behaviour

Section 7 of the specification gives no cycle count for the receive pipe, so
the two added stages delay the receive FIFO writes and the frame's publish by
two receive clock cycles. Nothing between the transmit sequencer and the pins
changed, so the bytes on the wire and the hold of a transmit reset (at most
seven cycles) are as before. A published transmit FIFO entry can reach the MAC
one cycle later than before, which is not visible at the pins, because a frame
starts only when it is whole in the FIFO.

### 8.5 Checks and gaps

The top-level testbench (`bash tb/run_top.sh --jobs 3`) passed all 24 cases,
and `bash scripts/lint.sh` passed. The two planted faults of the port
(PAUSE source address byte and received type compare, each raised by one) were
applied to a copy of these sources. pause_port_mac failed on each of them, and
stall_pause on the second. Hold times, the pin cells, the full-device placement and the netlist test
(`make gate`) were not run with these sources, and only seeds 1 to 3 were
placed. The argument that the registered empty flag is never early was not
checked formally.

## 9. Transmit FIFO output register

After section 8, clk_tx fell short of 167 MHz on seeds 2 and 3. On seeds 1 and
2 the limit was the transmit FIFO's EBR read, 5.05 ns from clock to output
into the fabric output register. The run used the commands of section 8
unchanged. The "before" column is the committed sources at the start of this
change, and it reproduces the figures of section 8.3 exactly.

### 9.1 Fixes

hvc_ram_dual_clock has a parameter OUTPUT_REGISTER. With it set, synthesis
instantiates DP16KD blocks of 1024 x 18, written on port A and read on port B
with REGMODE_B = OUTREG, and a second enable (read_output_enable) drives OCEB.
The read latency becomes two cycles. Without synthesis the same two stages
are modelled in fabric. Only the transmit FIFO sets the parameter, so the
receive, trace record and SDRAM readout FIFOs keep their inferred RAM and
their timing. The black-box list read by flow/synth.tcl (ecp5/cells_bb.v)
does not contain DP16KD, so hvc_ram_dual_clock.sv declares its pins under
SYNTHESIS, and synth_ecp5 replaces the declaration with its own cell.

hvc_async_fifo with OUTPUT_REGISTER has three read stages: the array read
(ram_valid), the EBR output register (output_valid) and the fabric output
word (read_valid). With the extra stage the first trial placed at 137.97 /
163.43 / 168.32 MHz, because read_take now passed through five LUT levels to
the clock enables of the valid flags and read pointers (7.25 ns on seed 1),
which is the seed-3 path of section 8.3 grown by one stage. Every load enable
of the read side is now written as a part known from the flip-flops, or'ed
with a part gated by read_take. The parts are kept nets, and the clear is
folded into them, so read_take passes through one LUT to every enable. The
registered empty flag of section 8.2 is kept.

### 9.2 Results

The routed Fmax of seeds 1 to 3 is given in the following table.

| Clock     | Before, seeds 1 / 2 / 3      | After, seeds 1 / 2 / 3       | Target  |
|-----------|------------------------------|------------------------------|---------|
| clk_core  | 105.21 / 103.67 / 103.69 MHz | 101.72 / 107.05 / 106.07 MHz | 67 MHz  |
| clk_tx    | 167.11 / 162.42 / 161.47 MHz | 183.76 / 181.52 / 178.22 MHz | 167 MHz |
| rgmii_rxc | 192.79 / 189.72 / 185.32 MHz | 193.31 / 197.90 / 182.55 MHz | 167 MHz |

clk_tx now meets 167 MHz on all three seeds. The worst clk_tx paths are logic
of four to five LUT levels (5.44, 5.51 and 5.61 ns): the last-lane bits
through the transmit MAC's cut decision on seed 1, the FIFO's registered empty
compare on seed 2 and the PAUSE frame byte lookup on seed 3.

    Info:   clk-to-q  0.46  0.46 Source tx_fifo.read_data_TRELLIS_FF_Q_32.Q
    Info:      setup  0.00  5.44 Source tx_mac.line_error_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI
    Info: 1.50 ns logic, 3.94 ns routing

clk_core on seed 1 and rgmii_rxc on seed 3 are lower than before, by 3.3 % and
1.5 %. Their worst paths are the frame queue's EBR output into the store's
free pointer (clk_core, 9.83 ns) and the receive FIFO's Gray-to-binary
conversion on the write side (rgmii_rxc, 5.48 ns). Neither contains changed
logic, so the difference comes from placement. Both clocks stay well above
their targets.

The cell counts are given in the following table (yosys cell counts, nextpnr
packing of seed 1 in the last row).

| Figure                 | Before | After |
|------------------------|--------|-------|
| LUT4                   | 1,652  | 1,663 |
| PFUMX                  | 142    | 137   |
| Flip-flop              | 2,215  | 2,216 |
| DP16KD                 | 21     | 21    |
| TRELLIS_COMB (nextpnr) | 2,762  | 2,773 |

### 9.3 Behaviour

A published transmit FIFO entry reaches the MAC one clk_tx cycle later than
before. Because a frame starts only when it is whole in the FIFO, this is not
visible at the pins. Once the three stages are full, a word can still be taken
in every cycle, so a frame of short words does not run dry. The read pointer,
and with it the room reported on clk_core, still advances when a word leaves
the array. The other three FIFOs are unchanged.

### 9.4 Checks and gaps

The checks run on these sources are given in the following table.

| Check                                                  | Result                                                         |
|--------------------------------------------------------|----------------------------------------------------------------|
| `bash tb/run_top.sh --jobs 3`                          | 26 of 27 pass, trace_readout_rate at 58.26 MB/s as listed      |
| `bash scripts/lint.sh`                                 | pass                                                           |
| Verilator lint of the file list with SYNTHESIS defined | pass                                                           |
| `make gate`, eight DP16KD in OUTREG mode               | pass, basic_forwarding on the netlist (testbench build 45 min) |
| Netlist of hvc_ram_dual_clock against its RTL model    | pass, 9,994 compared reads                                     |

tb/gate/dp16kd.sv now models REGMODE "OUTREG" for the widths up to 18. The
register loads the array output of the previous read under OCE, and the port
reset clears it. The 36-bit mode still accepts only NOREG. The model was
checked alone: hvc_ram_dual_clock (35 x 1024, OUTPUT_REGISTER) was written out
as a netlist of two DP16KD and run against its RTL model with both clocks
unrelated, random read and output enables, and writes to the half of the
array not being read. Every read matched. With the model's output register
bypassed, 7,973 of the 9,994 reads differed, and the model before this change
stops at elaboration on the OUTREG instance.

Two faults were planted in a copy of the FIFO. With the output stage's take
term ignoring output_valid, basic_forwarding and reset_tx failed (`port 3:
frame 2 changed: byte 0 is 0x85, expected 0x02`). With advance left out of
the array stage's enable, basic_forwarding, stall_line_rate, reset_tx and
cable_pull still passed. That fault repeats a word only when the last word of
the FIFO is fetched while a later stage is empty, which needs a transmit frame
of at most three words (12 bytes), and none of those four cases sends one.
The same fault was planted again later in a copy of commit f535bf0 and run
against zero_length_header, whose program deletes every header so that
frames of 4 to 8 bytes enter the transmit FIFO. That case failed (`port 2:
frame 1 changed: byte 0 is 0xf2, expected 0x8f`, 16 failures) while
basic_forwarding passed, so the path is exercised by the CI set.

The DP16KD declaration in hvc_ram_dual_clock.sv conflicts with any flow that
loads the yosys ECP5 cell library before read_slang, which no current flow
does. Hold times, the pin cells and the full-device placement were not run
with these sources, and only seeds 1 to 3 were placed.
