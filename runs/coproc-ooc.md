# Coprocessor out of context

The coprocessor (hvc_coproc) was synthesized and placed alone to find its
area and its critical paths against a target of about 67 MHz, a third above
the 50 MHz core clock. Runs used `flow/coproc_ooc.sh NAME SEED [options]`:
yosys `read_slang` and `synth_ecp5` (with `-nowidelut` where the name says
so), then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static --freq 67 --timing-allow-fail`. The allow-fail option is for
this exploration only.

## 1. Runs

The runs were made on successive working-tree states of rtl/coproc while the
unit was being restructured, between the first version and commit 60a590b;
they are a history of the causes, not figures of a commit. Seed 1 throughout.
The results are given in the following table.

| Run | Change | LUT4 | CCU2C | Fmax (MHz) |
|---|---|---|---|---|
| try | first whole version, wide LUTs | 34,833 | 3,625 | 27.6 |
| r1_wide | eligibility and grant from registered state | 36,640 | 1,963 | 31.7 |
| r1_nowide | same, `-nowidelut` | 33,234 | 1,963 | 33.8 |
| r2_nowide | head fields precomputed at push | 31,509 | 1,963 | 33.1 |
| r3_nowide | narrower statistics | 30,500 | 1,950 | 34.6 |
| r4_nowide | counters and span arithmetic reworked | 30,797 | 1,453 | 40.0 |
| r5_nowide | grant and thread-state selection split | 31,069 | 1,453 | 52.9 |
| r6_nowide | ECC check and correction split (first try) | 30,984 | 1,453 | 41.7 |
| r7_nowide | same, reworked | 31,238 | 1,453 | 42.3 |

The best figure in this table is 52.9 MHz (r5, seed 1); section 5 has the
best routed figure, 56.3 MHz (d1). The 67 MHz target is not met. Run-to-run variation between r5, r6 and r7 is larger than
the effect of the changes between them, so a single seed does not rank them.

## 2. Area: shared head descriptor units (commit 20eed24)

Each of the 32 thread units held its own copy of the head descriptor logic
(word mask, range check, moved side, new start and length, two-slot
decision). Five shared copies replace them: one per engine port for a
request pushed into an empty queue, and one for a head made stale by a pop
or by a change of its window's start or length. One request is granted per
cycle, so one shared unit covers every such change; it also takes the
interlock and bank checks of the head it describes, so a head becomes
eligible in the same cycle as before. Queued requests moved into
distributed RAM per engine. The coprocessor testbench's 90 timing runs gave
cycle-identical transfer logs before and after, and all 95 runs pass.

The whole coprocessor, flattened and synthesized with `-nowidelut`, is given
in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 | 31,936 | 29,521 |
| CCU2C | 1,655 | 561 |
| LUT4 + 2 x CCU2C | 35,246 | 30,643 |
| TRELLIS_FF | 16,666 | 14,869 |
| DP16KD | 32 | 32 |

The submodules synthesized alone are given in the following table.

| Module (instances) | LUT4 / CCU2C / FF |
|---|---|
| hvc_coproc_pipeline (1) | 13,643 / 121 / 5,701 |
| hvc_coproc_thread (32), after | 177 / 0 / 208 each |
| hvc_coproc_banks (1) | 2,319 / 14 / 1,048 |
| hvc_coproc_access (1) | 1,807 / 0 / 383 |
| hvc_coproc_arbiter (1) | 1,273 / 0 / 529 |
| hvc_coproc_registers (1) | 486 / 128 / 456 |

## 3. What closure needs

The slot pipeline is now the largest part: about 6,000 LUT4 of it are the
byte rotation and merge over the 1,024-bit slot of eight 128-bit banks that
DR-13 chose. The unit is 3.4 times its 9,000-LUT plan and misses its timing
target by 21 %. The next steps are to narrow the rotation (move only the
shorter side's words, or rotate in two 512-bit halves over two cycles), to
keep the per-thread statistics in distributed RAM, and to time each seed of
the committed version rather than working-tree states. None of these was
tried in this record.

## 4. Descriptor sharing: placement and routing

The change of section 2 was placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --router router2 --freq 67 --timing-allow-fail --threads 2 --seed 1`.
Its Fmax is below that of r5, and no run finished routing. The runs are given
in the following table. Version A is the first passing version of the change,
and version B is the committed one, in which both thread indices of the
shared unit are ORed from one-hot vectors instead of 32-deep priority chains.

| Design      | LUT4 + 2 x CCU2C | Fmax after placement | Routing (router2)                                   |
|-------------|------------------|----------------------|-----------------------------------------------------|
| r5 (before) | 33,975           | 45.92 MHz            | 52.85 MHz (default router1)                         |
| Version A   | 30,140           | 26.78 MHz            | stopped, overuse grew from 2,771 to 3,972 wires (iterations 13 to 22) |
| Version B   | 30,746           | 33.27 MHz            | stopped at iteration 9 with 15,457 wires overused   |

The committed files synthesize to 29,469 LUT4 + 577 CCU2C (30,623 LUT
equivalents) and 14,901 FF, with 214 TRELLIS_DPR16X4 and 32 DP16KD. The
thread unit alone went from 336 LUT4 + 39 CCU2C + 266 FF to 177 LUT4 + 0
CCU2C + 208 FF. The five descriptor units and their multiplexers add about
2,200 LUT4 and 150 CCU2C at the top level.

