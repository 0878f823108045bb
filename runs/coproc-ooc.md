# Coprocessor out of context

This record concerns the first coprocessor (hvc_coproc), which is replaced by
the revised design of the specification, section 4. The first coprocessor kept
a head descriptor and a request queue for each of its 32 threads, granted the
oldest eligible head through an age matrix and moved bytes in a slot of eight
128-bit ECC banks, which commit 3bd0ea5 changed to eight 256 x 72 banks of
64-bit words. It was synthesized, placed and routed alone against a target of
67 MHz, a third above the 50 MHz core clock, and no run of it met the target.
Its last critical path was a loop from a head's description to the
eligibility flops of all 32 threads (section 5). Sections 8 onward record the
revised coprocessor.

## 1. Runs

The runs used `flow/coproc_ooc.sh NAME SEED [options]`, that is yosys
`read_slang` and `synth_ecp5` (`-nowidelut` where given), then `nextpnr-ecp5
--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67
--timing-allow-fail` with router1 unless router2 is named. Placement-only runs
added `NEXTPNR_EXTRA="--no-route --threads 1"`. Unit area is the `stat` of
`synth_ecp5 -nowidelut -top hvc_coproc` on the coprocessor files, read with
`-D SYNTHESIS` after rtl/cells/fpga/hvc_ram_sdp.sv and hvc_sync.sv. LUT
equivalents count LUT4 + 2 x CCU2C + 4 x DPR16X4. Every run used seed 1.

## 2. First timing runs

The r runs were made on working-tree states of rtl/coproc up to commit
60a590b, and the d, t and a runs on states around section 3, so they record
causes rather than the figures of a commit. Runs t2, t4 and a1 mapped LUTs
with abc9 alone (`-maxlut 4 -W 1000`), because the stock script assumes 300 ps
of wire delay. The results are given in the following table.

| Run       | Change                                                 | LUT4   | CCU2C | Placed (MHz) | Routed (MHz) |
|-----------|--------------------------------------------------------|--------|-------|--------------|--------------|
| try       | first whole version, wide LUTs                         | 34,833 | 3,625 |              | 27.6         |
| r1_wide   | eligibility and grant from registered state            | 36,640 | 1,963 |              | 31.7         |
| r1_nowide | same, `-nowidelut`                                     | 33,234 | 1,963 |              | 33.8         |
| r2_nowide | head fields precomputed at push                        | 31,509 | 1,963 |              | 33.1         |
| r3_nowide | narrower statistics                                    | 30,500 | 1,950 |              | 34.6         |
| r4_nowide | counters and span arithmetic reworked                  | 30,797 | 1,453 |              | 40.0         |
| r5_nowide | grant and thread-state selection split                 | 31,069 | 1,453 | 45.92        | 52.85        |
| r6_nowide | ECC check and correction split (first try)             | 30,984 | 1,453 |              | 41.7         |
| r7_nowide | same, reworked                                         | 31,238 | 1,453 |              | 42.3         |
| d1        | page-sum window ranges, one-hot port pick, registered starvation mask | 31,936 | 1,655 | 40.28 | 56.32 |
| t1        | ECC check registered in EC, correction in AL           | 32,221 | 1,643 | 41.70        | not routed   |
| t2        | one-hot bank-port picks, operation fields prepared at grant | 32,689 | 1,647 | 40.73   | not routed   |
| t4        | age matrix written a cycle late, fields in the request RAM | 32,682 | 1,618 | 51.04    | stopped      |
| a1        | files of commit 20eed24 (section 3)                    | 29,471 | 577   | 34.59        | stopped      |

The r5 path ran from the RD-stage valid flop through the adder-based rotating
port pick to an EBR read address (3.98 ns logic, 14.94 ns routing). The
one-hot pick of d1 left the grant loop critical, from a thread's eligible flop
through the winner, the pop and the new head into the age matrix (2.54 ns
logic, 15.22 ns routing). t4 writes the matrix row a cycle later, which
changes no grant because a new head is not eligible in its first cycle, and it
passed the coprocessor testbench (95 of 95) with the transfer logs of d1.
Router1 was stopped on t4 and a1 after 54 minutes with 38,471 and 40,889 arcs
left, where d1 had finished in 11 minutes. The spread between r5, r6 and r7
exceeds the effect of their changes.

