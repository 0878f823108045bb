# Loader and rewriter: out-of-context timing run

## 1. Design

One hvc_path instance holds the header loader and the egress rewriter of one
port (rtl/path). The loader copies H' = min(H, frame length) header bytes from
the packet store into window words 2 upwards, one 32-bit store read per cycle,
and staging two window words ahead of the write port. The rewriter reads the
released header span from the window ring, two words ahead, and the payload
from the store, four words ahead. A byte realigner joins both into 32-bit
transmit words at one word per cycle. The descriptor FIFO and the release table
are in distributed RAM.

## 2. Commands

The unit was synthesized alone with the FPGA cell library, using this script
(run from the repository root with `TMPDIR=/tmp`, pinned to two cores with
`taskset -c 0,1`):

```
read_slang -D SYNTHESIS rtl/cells/fpga/hvc_clock_gate.sv rtl/cells/fpga/hvc_ram_sdp.sv \
    rtl/cells/fpga/hvc_slow_divider.sv rtl/cells/fpga/hvc_sync.sv \
    rtl/path/hvc_path_fifo.sv rtl/path/hvc_path_registers.sv rtl/path/hvc_path_packer.sv \
    rtl/path/hvc_loader.sv rtl/path/hvc_rewriter.sv rtl/path/hvc_path.sv --top hvc_path
synth_ecp5 -top hvc_path -abc9 -json build/path/ooc/hvc_path.json
tee -o build/path/ooc/utilization.txt stat
```

Placement and routing used the exploration options, which are not valid for
sign-off:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/path/ooc/hvc_path.json \
    --out-of-context --placer static --freq 67 --timing-allow-fail --threads 2 \
    --report build/path/ooc/report.json --log build/path/ooc/nextpnr.log