After placement of version B, fewer than 64 endpoints have a slack below
-9.3 ns (worst -15.1 ns), and most lie within -3.4 ns. The estimate names no
path. The likely path starts at the flop that holds the described thread
(about 600 loads) and runs through the 32:1 start and length multiplexers,
the end adder and the span to the eligibility of all 32 threads. A
per-thread end register, copies of that flop and choosing the unit's inputs
in the grant cycle would shorten it. The "before" design was not routed with
router2, so these routing failures cannot yet be put down to the change
alone.

The testbench passed 95 of 95 on the committed files, with both cell
libraries. The comparison of the 90 cycle-stamped transfer logs and the
testbench's cycle and stall counts with the "before" files found every run
identical. On a variant without the eligibility bypass it found 74 of 90
runs different, so it detects a change of one cycle.

## 5. Timing variant

A second line of changes started from the r5 state and aimed at the paths
that r5 and its successors reported. It was kept apart from the descriptor
sharing of section 2 and is not part of the committed files. Its final
state (t4) passed the coprocessor testbench (95 of 95), and its 90 transfer
logs were cycle-identical to those of the d1 state. Runs t2 to t4 and
a1 map LUTs with `ABC9_WIRE=1000`, which runs abc9 alone with `-maxlut 4 -W
1000` after `synth_ecp5 -nowidelut -run :map_luts` and finishes with `-run
map_cells:`. The stock script assumes 300 ps of wire delay and then trades
depth for area on every path it does not see as critical, which the device's
routing does not reward.

The runs are given in the following table, all with seed 1 and the router1
default.

| Run | Change | LUT4 | CCU2C | FF | DPR16X4 | Placed (MHz) | Routed (MHz) |
|---|---|---|---|---|---|---|---|
| r5 | grant and thread-state selection split | 31,069 | 1,453 | 16,386 | 126 | 45.92 | 52.85 |
| d1 | window ranges as 9-bit page sums, six-input port pick, starvation mask from flops | 31,936 | 1,655 | 16,666 | 126 | 40.28 | 56.32 |
| t1 | ECC check registered in EC, correction in AL | 32,221 | 1,643 | 16,719 | 126 | 41.70 | not routed |
| t2 | one-hot bank-port picks, operation fields prepared for RD at grant, abc9 `-W 1000` | 32,689 | 1,647 | 16,745 | 126 | 40.73 | not routed |
| t4 | age matrix updated one cycle late, prepared fields in the request RAM | 32,682 | 1,618 | 17,367 | 174 | 51.04 | stopped |
| a1 | committed files (section 2), abc9 `-W 1000` | 29,471 | 577 | 14,901 | 214 | 34.59 | stopped |

Every run used 32 DP16KD. The d1 state is the "before" design of section 2.

The r5 critical path ran from the RD-stage valid flop through the
adder-based rotating pick of the loader and rewriter ports to the read
address of an EBR (3.98 ns logic, 14.94 ns routing). In d1 the pick is a
rotating one-hot choice over six requesters and the starvation mask comes
from registered wait counts, so that path left the top of the report. The
d1 critical path is then the grant loop itself:

```
clk-to-q  0.46   0.46 Source thread[8].queue.eligible_TRELLIS_FF_Q.Q
routing   2.08   2.54 Net eligible[8] (82,53) -> (103,59)
...
routing   2.01   8.25 Net arbiter.winner[13] (110,75) -> (100,60)
routing   1.72  10.18 Net grant[13] (100,60) -> (81,55)
...
routing   3.16  16.99 Net new_head[13] (79,57) -> (112,79)
setup     0.00  17.76 Source arbiter.order_TRELLIS_FF_Q_341.CE
2.54 ns logic, 15.22 ns routing
```

The age matrix took its row enable from the new-head strobe of the same
cycle, so the path ran eligible, winner, grant, pop, new head and the
matrix. In t4 the strobe is registered and the matrix row is written one
cycle later. A new head is never eligible in its first cycle, because its
descriptor is recomputed first, so the late update never changes a grant
(the transfer logs are unchanged). The request fields
that the head descriptor needs (field end and limit, placement, move and
back deltas) are computed at push and stored beside the request in
distributed RAM, which adds 48 DPR16X4 and removes them from the pop path.

Router1 did not finish t4 or a1. Both were stopped after 54 minutes of
routing, at about 340,000 iterations with 38,471 (t4) and 40,889 (a1) arcs
still to route, where d1 had finished in 11 minutes. The routed Fmax and the
critical path of t4 are therefore unknown, and its placed estimate names no
path. The t1 and t2 runs were stopped during routing and give placed
estimates only.

The variant has not been merged with the descriptor sharing. That sharing
puts a 32:1 selection of start and length and the end adder into the
eligibility path, and the placed estimates of a1 (34.59 MHz) and t4
(51.04 MHz) differ accordingly. Neither line meets 67 MHz, and no run was
repeated with another seed, so differences of a few MHz between runs are
not significant. Hold time was not checked.

## 6. Lint

Both the committed files and the t4 state pass Verilator without a waiver,
and both compile with Icarus Verilog. On the committed files Icarus prints
five notes that constant selects in `always_comb` (hvc_coproc.sv, lines 201
to 205) make the process sensitive to the whole vector, which changes no
result. The commands are given below, with the package file first in
`$files`.