## 3. Shared head descriptor units (commit 20eed24)

Commit 20eed24 replaces the head descriptor logic of the 32 threads with five
shared units, one per engine port for a push into an empty queue and one for a
head made stale by a pop or a window change, and keeps queued requests in
distributed RAM per engine. The unit before (d1) and after is given in the
following table.

| Figure           | d1     | 20eed24 |
|------------------|--------|---------|
| LUT4             | 31,936 | 29,521  |
| CCU2C            | 1,655  | 561     |
| LUT4 + 2 x CCU2C | 35,246 | 30,643  |
| TRELLIS_FF       | 16,666 | 14,869  |
| DP16KD           | 32     | 32      |

The slot pipeline became the largest part (about 6,000 LUT4 in the byte
rotation and merge over the 1,024-bit slot), and the unit stood at 3.4 times
its 9,000-LUT plan. Router2 (`--router router2 --threads 2`) was stopped on
the first passing version (30,140 LUT4 + 2 x CCU2C, 26.78 MHz placed) with
2,771 overused wires rising to 3,972 over iterations 13 to 22, and on the
committed version (30,746, 33.27 MHz) at iteration 9 with 15,457, against
33,975 and 45.92 MHz for r5. The placed estimate names no path. The likely one
runs from the flop that holds the described thread (about 600 loads) through
the 32:1 start and length multiplexers, the end adder and the span to the
eligibility of all 32 threads. The coprocessor testbench passed 95 of 95 runs
with both cell libraries and unchanged transfer logs, and a variant without
the eligibility bypass changed 74 of the 90 logs.

## 4. Area cuts

Four commits made the unit smaller without a change at its ports. The unit at
each, placed without routing, is given in the following table (c0a49a1
includes 82dc490).

| Commit  | Change                                              | LUT4   | CCU2C | TRELLIS_FF | DPR16X4 | LUT equivalents | TRELLIS_COMB | Placed (MHz) |
|---------|-----------------------------------------------------|--------|-------|------------|---------|-----------------|--------------|--------------|
| fc6b7cf | before                                              | 29,469 | 577   | 14,901     | 214     | 31,479          | 32,321       | 36.26        |
| e7b560d | two write-mask entries per thread, one-hot describe | 28,069 | 577   | 14,069     | 170     | 29,879          | 30,657       | 40.78        |
| c0a49a1 | patch merged through synchronous resets (82dc490)   | 26,199 | 581   | 14,638     | 170     | 28,041          | 28,799       | 37.41        |
| 46b34fb | correction ahead of the register, ECC from position sums | 24,869 | 587 | 14,484   | 170     | 26,723          | 27,485       | 40.77        |
| fe4b8f7 | grant-only head fields (37 bits) in LUT RAM         | 23,182 | 595   | 11,804     | 230     | 25,292          | 26,182       | 40.28        |

The patch merge took the slot pipeline alone from 14,996 to 13,114 LUT4. With
wide LUTs (`NEXTPNR_EXTRA="--threads 2" flow/coproc_ooc.sh NAME 1`) it took
the unit from 32,535 to 30,846 TRELLIS_COMB and from 31.52 to 35.02 MHz
placed, and router1 finished neither run (36,023 and 46,143 arcs left after
1,500 s). Reading the head fields in the grant cycle cost fe4b8f7 237 LUT
equivalents and raised the placed estimate from 37.67 MHz (read a cycle after
the grant) to 40.28 MHz. Rewording one loop without a change of logic moved a
result by 24 LUT4, so steps of a few tens of LUT4 are not resolved. The move
still takes about five LUT4 per ring bit (four rotation stages and the
moved-or-kept select).

