# Engine stores in the top-level testbench

## 1. Case

Case engine_stores runs the program tests/cases/top/engine_stores.S on all
four engines. On engines 0 to 2 every thread reads header bytes 14 to 17
with HV.EXT and stores them into four words of its own 16 bytes of data
memory. Word 0 is written by four SB in reverse lane order, word 1 by one SB
into lane 1 of a background word, word 2 by one SH into the upper half of
the background and word 3 by an SW followed by an SH into its lower half.
The four words are read back with LW and written over header bytes 18 to 33,
so a store that writes the wrong lanes, or keeps the wrong ones, changes
the frame. Ports 0 to 2 carry 32 frames each of 60 to 200 bytes, and the
reference model gives the expected frames and instruction counts.

Engine 3 has no traffic. Thread t jumps to 0x200 + 8t, where a store that
must trap is followed by a jump to itself, as given in the following table.

| Thread | Store at 0x200 + 8t                                 |
|--------|-----------------------------------------------------|
| 0 to 4 | store opcode with funct3 011 to 111, aligned word   |
| 5      | SH to 0x0001_0101 (misaligned)                      |
| 6      | SW to 0x0001_0102 (misaligned)                      |
| 7      | SW to 0x0001_1000, above the data memory            |

The case checks ENGINE_TRAPPED of engines 0 to 2 (0) and 3 (0xFF) and
ENGINE_PC0 to ENGINE_PC7 of engine 3 (0x200 + 8t). A store taken as legal
leaves its thread spinning at 0x204 + 8t, which also raises the engine's
instruction count above the model's.

## 2. Runs

Each run was `bash tb/run_top.sh --case engine_stores` at commit 0c6a5fd,
once on the committed RTL and once on each of four copies of the tree with
one line of the engine RTL changed. The results are given in the following
table.

| RTL                                                              | Result | First failure lines                                                        |
|------------------------------------------------------------------|--------|----------------------------------------------------------------------------|
| committed                                                        | pass   |                                                                            |
| store legal for funct3 000, 001, 011 (SW traps, funct3 011 legal) | fail, 16 failures | `time-out: the case exceeded its budget of 1629 us`, `port 0: frame 0 never arrived` |
| store legal for funct3 000 to 011                                | fail, 3 failures  | `counter engine3.instructions: read 946, expected 112`, `check engine3.trapped == 255: read 254`, `check engine3.pc0 == 512: read 516` |
| byte store mask fixed at lane 0                                  | fail, 96 failures | `port 1: frame 0 changed: byte 18 is 0x00, expected 0xea`                 |
| misaligned half not trapped                                      | fail, 3 failures  | `counter engine3.instructions: read 947, expected 112`, `check engine3.trapped == 255: read 223`, `check engine3.pc5 == 552: read 556` |

With the first of these faults, basic_forwarding was run beside the new case
on the same build and passed, as the CI set had before the case was added.

## 3. Not checked

The case was run against the four faults of the table and no others. Loads
other than LW and most RV32I instructions are still executed by no program
(README, known issue 17).