```
verilator --lint-only -Wall -DSYNTHESIS $files rtl/cells/fpga/hvc_ram_sdp.sv --top-module hvc_coproc
iverilog -g2012 -DSYNTHESIS -s hvc_coproc -o coproc.vvp $files rtl/cells/fpga/hvc_ram_sdp.sv
```

## 7. Area: thread state, describe choice and grant copies

Four changes in the thread unit, the arbiter and the coprocessor top make the
coprocessor smaller without changing its behaviour at the ports. Each thread
held its own writes of the last four grant cycles as a three-stage shift
history of 16-bit masks and their registered union. A thread is never
granted in the cycle after its own grant, except for the forced second slot
of a two-slot edit, which writes the same words, so at most two different
masks fall in that window. Two mask entries now hold them: a new request
takes the older entry, a second slot refreshes the entry of its first, and an
entry clears itself four cycles after its last write. A head being described
is checked against its own thread's entries, which removes the 32:1 selection
of the write history at the top.

The grant-cycle copies of start, length, buffer, slot, word mask and phase
word are cleared in every cycle without a grant. The copies of the 32
threads are then ORed once, and in synthesis the pipeline's pick by the
registered grant reduces to that OR. The thread to describe is kept as a
registered one-hot vector beside its index, with the slot its head will
occupy, so each engine's queue memory is read at {thread, slot} and holds 16
entries instead of two memories of 8. The pairs of the arbiter's age matrix have no reset,
because a pair is only read while both heads are eligible, and both have
arrived by then. Each pair flop then takes its set and enable straight from
the two arrival strobes.

### 7.1 Results

The whole coprocessor was synthesized with `read_slang` of the coprocessor
files of flow/rtl_fpga.f after rtl/cells/fpga/hvc_ram_sdp.sv and hvc_sync.sv,
then `synth_ecp5 -nowidelut -top hvc_coproc`. The results before and after,
on the files of commit fc6b7cf and on the changed files, are given in the
following table.

| Figure | Before | After |
|---|---|---|
| LUT4 | 29,469 | 28,069 |
| CCU2C | 577 | 577 |
| TRELLIS_FF | 14,901 | 14,069 |
| TRELLIS_DPR16X4 | 214 | 170 |
| DP16KD | 32 | 32 |
| LUT equivalents (CCU2C x 2, DPR16X4 x 4) | 31,479 | 29,879 |
| hvc_coproc_thread alone, LUT4 / FF | 177 / 208 | 179 / 181 |
| hvc_coproc_arbiter alone, LUT4 / FF | 1,272 / 561 | 776 / 561 |

The thread unit alone grows by two LUT4, because it now checks a described
head against its own entries. Intermediate whole-unit runs gave 28,942 LUT4
after the interlock entries, the one-hot describe choice and the queue
memories, 28,572 with the arbiter change, 28,482 with smaller changes to the
describe choice and 28,045 with the cleared grant copies. Rewording one loop
without changing its logic moved the final figure from 28,045 to 28,069, so
steps of a few tens of LUT4 are not resolved.

The unit was placed out of context with `flow/coproc_ooc.sh NAME 1
-nowidelut` and `NEXTPNR_EXTRA="--no-route --threads 1"`, seed 1, before and
after. The placed estimates are given in the following table. Neither run was
routed.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 32,321 | 30,657 |
| Fmax after placement | 36.26 MHz | 40.78 MHz |

### 7.2 Checks

The coprocessor testbench (`bash tb/coproc/run_coproc.sh`) passed 95 of 95
runs with both cell libraries on the changed files, and its 90 transfer logs
and TB-INFO lines were identical to those of the unchanged files. A copy in
which the mask entries cleared one cycle early failed 57 of 95 runs, with 62
of the 90 logs different. `bash scripts/lint.sh` passes, and so does the
four-state reset check (`make xcheck`), which watches the grant valid while
the age-matrix pairs are still unknown. Icarus prints the five notes of
section 6, now for hvc_coproc.sv lines 205 to 209.

Only one placement seed was run on each side, so the gain in the placed
estimate is not significant, and routing, hold time and the full-chip fill
were not checked.

## 8. Slot pipeline: patch through cleared flops

The slot pipeline (hvc_coproc_pipeline) spent about 2,800 LUT4 and 540 FF on
the patch of a modify or an insert. The patch data and a bit mask were
shifted to 64 bits in EC, then to a 24-byte frame in AL, and every ring byte
of the OP stage took up to two bitwise merges after the moved-or-kept select.
That is three to four LUT4 per ring bit after the rotation.

In the new structure the patch lives in a 16-lane frame. EC aligns the value
to bit position within five bytes and works out the first patch byte and
the lane of the last one, both from the field byte (start plus operand),
because an insert that moves down places its bytes n below it. AL turns the
five bytes to their lanes in four byte steps, picks the bank of each lane
(that of the first byte, or the next bank for a lane below it) and merges
the partial first and last bytes of a modify with the old bytes, which it
takes from the extract's field words. The byte select of the 128 ring bytes
then drives the synchronous reset of two flops per bit: the ring copy is
cleared on the patch bytes and the patch copy everywhere else. The OP stage
merges them with an OR inside the existing moved-or-kept LUT, so the patch
costs no LUT per ring bit. A patch byte is never a moved byte (the patch
fills the gap that the move opens, or a modify has no move), which the
priority of the old merge had hidden. The window flags became set-only
flops with the set as enable and the clear as synchronous reset.