After each commit the coprocessor testbench (`bash tb/coproc/run_coproc.sh`)
passed 95 of 95 runs with both cell libraries and unchanged transfer logs
(*.trace). Copies with one part broken failed 57 (e7b560d), 70 (82dc490) and
16 to 62 (fe4b8f7) of the 95 runs. A copy that left a redescribed head in the
stale vector failed none, so the testbench does not reach that case.

## 5. Routed timing of the committed RTL

The committed coprocessor was routed with `flow/coproc_ooc.sh NAME 1
-nowidelut` on 128-bit banks (run cur at commit a0c7cac, with rtl/coproc of
fe4b8f7) and on 64-bit banks. Commit b636799 takes the carry of a later edit
slot from a register in each bank, and commit 5bf2e26 keeps the request stores
and the per-thread statistics in EBR. The results are given in the following
table. Each routed figure fails 67 MHz.

| Figure                     | cur (fe4b8f7) | rev1 (3bd0ea5) | carry (b636799) | store (5bf2e26) |
|----------------------------|---------------|----------------|-----------------|-----------------|
| TRELLIS_COMB               | 26,040        | 24,348         | 23,861          | 23,227          |
| TRELLIS_FF                 | 11,804        | 8,985          | 9,433           | 9,606           |
| DP16KD                     | 32            | 16             | 16              | 26              |
| Fmax after placement (MHz) | 40.76         | 34.92          | 33.42           | 34.34           |
| Fmax after routing (MHz)   | 49.73         | 43.40          | 43.10           | 41.98           |
| Critical path logic (ns)   | 4.27          | 5.01           | 5.01            | 4.97            |
| Critical path routing (ns) | 15.86         | 18.04          | 18.20           | 18.85           |

Every critical path is the loop from describe_index through an engine's
grant-field memory, the new start of unit 4, the described word mask and a
thread's head selection to a thread's eligibility or interlock flop, with 78
to 79 % routing. In rev1 it reads thus:

```
Info:   clk-to-q  0.46  0.46 Source describe_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.00 23.04 Source thread[5].queue.eligible_TRELLIS_FF_Q.DI
Info: 5.01 ns logic, 18.04 ns routing
```

The 64-bit banks halve the slot datapath, which is off this loop, and widen
the word mask on it from 16 to 32 bits. The loss of 6.3 MHz was not split
between the mask and the placement, nor were the 0.3 and 1.1 MHz of b636799
and 5bf2e26, whose changes lie off the loop. On 5bf2e26 the coprocessor
testbench passed 123 of 123 runs and the top-level testbench 29 of 30 (the
listed miss trace_readout_rate).

## 6. Loop cuts tried (not kept)

Two cuts of the loop were tried on the RTL of commit e3fbc6a. In qr1 and qr2
each engine's queue memory is read in the cycle that chooses the thread, with
the bypass ahead of (qr1) or after (qr2) the new flops, and synthesis turned
qr1 back into a registered read address. In dr1 the results of unit 4 reach
the threads a cycle later, for timing only, since the threads were not
changed to expect them. The results are given in the following table.

| Run  | Change                                 | TRELLIS_COMB | Placed (MHz) | Routed (MHz) |
|------|----------------------------------------|--------------|--------------|--------------|
| rev1 | none (3bd0ea5, section 5)              | 24,348       | 34.92        | 43.40        |
| qr1  | queue read a cycle early, bypass ahead | 24,183       | 32.48        | 40.13        |
| qr2  | queue read a cycle early, bypass after | 24,294       | 34.65        | 40.98        |
| dr1  | description results a cycle late       | 24,163       | 37.83        | 46.46        |

In qr2 the route from the described mask to the 32 eligibility flops (about
11 ns) is unchanged. In dr1 the description of a pushed request becomes
critical (4.94 ns logic, 16.58 ns routing), from describe_index through a push
unit's word mask and the grant-history check to a thread's overlap flop. Both
the register after the description and the register at the request inputs are
needed (design review, section 2).

## 7. Not checked