```

Lint was `verilator --lint-only -Wall rtl/path/*.sv --top-module hvc_path`
(clean, no waiver) and `iverilog -g2012 -s hvc_path rtl/path/*.sv` (compiles).

## 3. Results

The final figures of one instance are given in the following table.

| Figure                       | Value                          |
|------------------------------|--------------------------------|
| LUT4 (yosys)                 | 1,497                          |
| CCU2C (yosys)                | 250                            |
| TRELLIS_DPR16X4 (yosys)      | 46                             |
| TRELLIS_COMB (nextpnr)       | 2,407                          |
| TRELLIS_FF                   | 1,274                          |
| TRELLIS_RAMW                 | 46                             |
| Fmax after placement         | 106.61 MHz                     |
| Fmax after routing           | 129.92 MHz (target 67 MHz)     |
| Synthesis time               | 12 s                           |
| Place and route time         | 54 s                           |

The top path after routing runs from the released header length through the
header end adder and the lane count subtractor into `lanes_left`, which is the
per-frame arithmetic of the rewriter's decide cycle:

```
Info:   clk-to-q  0.46  0.46 Source rewriter.window_length_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  1.71 Source rewriter.header_end_LUT4_Z.F
...
Info:      setup  0.00  7.70 Source rewriter.lanes_left_TRELLIS_FF_Q_7.DI
Info: 2.84 ns logic, 4.86 ns routing
Info: Max frequency for clock 'clock': 129.92 MHz (PASS at 67.00 MHz)
```

The byte realigner and the 128-bit word selection are not on the top path.

## 4. Throughput

Cycles per frame were measured in a scratch testbench (not committed) with
behavioural store, coprocessor and transmit FIFO models that never stall,
124-byte frames (128 bytes with FCS on the wire) and H = 128. The budget at
line rate is 59 clk_core cycles per frame. The measured figures are given in
the following table.

| Case                                   | Loader busy | Rewriter busy | Frame to frame |
|----------------------------------------|-------------|---------------|----------------|
| Header unchanged (8 words read back)   | 37          | 38            | 38.65          |
| 4-byte push at the front (9 words)     | 37          | 39            | 39.74          |

Both units overlap their reads with their writes, so a loaded header of n
bytes costs about n/4 loader cycles and an output frame of n bytes about n/4
rewriter cycles, plus six to eight cycles per frame. The rewriter moves 4 bytes per cycle against the
2.5 bytes per cycle of a gigabit port.

## 5. Area reduction

The first version counted every read against its frame total with wide
comparators, and the realigner selected its output and carry words through
separate abort and flush paths. The counters were replaced by small occupancy
counters and down-counters, the flush and abort words take their data from the
ordinary merge path (only `tx_bytes` differs), and the loader's staging moved
into distributed RAM. The change is given in the following table.

| Figure                   | First version | Final      |
|--------------------------|---------------|------------|
| LUT4                     | 2,081         | 1,497      |
| CCU2C                    | 305           | 250        |
| TRELLIS_COMB             | 2,973         | 2,407      |
| TRELLIS_FF               | 1,566         | 1,274      |
| TRELLIS_RAMW             | 14            | 46         |
| Fmax after routing       | 114.63 MHz    | 129.92 MHz |
| Rewriter cycles, 124 B   | 39            | 38         |

The result is sensitive to abc: a one-bit state encoding of the loader gave
1,619 LUT4 with the same logic, so the two-bit encoding with a recovery branch
was kept.

## 6. Not checked

The plan allows about 1,800 LUTs per loader and rewriter. At 2,407
TRELLIS_COMB (of which 500 are carry halves and 92 are distributed RAM) one
instance is above that estimate. The event counters alone take 128 CCU2C.

Out of context, the paths from the unit's inputs and to its outputs are not
timed. The only combinational input-to-output path is `frame_valid` to
`frame_take`. The run used one placer seed, `--timing-allow-fail` and no
constraint file, so it is exploration only. The unit has not been run inside
the whole design yet.

## 7. Counter file

The eight loader and rewriter counters were moved from flip-flops into one
hvc_counter_file (COUNT 8, AMOUNT 1). It keeps the 32-bit values in an 8 x 32
distributed RAM and a 5-bit pending count per counter. In every cycle one
counter is folded: its pending count and its event of that cycle are added to
its RAM word by the one 32-bit adder. A register read takes the fold slot of
its own cycle, so the folded sum is the answer, three cycles after the select
instead of one. The count strobes reach the file one cycle late. Without that
register the top path ran from the rewriter's outcome logic through a pending
count and the fold adder (102.39 MHz).

The unit was synthesized and placed with the commands of section 2, with
rtl/subsystem/hvc_counter_file.sv added to the file list, and once more with
`synth_ecp5 -nowidelut -top hvc_path` for the cell counts. The "before" column
is the committed sources just before the change, which have moved on since
section 3. The results are given in the following table.

| Figure                     | Before     | After      |
|----------------------------|------------|------------|
| LUT4, -nowidelut           | 1,305      | 1,206      |
| LUT4, -abc9                | 1,497      | 1,244      |
| CCU2C                      | 250        | 162        |
| Flip-flop                  | 1,274      | 1,114      |
| TRELLIS_DPR16X4            | 46         | 54         |
| DP16KD                     | 0          | 0          |
| TRELLIS_COMB (nextpnr)     | 2,407      | 2,030      |
| TRELLIS_RAMW (nextpnr)     | 46         | 54         |
| Fmax after routing, seed 1 | 115.92 MHz | 116.99 MHz |

The top path is now the fold, from the read index through the RAM read and
the adder into the RAM write data:

    Info:   clk-to-q  0.46  0.46 Source registers.read_index_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  8.55 Source registers.counters.memory.0.7$DPRAM_COMB1.WD
    Info: 2.46 ns logic, 6.09 ns routing

The 128 CCU2C of the counters became 40 (eight 3-cell pending counts and the
16-cell fold adder), and one instance now takes 377 TRELLIS_COMB fewer. Only
seed 1 was run.

## 8. Staging in block RAM

The loader's staging (two slots of four 32-bit lanes) was read four lanes at a
time, so it took 32 TRELLIS_DPR16X4 per instance, 128 in the whole design. It
is now one hvc_ram_sdp of 128 bits by 2 words with four 32-bit write lanes and
the new wrapper parameter STYLE set to "block", which yosys maps onto four
DP16KD. Without that parameter yosys puts a memory this small into LUTs. A
slot is read in its stage cycle, so the RAM's output register stands in for
the former load_data register. The tail bytes are cleared behind the RAM by a
16-bit byte mask that is registered in the same cycle. Store words that land
during a read go to the other slot, because the loader requests at most eight
words ahead of the staged word, so the read never meets a write of its own
address.

The ports behave as before, cycle for cycle. A scratch testbench (not
committed) ran the old and the new loader side by side on random frames,
header depths, store ready, load ready, descriptor backpressure and window
returns, and compared every output in every cycle. Sixteen runs of 200,000
cycles (eight seeds, store latency 1 and 2) showed no difference and no
collision under `+ram_collision_check`. The comparison was seen to fail on a
planted fault (tail mask one byte off). The 24 top-level cases passed with
`+ram_collision_check`, and their logs were the same as before the change.

The unit was synthesized and placed with the commands of section 2 and the
file list of section 7, one thread, seeds 1 to 3. The results for one
instance are given in the following table.

| Figure                          | Before                    | After                     |
|---------------------------------|---------------------------|---------------------------|
| LUT4, -nowidelut                | 1,206                     | 1,219                     |
| LUT4, -abc9                     | 1,244                     | 1,287                     |
| CCU2C                           | 162                       | 162                       |
| Flip-flop                       | 1,114                     | 1,001                     |
| TRELLIS_DPR16X4                 | 54                        | 22                        |
| DP16KD                          | 0                         | 4                         |
| TRELLIS_COMB (nextpnr)          | 2,030                     | 1,881                     |
| Fmax after routing, seeds 1 to 3 | 117.87, 117.30, 113.07 MHz | 114.29, 118.23, 120.70 MHz |

The top path stays in the counter file's fold on every seed. The whole design
(flow/synth.tcl, then `nextpnr-ecp5 --pack-only` with constraints/hvc_top.lpf)
changed as given in the following table. It includes the move of the trace
unit's release tables into block RAM, which is described in the trace run
record.

| Figure          | Before | After  |
|-----------------|--------|--------|
| LUT4            | 51,976 | 51,777 |
| CCU2C           | 3,817  | 3,809  |
| TRELLIS_DPR16X4 | 612    | 408    |
| DP16KD          | 155    | 183    |
| TRELLIS_FF      | 35,729 | 35,229 |
| TRELLIS_COMB    | 65,630 | 64,179 |

load_data now leaves the unit through one LUT behind the EBR's clock-to-output
instead of from a flip-flop. The coprocessor takes it through its load
multiplexer into a register, and that path is not timed out of context. The
store was modelled with its specified latency of one cycle and with two
cycles, never more.

The descriptor FIFO (9 TRELLIS_DPR16X4) was left in distributed RAM. Its head
is read in the cycle after a push, so a registered read needs a bypass
register and a multiplexer of 33 bits, which cost about as many LUTs as the
36 that the RAM takes.

## Not run again

The loader and rewriter changed to 64-bit bank words with the coprocessor
(commit 28d08ee). These figures belong to the earlier 128-bit path and have
not been measured on the new one.