The slot pipeline alone is given in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 | 14,996 | 13,114 |
| CCU2C | 137 | 141 |
| LUT4 + 2 x CCU2C + 4 x DPR16X4 | 15,630 | 13,756 |
| TRELLIS_FF | 5,701 | 6,270 |
| TRELLIS_DPR16X4 | 90 | 90 |
| DP16KD | 0 | 0 |

The figures come from the command below. The flops grow by 569, mostly the
patch copy of the ring (1,024 flops) less the 528 frame and patch flops that
were removed.

```
yosys -p "read_slang -D SYNTHESIS rtl/cells/fpga/hvc_ram_sdp.sv rtl/cells/fpga/hvc_sync.sv \
    rtl/coproc/hvc_coproc_pkg.sv rtl/coproc/hvc_coproc_ecc_correct.sv rtl/coproc/hvc_coproc_ecc_encode.sv \
    rtl/coproc/hvc_coproc_prepare.sv rtl/coproc/hvc_coproc_span.sv rtl/coproc/hvc_coproc_pipeline.sv \
    --top hvc_coproc_pipeline; synth_ecp5 -nowidelut -top hvc_coproc_pipeline; stat"
```

The deepest LUT path into the registers of each stage, counted on the
mapped netlist from flop to flop with a CCU2C as a quarter level, is given
in the following table. Paths that the change did not touch move by up to
one level between the two mappings.

| Logic of stage (registers) | Before | After |
|---|---|---|
| RD (ec_*, read_zero) | 10.00 | 10.25 |
| EC (al_*) | 11.00 | 10.25 |
| AL (op_*, flags) | 7.50 | 8.50 |
| OP (en_*) | 6.00 | 3.00 |
| OP (response and release) | 10.00 | 10.00 |
| EN (write_*) | 7.00 | 7.00 |

The deepest AL paths are now the destination range (op_dest_any, 8.50,
unchanged logic) and the patch select from the place to the flop resets
(8.00).

The whole coprocessor was run with `NEXTPNR_EXTRA="--threads 2"
flow/coproc_ooc.sh NAME 1` on the files before and after. The results are
given in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 | 29,747 | 27,974 |
| CCU2C | 561 | 589 |
| TRELLIS_FF | 14,901 | 15,470 |
| TRELLIS_DPR16X4 | 214 | 214 |
| TRELLIS_COMB after packing | 32,535 | 30,846 |
| Placed estimate | 31.52 MHz | 35.02 MHz |

Router1 finished neither run, and both were stopped after 25 minutes of
routing, so no routed Fmax or critical path is known. After 1,500 s the
"before" run had 36,023 arcs left to route (iteration 268,000) and the
"after" run 46,143 (iteration 254,000). The change packs into 1,689 fewer
TRELLIS_COMB but did not route faster. With one seed, neither the placed nor
the routing difference is significant.

The coprocessor testbench (`bash tb/coproc/run_coproc.sh`) passed 95 of 95
runs on both states, and the cycle-stamped transfer logs (*.trace) and
TB-INFO lines of all 90 simulations were identical before and after. With
the ring copy left uncleared on the patch bytes, 70 of 95 runs failed and 56
of the 90 logs differed, so the testbench covers the patch path.
`bash scripts/lint.sh` passes.

The remaining cost of the slot is mostly the move (four rotation stages and
the moved-or-kept select, about five LUT4 per ring bit), the ECC correction
and encoding, the extract's 8:1 bank gather of 160 bits and the 32:1
thread-state selections of RD. Zeroing the rotated ring outside the moved
bytes, through the synchronous resets of the turned flops, would remove the
moved-or-kept LUT as well (about 500 LUT4 net), but the moved range would
then have to be known at the end of AL. Each patch byte select also needs its
complement for the patch copy, which costs 133 single-input LUT4.

## 9. ECC at the bank register, flag decodes and the extract pair

Five changes make the coprocessor 1,318 LUT equivalents smaller without
changing its behaviour at the ports. They are applied one after the other,
and each figure below includes the changes above it.

1. Correction at the bank register. Each bank now corrects its word before
   the word register, and registers the corrected and uncorrectable bits in
   place of the syndrome and parity. The slot pipeline and the rewriter
   read path then take corrected words from flops, and the separate
   correction of the rewriter read is gone. Correction and check stay in
   the EC cycle of the specification, section 4.4.
2. Flag decodes. The set of a window flag is decoded in two halves, window
   bits 5:3 with the valid and bits 2:0 with the flag, so each flag flop
   takes one LUT for its set. The loader clear is decoded from two 2-bit
   halves of the buffer.
3. ECC sums. Check bits and syndromes are formed from 16 sums over the
   data bits that share the low four bits of their Hamming position and 9
   sums over those that share the high four. Each data bit enters two sums
   instead of about four mask trees, in the eight syndromes, the eight slot
   encoders and the loader encoder. The overall parity is the XOR of the
   16 low sums and the nine stored check bits.
4. Extract pair. The extract takes the 4-byte group of the field byte and
   the next one as an even and an odd group, each a 16-way one-hot pick of
   32 bits, instead of the field word and four bytes of the next bank (160
   bits). The pair is rotated rather than shifted, and the rotation adds 32
   when the field's group is odd. Lane l of a bank lies in the even group
   for l[2] = 0 and in the odd one otherwise, so the old bytes of a modify
   are wired from the pair without a select.
5. Push window pick. The start and length of a pushing thread are picked
   one-hot from its engine's eight threads instead of by a binary 8:1
   select.