Hold time and the spread between seeds were not measured, so differences of a
few MHz are not significant. Routing was stopped unfinished on t4, a1, the
82dc490 runs and the router2 runs of 20eed24, the t line was never merged with
the descriptor sharing, and the correction of 46b34fb was not timed on its
own. `bash scripts/lint.sh` passed on the commits of section 4 and `make
xcheck` on e7b560d and fe4b8f7.

## 8. The revised coprocessor (commit 4a91c12)

The revised coprocessor (specification, section 4) was synthesized, placed
and routed alone with `RTL=rtl/coproc flow/coproc_ooc.sh final1 1 -nowidelut`
and `flow/coproc_ooc.sh final2 2 -nowidelut` on the RTL of commit 4a91c12,
side by side, with router1. The results are given in the following table.
Neither seed meets 67 MHz.

| Figure                     | final1 (seed 1) | final2 (seed 2) |
|----------------------------|-----------------|-----------------|
| LUT4                       | 23,507          | 23,507          |
| CCU2C                      | 1,267           | 1,267           |
| TRELLIS_DPR16X4            | 218             | 218             |
| TRELLIS_COMB (nextpnr)     | 28,363          | 28,363          |
| TRELLIS_FF                 | 16,706          | 16,706          |
| DP16KD                     | 32              | 32              |
| Fmax after placement (MHz) | 48.55           | 44.28           |
| Fmax after routing (MHz)   | 53.76           | 51.55           |
| Critical path logic (ns)   | 5.07            | 7.97            |
| Critical path routing (ns) | 13.53           | 11.42           |
| Router1 time (s)           | 2,723           | 5,858           |

In LUT equivalents (LUT4 + 2 x CCU2C + 4 x DPR16X4) the unit takes 26,913
against the unit table's 9,000 LUTs and the plan's 14,000 to 16,000
(specification, section 10.8), and 32 EBR against 16 in the unit table, which
the 144-bit words of section 4.1 double. Neither figure was padded or cut.

Seed 1's critical path runs from the slot's registered request size through
the field's end arithmetic (two carry chains) and the slot's patch selection
to a lane's extracted-field flop:

```
Info:   clk-to-q  0.46  0.46 Source datapath.slot.rd_size_TRELLIS_FF_Q_3.Q
Info:      logic  0.38  3.19 Source datapath.field.rd_field_end_CCU2C_..._S0$CCU2_COMB0.F
Info:      logic  0.40  8.99 Source datapath.field.rd_field_end_CCU2C_..._CIN$CCU2_COMB0.FCO
Info:      logic  0.38 11.15 Source datapath.slot.rd_patch_..._S0$CCU2_COMB0.F
Info:    routing  2.55 15.00 Net datapath.slot.rd_patch_..._D[2] (56,57) -> (37,35)
Info:      setup  0.00 18.60 Source datapath.slot.lane_extracted_TRELLIS_FF_Q_18.M
Info: 5.07 ns logic, 13.53 ns routing
```

Seed 2's runs from a bank EBR's unregistered output (4.85 ns clock to
output) through the SECDED syndrome of the read path to its uncorrectable
flag:

```
Info:   clk-to-q  4.85  4.85 Source datapath.lane[1].bank_lane.bank.memory.0.2.DOA3
Info:      logic  0.21 18.69 Source datapath.read[0].path.corrected_LUT4_Z.F
Info:      setup  0.00 19.40 Source datapath.read[0].path.read_uncorrectable_TRELLIS_FF_Q.DI
Info: 7.97 ns logic, 11.42 ns routing
```

Both paths lie in the datapath, not in issue: the loop of sections 2 to 6,
from a head's description to the eligibility flops, is gone. The first path
can be shortened by computing the field's bounds in an earlier stage, the
second by a register between the EBR and the syndrome (or the EBR's output
register); any cycle that such a change adds must be followed by the
reference model's cycle-accurate mode. Hold was not checked, and no third
seed was run.

## 9. Datapath stages and issue state in LUT RAM (commit cf11ca2)