The whole coprocessor was synthesized with `read_slang -D SYNTHESIS` of
rtl/cells/fpga/hvc_ram_sdp.sv, rtl/cells/fpga/hvc_sync.sv and the
coprocessor files (package first), then `synth_ecp5 -nowidelut -top
hvc_coproc` and `stat`. The results are given in the following table. Every
step has 32 DP16KD.

| Step | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | LUT equivalents | Change |
|---|---|---|---|---|---|---|
| before (c0a49a1) | 26,199 | 581 | 14,638 | 170 | 28,041 | |
| 1 correction at the bank register | 25,911 | 579 | 14,582 | 170 | 27,749 | -292 |
| 2 flag decodes | 25,764 | 579 | 14,582 | 170 | 27,602 | -147 |
| 3 ECC sums | 25,293 | 579 | 14,582 | 170 | 27,131 | -471 |
| 4 extract pair | 24,907 | 587 | 14,484 | 170 | 26,761 | -370 |
| 5 push window pick | 24,869 | 587 | 14,484 | 170 | 26,723 | -38 |

LUT equivalents count LUT4 + 2 x CCU2C + 4 x DPR16X4. The flops fall by 56
in step 1 (72 syndrome and parity flops against 16 result flops) and by 98
in step 4 (160 field-word and 2 group flops against the 64 of the pair).
Step 5 is within the noise of a few tens of LUT4 noted in section 7.1.
Step 4 adds eight CCU2C, most likely for the added 32, which yosys builds
as an adder although an XOR on bit 5 would do. That was not tried.

The correction alone saves about 300 LUT4, less than expected, because its
XOR still costs one LUT per bit, now in front of the bank register. At
about one LUT per bit for the correction, for each of the four rotation
steps and for the moved-or-kept select, the moved path of the slot has
little left to cut in its present structure.

### 9.1 Checks

The coprocessor testbench (`bash tb/coproc/run_coproc.sh`) passed 95 of 95
runs with both cell libraries on the changed files. Its cycle-stamped
transfer logs (*.trace) and TB-INFO lines of all 90 simulations, compared
file by file, were identical to those of the files before the change. Steps 1 to 4 together were also run as one intermediate state,
with the same result. A copy without the added 32 of step 4 failed 2 of the
4 runs it was given (extract_modify and ring_wrap, FPGA library), both on
an extract response, so the testbench covers the extract pair. The new
check-bit and syndrome functions were compared with the mask form of the
specification, section 4.5, on 20,000 random words with one or two flipped
bits in an Icarus testbench outside the repository, and a wrong check bit 8
in the reference made that comparison fail. `bash scripts/lint.sh` passes.
Icarus prints the five notes of section 6 for hvc_coproc.sv, now lines 220
to 224, and four more of the same kind for line 146 (the push window pick
of step 5), which change no result.

### 9.2 Placement

The unit was placed out of context with `NEXTPNR_EXTRA="--no-route
--threads 1" flow/coproc_ooc.sh NAME 1 -nowidelut`, seed 1, before (files of
commit c0a49a1) and after. The placed estimates are given in the following
table. Neither run was routed, and the estimate names no path.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 28,799 | 27,485 |
| TRELLIS_FF | 14,638 | 14,484 |
| Fmax after placement | 37.41 MHz | 40.77 MHz |

With one seed the gain of 3.4 MHz is not significant, but the estimate did
not fall. Step 1 lengthens the EC path from the block RAM output by the
syndrome decode and the correction XOR, and that path was not timed on its
own. Routing, hold time and the full-chip fill were not checked.

### 9.3 What remains

The change reaches about half of the 2,500 LUT equivalents that were
sought. The larger cuts left are structural. The head descriptor of each
thread loads either from its engine's unit or from the shared unit, which
costs one LUT per bit in each of the 32 threads (about 1,500 LUT4). Its
fields needed only at the grant (writes, moves, phase word, new start and
length) could live in a small memory per source, but the start and length
update at the pop then leaves the grant cycle, and the shared unit would
need a bypass for a head it describes in the next cycle. The check of a
head being described could take its interlock from the shared unit instead
of a 16-bit select in every thread (about 130 LUT4 by estimate). Neither was
tried.

## 10. Thread state: grant fields in memories and a grant history

Each thread unit held a 48-bit head descriptor that loaded from the pushing
engine's unit or from unit 4, two 16-bit entries of its own writes in flight
with their ages, and copies of the word mask and phase word for the grant.
Once the interlock is formed by the descriptor units, every thread needs only
the bank set and the two-slot, writes and moves flags of its head in every
cycle. The word mask, the phase word and the start and length after an edit
are needed only for the granted head. Four changes were applied one after the
other, and each figure below includes the changes above it.

1. Grant history. The word masks of the writing grants of the last four
   cycles are kept at the top with their thread index. Unit 4 checks the
   described head against the entries of its thread, which removes the
   16-bit mask select in front of the interlock of every thread.
2. Overlap bits. Each descriptor unit also forms one bit per history entry
   of its thread, and the thread keeps three of them and shifts them every
   cycle, in place of its two mask entries. A thread writes only at its own
   grants, and a waiting head is never its thread's grant of the previous
   cycle, so the bits only age. The exception is a push that becomes head in
   a pop cycle, whose push unit cannot see the grant of that cycle. Such a
   head is described again by unit 4 in the next cycle, which takes that
   thread anyway, and it is kept out of the stale vector so that a cycle
   without grant chooses as before.