Two changes followed section 8. In the datapath, the span and field
arithmetic moved from RD into AD, so RD keeps one adder before the byte-range
compares and the rotate, and a rewriter read now passes through its lane's
own check and correction, which needs one more cycle (rewriter data three
cycles after the read, specification, section 4). In the issue unit, the busy
marks, handed lengths, window values after a grant and second-slot lanes
moved into per-engine LUT RAM, and the waiting figures of a granted request
are selected in AD. Both keep every port's cycle behavior except the rewriter
read latency. The datapath change was routed alone (dp runs, the tree of
commit 76f7d54 with the datapath change only) and both together at cf11ca2 (r3 runs), all with
`flow/coproc_ooc.sh NAME SEED -nowidelut` and router1. The results are given
in the following table.

| Figure                     | final1 (s1) | dp_route1 (s1) | dp_route2 (s2) | r3s1 (s1) | r3s2 (s2) |
|----------------------------|-------------|----------------|----------------|-----------|-----------|
| LUT4                       | 23,507      | 23,258         | 23,258         | 21,137    | 21,137    |
| CCU2C                      | 1,267       | 1,252          | 1,252          | 1,244     | 1,244     |
| TRELLIS_DPR16X4            | 218         | 218            | 218            | 274       | 274       |
| LUT equivalents            | 26,913      | 26,634         | 26,634         | 24,721    | 24,721    |
| TRELLIS_FF                 | 16,706      | 16,775         | 16,775         | 13,802    | 13,802    |
| Fmax after placement (MHz) | 48.55       | 50.47          |                | 44.08     | 41.60     |
| Fmax after routing (MHz)   | 53.76       | 57.30          | 56.74          | 54.27     | 52.27     |
| Critical path logic (ns)   | 5.07        | 3.77           | 3.56           | 4.09      | 4.09      |
| Critical path routing (ns) | 13.53       | 13.68          | 14.06          | 14.34     | 15.05     |
| Router1 time (s)           | 2,723       | 1,359          | 2,484          | 1,748     | 3,511     |

Neither path of section 8 remains critical. On all four new runs the worst
path starts at the read lanes of the slot in AD and runs through the
rewriter arbitration of the bank access to a bank EBR's read address or clock
enable, with about 78 % routing:

```
Info:   clk-to-q  0.46  0.46 Source issue.ad_read_lanes_TRELLIS_FF_Q_6.Q
Info:      logic  0.21  6.65 Source access.kind[1].tie_first_LUT4_A.F
Info:      logic  0.21 12.38 Source read_ready_LUT4_Z.F
Info:      setup  0.30 18.43 Source datapath.lane[2].bank_lane.bank.memory.0.0.CEB
Info: 4.09 ns logic, 14.34 ns routing
```

The rule behind it is that a rewriter read taken in cycle x reads its bank in
cycle x, on a bank that the slot granted in cycle x - 1 does not read, so the
arbitration needs the slot's lanes from the AD register in the same cycle and
its result reaches all 32 EBR. The issue change gave 1,913 fewer LUT
equivalents and 2,973 fewer flops but 3 to 4.5 MHz less on the same path,
which no report separates from placement spread. Hold was not checked, the
paths below the worst were not listed, and each state was routed on two seeds
only.

## 10. Bank access arbitrated ahead (commit adacbc6)

The rewriter and loader arbitration of the bank access now computes its
result for every combination of free and blocked banks from registered state
and the port requests, and the slot's lanes in AD only select among the
results near the banks. Each lane also ORs the two halves of its field word
before sending 64 bits to the field path. The acc runs route that change on
cf11ca2; commit adacbc6 adds to it an ECC range test without a magnitude
compare and check counts summed in fours, and was routed as r4. The results
are given in the following table, with the same command as before.

| Figure                     | r3s1 (s1) | r3s2 (s2) | acc1 (s1) | acc2 (s2) | r4s1 (s1) | r4s2 (s2) |
|----------------------------|-----------|-----------|-----------|-----------|-----------|-----------|
| LUT4                       | 21,137    | 21,137    | 22,890    | 22,890    | 22,811    | 22,811    |
| CCU2C                      | 1,244     | 1,244     | 1,252     | 1,252     | 1,196     | 1,196     |
| TRELLIS_DPR16X4            | 274       | 274       | 274       | 274       | 274       | 274       |
| LUT equivalents            | 24,721    | 24,721    | 26,490    | 26,490    | 26,299    | 26,299    |
| TRELLIS_FF                 | 13,802    | 13,802    | 13,310    | 13,310    | 13,310    | 13,310    |
| Fmax after placement (MHz) | 44.08     | 41.60     | 53.65     | 52.76     | 50.31     | 50.49     |
| Fmax after routing (MHz)   | 54.27     | 52.27     | 63.04     | 62.95     | 66.50     | 65.77     |
| Critical path logic (ns)   | 4.09      | 4.09      | 4.30      | 4.24      | 3.33      | 3.91      |
| Critical path routing (ns) | 14.34     | 15.05     | 11.56     | 11.65     | 11.71     | 11.29     |
| Router1 time (s)           | 1,748     | 3,511     | 901       | 967       | 1,227     | 922       |

The access path left the critical list, at a cost of about 1,770 LUT
equivalents for the precomputed cases and the field-word OR. On acc1 and
acc2 the worst path ran from a lane's stored codeword through its check to
the slot's check counts, whose range compare mapped to a carry chain. At
adacbc6 both seeds miss 67 MHz by 0.11 ns (seed 1) and 0.27 ns (seed 2) on
two different paths:

```
Info:   clk-to-q  0.46  0.46 Source datapath.lane[0].bank_lane.ec_stored_TRELLIS_FF_Q_114.Q
Info:    routing  1.79  9.70 Net datapath.lane[0].bank_lane.mv_poison_..._D[3] (45,32) -> (66,33)
Info:    routing  1.73 11.64 Net datapath.lane[0].bank_lane.mv_poison_..._D_Z[2] (66,33) -> (68,43)
Info:      setup  0.00 15.04 Source datapath.slot.ecc_uncorrectable_count_TRELLIS_FF_Q_4.DI
Info: 3.33 ns logic, 11.71 ns routing

Info:   clk-to-q  0.46  0.46 Source issue.ad_onehot_TRELLIS_FF_Q_23.Q
Info:      setup  0.00 15.20 Source issue.packet_memory.0.4$DPRAM_COMB1.WD
Info: 3.91 ns logic, 11.29 ns routing
```

The first gathers the sixteen uncorrectable flags from lanes spread across
the device into the slot's count in the cycle of the check. The second is
the AD-stage selection of the granted thread's busy cycles, conflicts and
packet flag (section 9), followed by the interlock difference and the
saturating sums into the packet statistics memory. A register stage would
shorten either but moves an output by one cycle (the check counts into the
window flags and counters, the packet sums into the release outputs), which
the specification and the cycle model would have to follow. The second can
also go back to a selection at the grant, as before section 9, at the cost
of the grant path. Neither was tried, and hold was not checked.

## 11. Statistics stage, check-flag register and free-running bank reads (commits 8c01dfa to 95f7246)

Three changes followed section 10, each with the same command on seeds 1
and 2 (r5 to r7). Commit 8c01dfa sums and writes the packet statistics in a
stage after AD, cycle g + 2, where release_valid and its fields now leave
the coprocessor (specification, section 4.4), and registers the lanes'
check flags before the slot counts them. Both paths of section 10 left the
critical list. On both r5 seeds the worst path started at the AD read lanes
and ran through the rewriter arbitration to a bank EBR's clock enable:

```
Info:   clk-to-q  0.46  0.46 Source issue.ad_read_lanes_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  9.32 Source access.kind[1].result_LUT4_Z_3.F
Info:      logic  0.21 12.95 Source datapath.lane[0].bank_lane.bank.read_enable_LUT4_Z.F
Info:      setup  0.30 14.89 Source datapath.lane[0].bank_lane.bank.memory.0.0.CEB
```