3. Grant fields in memories. The word mask, phase word, new start and new
   length (37 bits) are held in one 8-entry distributed RAM per engine,
   written at a push into an empty queue, and in one 32-entry RAM for unit 4.
   A bit per thread names the memory that holds its head's fields. An edit
   writes its new start and length into the thread at the end of the cycle
   after its grant. In that cycle unit 4, and a push unit that pushes into
   the same thread, take the values from the memory. A handover in the grant
   cycle or in the next one still takes precedence. The thread cannot be
   granted in that cycle, so the next request is mapped with the new values
   as before (DR-08).
4. Read at the grant. In step 3 the memories were read in the cycle after
   the grant at the registered index, which put the RAM read and two
   selects in front of unit 4. They are now read in the grant cycle at the
   index that unit 4 registers, and the result goes to flops that are
   cleared after a cycle without grant or without an edit. The read lies
   between the grant and those flops and feeds no decision of the grant
   cycle. Unit 4 picks the window of its thread without the edited thread
   and ORs the edit's values in, so the edit costs it no select level.

The whole coprocessor was synthesized with `read_slang -D SYNTHESIS` of
rtl/cells/fpga/hvc_ram_sdp.sv, rtl/cells/fpga/hvc_sync.sv and the
coprocessor files (package first), then `synth_ecp5 -nowidelut -top
hvc_coproc` and `stat`. The results are given in the following table. Every
step has 32 DP16KD.

| Step | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | LUT equivalents | Change |
|---|---|---|---|---|---|---|
| before (0a67f18) | 24,869 | 587 | 14,484 | 170 | 26,723 | |
| 1 grant history | 24,289 | 595 | 14,550 | 170 | 26,159 | -564 |
| 2 overlap bits | 23,872 | 579 | 13,494 | 170 | 25,710 | -449 |
| 3 grant fields in memories | 22,961 | 587 | 11,766 | 230 | 25,055 | -655 |
| 4 read at the grant | 23,182 | 595 | 11,804 | 230 | 25,292 | +237 |

LUT equivalents count LUT4 + 2 x CCU2C + 4 x DPR16X4. The change saves
1,431 LUT equivalents and 2,680 flops. The thread unit alone went from 179
LUT4 and 181 flops to 116 LUT4 and 93 flops. Step 4 gives back 237 LUT
equivalents for timing, and its parts were not measured one by one.

The unit was placed out of context with `NEXTPNR_EXTRA="--no-route
--threads 1" flow/coproc_ooc.sh NAME 1 -nowidelut`, seed 1. The placed
estimates are given in the following table. The step 3 run was made on an
earlier text of that step with the same logic (23,022 LUT4). No run was
routed.

| Figure | Before | Step 3 | Step 4 |
|---|---|---|---|
| TRELLIS_COMB | 27,485 | 25,998 | 26,182 |
| TRELLIS_FF | 14,484 | 11,766 | 11,804 |
| Fmax after placement | 40.77 MHz | 37.67 MHz | 40.28 MHz |

Step 3 lost 3.1 MHz. An intermediate state that read the memories at the
grant but still selected the edit's values in front of unit 4 gave 39.10
MHz. The estimate names no path, so the deepest LUT path into each register
group was counted on the mapped netlists from flop to flop, with a CCU2C
carry as a quarter level, by a script outside the repository. The results are given in the following table.

| Registers | Before | Step 3 | Step 4 |
|---|---|---|---|
| thread eligibility | 16.00 | 17.75 | 16.50 |
| thread overlap bits | | 18.00 | 16.75 |
| thread descriptor | 15.00 | 15.00 | 14.75 |
| edit start and length | | | 14.00 |
| bank RAM ports | 17.00 | 15.00 | 17.00 |

The eligibility path now runs from the window pick through unit 4 to its
word mask and the check against the history, half a level deeper than
before. The memory read at the grant (grant, index, RAM, select) ends 14
levels deep, below the deepest paths of the unit.

### 10.1 Checks

The coprocessor testbench (`bash tb/coproc/run_coproc.sh`) passed 95 of 95
runs with both cell libraries after every step, and the cycle-stamped
transfer logs (*.trace) and TB-INFO lines of all 90 simulations were
identical to those of the files before the change each time. Copies with
one part removed were run the same way and are given in the following
table.

| Copy | Failed runs | Different logs |
|---|---|---|
| unit 4 without the edit's values (steps 3 and 4) | 36 of 95 | 36 of 90 |
| push units without the edit's values (step 3) | 16 of 95 | 16 of 90 |
| all grant fields from the push memories | 40 of 95 | 40 of 90 |
| overlap bits that do not age (step 3) | 62 of 95 | 62 of 90 |
| redescribed head left in the stale vector (step 3) | 0 of 95 | 0 of 90 |

The last copy shows that the testbench does not reach a cycle without grant
right after a push into the head in a pop cycle, so the exclusion from the
stale vector rests on the reasoning of step 2. No copy was run for a
describe of a head in its forced second slot after a handover into its own
buffer, which the ownership protocol should not produce. `bash
scripts/lint.sh` passes, and Icarus prints the same nine notes
on constant selects, now for hvc_coproc.sv lines 160 and 242 to 246. The
four-state reset check (`make xcheck`) passes.

Only one placement seed was run on each side, so differences of a few MHz
are not significant. Routing, hold time and the full-chip fill were not
checked.

### 10.2 What remains

The bank set and the three flags still load from two sources in every
thread (about 350 LUT4), and the grant copies of start, length, buffer and
slot are still ORed over 32 threads. The bank set could be derived from the
word mask if the slot pipeline took its banks from the registered mask.

## 11. Routed timing of the current RTL

The coprocessor of commit a0c7cac (rtl/coproc unchanged since commit
fe4b8f7) was synthesized, placed and routed alone with `flow/coproc_ooc.sh
cur 1 -nowidelut`, seed 1. It packs into 26,040 TRELLIS_COMB, 11,804
TRELLIS_FF and 32 DP16KD. The figures are given in the following table.

| Figure | Value |
|---|---|
| Fmax after placement | 40.76 MHz |
| Fmax after routing | 49.73 MHz against 67 MHz (FAIL) |
| Critical path, logic and clock-to-out | 4.27 ns |
| Critical path, routing | 15.86 ns |

The critical path runs from the described thread's index (describe_index)
through the read of an engine's grant-field memory (queue[1].memory), the
new start of unit 4 on its carry chain, the described word mask and a
thread's head selection to that thread's eligibility flop:

```
Info:   clk-to-q  0.46  0.46 Source describe_index_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.33 Source queue[1].memory.0.10_DO_1_LUT4_B.F
Info:      logic  0.40  8.32 Source unit[4].new_start_LUT4_Z_6_C_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB1.FCO
Info:      logic  0.21 12.99 Source described_mask_LUT4_Z_11_D_LUT4_Z_1_C_LUT4_C_Z_LUT4_C_Z_LUT4_Z_1.F
Info:      logic  0.21 18.66 Source thread[22].queue.responding_LUT4_B_Z_LUT4_C.F
Info:      setup  0.00 20.11 Source thread[22].queue.eligible_TRELLIS_FF_Q.DI
```

Routing is 79 % of the path. This is the loop from grant to eligibility
that the requirements name, now lengthened by the memory read of section 10,
step 4. It is below the 56.3 MHz of run d1 (section 5), which was a
different working-tree state, and only one seed was run, so the two figures
do not rank the changes between them. Hold time was not checked.

## 12. Routed timing with 64-bit banks

The coprocessor with 64-bit words in eight 256 x 72 banks (the RTL of commit
3bd0ea5) was synthesized, placed and routed alone with `flow/coproc_ooc.sh
rev1 1 -nowidelut`, seed 1. The figures beside those of section 11 are given
in the following table.

| Figure | 128-bit banks (fe4b8f7, section 11) | 64-bit banks (3bd0ea5) |
|---|---|---|
| TRELLIS_COMB | 26,040 | 24,348 |
| TRELLIS_FF | 11,804 | 8,985 |
| DP16KD | 32 | 16 |
| Fmax after placement | 40.76 MHz | 34.92 MHz |
| Fmax after routing | 49.73 MHz | 43.40 MHz against 67 MHz (FAIL) |
| Critical path, logic and clock-to-out | 4.27 ns | 5.01 ns |
| Critical path, routing | 15.86 ns | 18.04 ns |

The critical path is the same loop as in section 11. It starts at
describe_index, reads three engines' grant-field memories, forms unit 4's new
start on a carry chain, then the described word mask and thread 30's head
selection, and ends at thread 5's eligibility flop:

```
Info:   clk-to-q  0.46  0.46 Source describe_index_TRELLIS_FF_Q_3.Q
Info:      logic  0.21  3.34 Source queue[2].memory.0.10$DPRAM_COMB1.F
Info:      logic  0.21  7.13 Source unit[4].new_start_LUT4_Z_2_B_LUT4_Z.F
Info:      logic  0.21 15.09 Source described_mask_LUT4_Z_5.F
Info:      logic  0.21 20.73 Source thread[30].queue.selected_LUT4_A_Z_LUT4_B_Z_LUT4_Z.F
Info:      setup  0.00 23.04 Source thread[5].queue.eligible_TRELLIS_FF_Q.DI
Info: 5.01 ns logic, 18.04 ns routing
```

The slot datapath is half as wide, but it is not on this path, so the loop
keeps its length. The word mask on the path now has 32 bits in place of 16.
The path has 5.01 ns of logic against 4.27 ns and 18.04 ns of routing against
15.86 ns, 78 % of it routing as before. Whether the wider mask or the other
placement accounts for the 6.3 MHz was not separated. One seed was run, and
hold time was not checked.

## 13. Queue memory read in the choosing cycle (not kept)

The loop of section 12 starts with the read of an engine's queue memory at
the registered describe_index. An exploration on the RTL of commit e3fbc6a
moved that read into the cycle that chooses the thread: each engine's memory
was read at the combinational select_index into 43 flops, with a flop for
the pushed request and one for a push into the same entry, and the bypass
chosen after them. A first version with the bypass ahead of the flops was
turned back into a registered read address by synthesis (the memory's read
port absorbs the output register and keeps its transparency by registering
the address), which left the loop as it was. The results of
`flow/coproc_ooc.sh NAME 1 -nowidelut`, seed 1, are given in the following
table.

| Run | TRELLIS_COMB | Fmax after placement | Fmax after routing |
|---|---|---|---|
| section 12 (3bd0ea5) | 24,348 | 34.92 MHz | 43.40 MHz |
| bypass ahead of the flops (qr1) | 24,183 | 32.48 MHz | 40.13 MHz |
| bypass after the flops (qr2) | 24,294 | 34.65 MHz | 40.98 MHz |