Commit f74e77e gave the access a kept copy of the AD read lanes. The placer
put the copy beside the issue unit's grant logic, whose output drives it,
and its output net became the longest hop (3.79 ns on seed 1, 5.43 ns on
seed 2), so the change was withdrawn (r6). Commit 95f7246 ties the bank EBR
clock enable high (READ_ALWAYS in the FPGA library's hvc_ram_sdp). The lane
takes the bank output only in the cycle after a slot or rewriter read, so
the late read enable now ends in the lane's flops, and the ASIC macro keeps
its gated read. The results are given in the following table.

| Figure                     | r5s1 (s1) | r5s2 (s2) | r6s1 (s1) | r6s2 (s2) | r7s1 (s1) | r7s2 (s2) |
|----------------------------|-----------|-----------|-----------|-----------|-----------|-----------|
| Commit                     | 8c01dfa   | 8c01dfa   | f74e77e   | f74e77e   | 95f7246   | 95f7246   |
| LUT4                       | 22,643    | 22,643    | 22,670    | 22,670    | 22,672    | 22,672    |
| CCU2C                      | 1,196     | 1,196     | 1,204     | 1,204     | 1,196     | 1,196     |
| TRELLIS_DPR16X4            | 274       | 274       | 274       | 274       | 274       | 274       |
| LUT equivalents            | 26,131    | 26,131    | 26,174    | 26,174    | 26,160    | 26,160    |
| TRELLIS_FF                 | 13,453    | 13,453    | 13,453    | 13,453    | 13,453    | 13,453    |
| DP16KD                     | 32        | 32        | 32        | 32        | 32        | 32        |
| Fmax after placement (MHz) | 51.96     | 49.07     | 48.38     | 40.82     | 51.47     | 52.95     |
| Fmax after routing (MHz)   | 67.17     | 66.24     | 63.68     | 56.74     | 68.24     | 67.49     |
| Critical path logic (ns)   | 2.63      | 2.63      | 2.63      | 2.63      | 2.31      | 2.96      |
| Critical path routing (ns) | 12.26     | 12.47     | 13.07     | 14.99     | 12.34     | 11.86     |
| Router1 time (s)           | 2,622     | 863       | 881       | 1,055     | 1,015     | 1,911     |

Both r7 seeds meet 67 MHz, by 0.31 ns on seed 1 and 0.11 ns on seed 2. Their
worst paths no longer share a cause. On seed 1 it runs from the AD thread
through the slot record to a bank's read address, and on seed 2 from a
lane's stored word through its correction into a read path's data register:

```
Info:   clk-to-q  0.46  0.46 Source issue.ad_thread_TRELLIS_FF_Q_2.Q
Info:      setup  0.19 14.65 Source datapath.lane[2].bank_lane.bank.memory.0.2.ADB5
Info: 2.31 ns logic, 12.34 ns routing

Info:   clk-to-q  0.46  0.46 Source datapath.lane[0].bank_lane.ec_stored_TRELLIS_FF_Q_57.Q
Info:      setup  0.00 14.82 Source datapath.read[1].path.read_data_TRELLIS_FF_Q_53.DI
Info: 2.96 ns logic, 11.86 ns routing
```

The size is 26,160 LUT equivalents, 13,453 flops and 32 EBR, against the
unit table's 9,000 LUTs and 16 EBR and the revised plan's 14,000 to 16,000
LUTs (specification, section 10.8). The eight lanes take 11,373 LUT
equivalents and 8,262 flops of it at 8c01dfa. The statistics stage added 143
flops. Each state was routed on two seeds only.

Seed 1 of r7 was routed again with `NEXTPNR_EXTRA="--sdf ..."` added to the
same command (r7h1), which gave the same 68.24 MHz, and
`scripts/hold_report.py` on its SDF found no negative hold slack:

```
hold: 28954 checks on 1 clocks, 0 negative, 0 from another clock and 3221 from no clock not analysed
```

The worst slack is 0.394 ns, between flops of one clock with no skew, which
nextpnr does not give the clock net. The 3,221 checks from no clock start at
the unit's input ports, which nothing drives out of context. Hold on seed 2
was not checked.

## 12. Area cuts with unchanged port behaviour (commits e443e80 and cd19bb7)

The whole design did not route, and router2's heat maps put most of its
overuse on the coprocessor's datapath nets (runs/full-size-routed.md, section
16). Commit e443e80 cuts the coprocessor without changing what its ports or
registers show in any cycle. Each lane's field-word register also carries the
rewriter's codeword, because a bank is never read by the slot in AD and by a
rewriter in one cycle (specification, section 4.4), so the lanes' 64-bit
served words and the read paths' output registers go. The inserted,
modified and extracted byte selects become one picked select with two flags,
and the slot's byte ranges and the field mask come from thresholds instead
of carry chains and a second rotator. In the issue unit each describer uses
two adders instead of six, the describer's pick is a LUT priority pick, and
the window source is one bit. Nets from the lanes to the other units fall
from 1,570 to 622 in the netlist. The describer, the pick, the window logic
and steps of the slot, field and access changes were checked with yosys
(`sat -prove`, `sat -tempinduct`, `equiv_simple` and `equiv_induct`), each
check seen to fail once on a planted error. The check of the whole datapath
with the shared lane register did not finish within 25 minutes, so that
change rests on the testbenches.