In qr2 the path starts at describe_index in unit 4's engine select and
reaches the span adders after 3.49 ns, where it was 7.42 ns in, but its
routing grew from 18.04 to 18.98 ns, and the route from the described mask
to the 32 thread eligibility flops (about 11 ns) is unchanged. The change was
therefore not kept. The loop is bounded by the described head's interlock
and bank checks reaching every thread's eligibility flop in the cycle of the
description, and a register there, with one cycle more before a described
head can be granted, is the cut that remains (design review, section 2).
Each figure is from one seed, and the spread between seeds was not measured.

## 14. Description results a cycle late (exploration)

A second exploration on the RTL of commit e3fbc6a registered the results of
unit 4's description (the selection, the 12-bit descriptor, the bank set, the
interlock and overlap bits and the grant fields) and gave them to the threads
one cycle later. It was built for timing only: the threads were not changed to
expect the later results, so the netlist does not work. `flow/coproc_ooc.sh
dr1 1 -nowidelut`, seed 1, gave 24,163 TRELLIS_COMB, 37.83 MHz after
placement and 46.46 MHz after routing, against 43.40 MHz for the committed
RTL (section 12).

The critical path is then the description of a pushed request. It starts at
describe_index in the check for a push into the thread edited in the previous
cycle, forms the engine unit's start and length and its word mask, checks
the mask against the grant history and ends at a thread's overlap flop:

```
Info:   clk-to-q  0.46  0.46 Source describe_index_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  3.82 Source edited_LUT4_B_1.F
Info:      logic  0.21  8.63 Source unit[1].new_start_LUT4_Z_5_C_CCU2C_S0_..._LUT4_Z_C_LUT4_B_Z_
Info:      logic  0.40 13.06 Source push_check[1].pushed_mask_LUT4_Z_19_C_CCU2C_COUT$CCU2_COMB1.FCO
Info:      logic  0.21 20.04 Source thread[11].queue.overlap_LUT4_C_Z_LUT4_Z.F
Info:      setup  0.00 21.52 Source thread[8].queue.overlap_TRELLIS_FF_Q.DI
Info: 4.94 ns logic, 16.58 ns routing
```

The description register therefore takes the coprocessor only part of the way
to 67 MHz, and the push units need the same cut, which the register at the
request inputs (design review, section 2) gives them. One seed was run.

## 15. Carry from the banks' previous words

Commit b636799 takes the carry of a later edit slot from a register in each
bank that keeps the word its last read replaced, in place of a 64-bit carry
register loaded through an 8:1 select of the bank words. `flow/coproc_ooc.sh
carry 1 -nowidelut`, seed 1, gives the figures of the following table.

| Figure | 3bd0ea5 (section 12) | b636799 |
|---|---|---|
| TRELLIS_COMB | 24,348 | 23,861 |
| TRELLIS_FF | 8,985 | 9,433 |
| Fmax after placement | 34.92 MHz | 33.42 MHz |
| Fmax after routing | 43.40 MHz | 43.10 MHz against 67 MHz (FAIL) |
| Critical path, logic and routing | 5.01 and 18.04 ns | 5.01 and 18.20 ns |

The critical path is the loop of section 12, from describe_index through the
queue memories, unit 4's new start and the described mask to a thread's
held_interlock flop. The change is outside that loop. Whether the 0.3 MHz
comes from the change or from the other placement was not separated, because
one seed was run and the spread between seeds was not measured. Hold time was
not checked.

## 16. Request stores and statistics in EBR

Commit 5bf2e26 keeps the four request stores and the per-thread packet
statistics of the slot pipeline in EBR (hvc_ram_sdp with the block style)
instead of distributed RAM. Both are read in the RD stage and their outputs
stand for the EC stage's request fields and statistics. A request store takes
its writes a cycle late, because an engine can push into a queue slot in the
RD cycle of the request that slot held, and only the granted engine's store is
read. `flow/coproc_ooc.sh store 1 -nowidelut`, seed 1, on the coprocessor
files of 5bf2e26, gives the figures of the following table.

| Figure | b636799 (section 15) | 5bf2e26 |
|---|---|---|
| TRELLIS_COMB | 23,861 | 23,227 |
| TRELLIS_FF | 9,433 | 9,606 |
| DP16KD | 16 | 26 |
| Fmax after placement | 33.42 MHz | 34.34 MHz |
| Fmax after routing | 43.10 MHz | 41.98 MHz against 67 MHz (FAIL) |
| Critical path, logic and routing | 5.01 and 18.20 ns | 4.97 and 18.85 ns |

The critical path is again the loop of section 12, from describe_index
through the queue memories, unit 4's new start and the described mask to a
thread's eligible flop. The EC stage, which now starts at the EBR outputs,
does not appear in it. As in section 15 one seed was run, so the 1.1 MHz
difference is not separated from the change of placement. Hold time was not
checked.

The coprocessor testbench (`bash tb/coproc/run_coproc.sh`) passed 123 of 123
runs with both cell libraries, and all 236 observed and trace files were
identical to those of the previous RTL. A copy that writes the request stores
in the push cycle failed 40 of 62 FPGA runs on the block RAM collision check
(+ram_collision_check). The top-level testbench passed 29 of 30 (the listed
miss trace_readout_rate) with the collision check on every EBR model, and
every port dump, counter file and trace record file was identical to that of
the previous RTL. A copy that reads the statistics at the EC stage's thread
failed all five trace cases on the records' request counts.