e443e80 also kept each thread's first-slot lanes in a per-engine LUT RAM. On
seed 2 its read joined the grant pick on one path into `ad_read_lanes`, and
commit cd19bb7 puts them back in flops:

```
Info:   clk-to-q  0.46  0.46 Source issue.eligible_TRELLIS_FF_Q_2.Q
Info:    routing  2.06 15.28 Net issue.engine[3].lanes_memory.0.0_DO_LUT4_B_Z[3] (108,33) -> (93,51)
Info:      setup  0.00 15.61 Source issue.ad_read_lanes_TRELLIS_FF_Q.DI
Info: 4.52 ns logic, 11.09 ns routing
```

The results of `flow/coproc_ooc.sh NAME SEED -nowidelut` are given in the
following table.

| Figure                     | r7s1 (s1) | r7s2 (s2) | r8s1 (s1) | r8s2 (s2) | r9s1 (s1) | r9s2 (s2) |
|----------------------------|-----------|-----------|-----------|-----------|-----------|-----------|
| Commit                     | 95f7246   | 95f7246   | e443e80   | e443e80   | cd19bb7   | cd19bb7   |
| LUT4                       | 22,672    | 22,672    | 21,514    | 21,514    | 21,749    | 21,749    |
| CCU2C                      | 1,196     | 1,196     | 938       | 938       | 938       | 938       |
| TRELLIS_DPR16X4            | 274       | 274       | 282       | 282       | 274       | 274       |
| LUT equivalents            | 26,160    | 26,160    | 24,518    | 24,518    | 24,721    | 24,721    |
| TRELLIS_FF                 | 13,453    | 13,453    | 12,847    | 12,847    | 13,103    | 13,103    |
| DP16KD                     | 32        | 32        | 32        | 32        | 32        | 32        |
| Fmax after placement (MHz) | 51.47     | 52.95     | 56.89     | 51.47     | 55.09     | 54.05     |
| Fmax after routing (MHz)   | 68.24     | 67.49     | 64.23     | 64.06     | 68.55     | not routed |
| Router1 time (s)           | 1,015     | 1,911     | 1,068     | 746       | 896       | over 5,600 |

r9s2 had 1,015 arcs left to route after 5,600 s of router1, with other runs
sharing the machine, when this record was written, so seed 2 of cd19bb7 has no
routed figure and the 67 MHz target is shown on seed 1 only for this RTL.
The worst path of r9s1 runs from a describer's length into the description
memory's write data (3.85 ns logic, 10.74 ns routing). On r8s1 it ran through
the access arbitration and the loader handshake, with two routes of over 3
ns, so that path is close to the limit as well. The counts are 1,439 LUT
equivalents and 350 flops below 95f7246, about half of what the area work
aimed at. The per-thread busy and conflict counters stay, because the
interlock count that the host reads must be exact modulo 2^16 and no bound on
a thread's wait for its response was found.
