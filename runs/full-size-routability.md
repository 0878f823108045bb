# Full-size routability

This record concerns the whole design built with the first coprocessor, which
is replaced by the revised design of the specification, section 4. It follows
runs/full-size.md, in which no run routed, and ends where the routed seeds of
runs/full-size-routed.md begin. The router failed on the density of the first
coprocessor. Its slot datapath fanned each bank word out to the slot ring, the
extract and the rewriter reads next to the bank EBRs, and its oldest-first
scheduler wired the eligible vector and an age order of 496 flops across the
32 threads. Only narrowed exploration netlists routed before some seeds of
commit 5bf2e26 did.

## 1. Runs

Each run used `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer
static` with constraints/hvc_top.lpf and seed 1 unless stated. Up to section 4
the runs added `--timing-allow-fail` (as `make pnr-ci`), and from section 5 on
they used `--router router2 --router2-alt-weights --threads 2 --pre-place
constraints/hvc_floorplan.py` without it. Netlists are those of `make synth`
at the commit given. Exploration netlists add uncommitted edits that serve a
measurement and do not work as a coprocessor. TRELLIS_COMB is nextpnr's packed
LUT count of 83,640 sites, overused wires are router2's count after the pass
(iteration) given, and router1 gives the arcs left. A run not marked as routed
was stopped unrouted.

## 2. The 128-bit design at full width

With `--router2-heatmap` on the 20eed24 netlist the overuse after pass 2 lay
from y = 64 to 88 and x = 4 to 46, where the placer had set the 32 bank EBRs
side by side in EBR rows 70 and 82. The coprocessor's nets carried at least
47 % of it, and in c1-r2 nets with a fanout of 16 or less carried 81 %, so the
overload is the density of ordinary logic. The runs on the 128-bit design are
given in the following table.

| Run | Netlist | Seed | TRELLIS_COMB | Router and change | Result |
|---|---|---|---|---|---|
| r2heat | 20eed24 | 1 | 68,807 (82 %) | router2, heat map | 97,373, 65,076 and 45,625 after passes 1 to 3 |
| heapr2 | 20eed24 | 1 | 68,807 | heap placer, router2 | 115,337, then 87,218 |
| nw-r2 | 20eed24, `-nowidelut` | 1 | 68,518 (81 %) | router2 | 25,406 at pass 7, then 25,847 |
| nw-r1 | same | 1 | 68,518 | router1 | 199,013 arcs left after 777 s |
| nw-notm-r2 | same | 1 | 68,518 | router2, `--no-tmdriv` | 26,389 at pass 6, 27,824 at pass 8 |
| fp-r2 | same | 1 | 68,518 | router2, bank EBRs spread over rows 70 and 82 | 31,540 at pass 5 against 29,183 without |
| c1-r2 | ecf509e | 1 | 65,630 (78 %) | router2 | 22,604 at pass 8, rising to 28,696 at pass 15 in a repeat |
| c1-fps-r2, c1-fpc-r2 | ecf509e | 1 | 65,630 | router2, bank EBRs pinned in rows 46 and 70 | 25,145 and 25,003 at pass 6 |
| c1-r1-s1 | ecf509e | 1 | 65,630 | router1 | 69,252 arcs left after 9,553 s |
| a5-r2 | ae52a03 | 1 | 64,179 (77 %) | router2 | 38,478 after pass 4 |
| h-r2-s1 to s3 | 82dc490 | 1 to 3 | 60,714 (73 %) | router2 | 37,518 and 31,456 at pass 7, 48,404 at pass 4 |
| v1-r2-s1, s2 | 82dc490 without ae52a03 | 1, 2 | 62,130 (74 %) | router2 | 26,377 and 33,358 at pass 7 |
| v2-r2-s1, s2 | v1 without the patch merge | 1, 2 | 64,035 (77 %) | router2 | 25,278 and 25,896 at pass 8 |
| h-r1-s2, head-r1, n1-r1 | 82dc490, c0a49a1, 46b34fb | 1 to 3 | | router1 | 106,600 to 190,866 arcs left after 3,070 to 7,860 s |
| c1-r2alt-s1 | ecf509e | 1 | 65,630 | alternate weights | 18,530 at pass 34 |
| n2-r2alt-s1 to s3 | RTL of c1d9c6e | 1 to 3 | 59,522 (71 %) | alternate weights | 11,141 at pass 63, 12,216 at pass 38, 15,102 at pass 27 |
| s1-r2alt | a0c7cac (RTL of c1d9c6e) | 1 | 59,522 | alternate weights | 11,036 at pass 92 |
| h50, h60, h70 | a0c7cac | 1 | 59,522 | heap placer, beta 0.5 to 0.7 | 35,873 at pass 18 (h70 36,488 at pass 15) |
| n3-heat-s2 | 6b16910 | 2 | | alternate weights, second register of each bank word | 24,591 at pass 12 |

No setting changed the outcome, and pinned bank EBRs moved the overload with
them. Router1 slowed as the arcs concentrated (c1-r1-s1 lost about 15 arcs a
second at 2,000 s and 3 at 6,000 s). With the alternate weights router2 fell
for longer, but by less than 100 wires a pass after about pass 40. The second
bank word register of commits 11f2b74 and 6b16910 was taken out again by
commit 993b296. A heat-map repeat of n2-r2alt-s1 at pass 38 (12,441 wires) put
33.5 % of the overuse on the slot pipeline, 25.9 % on the bank words and the
bank unit and less than 10 % outside the coprocessor, between the bank EBRs
and the slot ring.

## 3. Area cuts and block RAM

The cuts are given in the following table, as whole-design figures of `make
synth` with the packed count of nextpnr.

| Change | Commit | LUT4 | CCU2C | DPR16X4 | LUT4 + 2 CCU2C | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| before (wide LUTs) | 20eed24 | 53,029 | 5,060 | 532 | 63,149 | 68,807 |
| `-nowidelut` | 4964acb | 52,676 | 5,076 | 532 | 62,828 | 68,518 |
| counter files in ports and paths, aligned register decode | ecf509e | 51,976 | 3,817 | 612 | 59,610 | 65,630 |
| loader staging and trace window tables in EBR | ae52a03 | 51,777 | 3,809 | 408 | 59,395 | 64,179 |
| coprocessor thread state, selections and patch merge | 82dc490 | 48,498 | 3,834 | 364 | 56,166 | 60,714 |

The counters moved into hvc_counter_file (runs/port-ooc.md and
runs/path-ooc.md, section 7), and the coprocessor went from 30,327 to 26,866
LUT sites over commits e7b560d and 82dc490 (runs/coproc-ooc.md, section 4).
The ae52a03 and 82dc490 netlists pack into up to 4,900 fewer LUT sites than
ecf509e but did worse and placed longer. Their block RAM move saved about 215
LUT sites and took EBR use from 155 to 183 of 208, so commit c1d9c6e moves
those memories back. The half-perimeter wire length after the static placer's
legalisation is given in the following table.

| Netlist | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| ecf509e | 155 | 595,197 | | 595,915 |
| 82dc490 | 183 | | 692,453 | |
| c0a49a1 | 183 | 735,343 | 792,926 | 757,841 |
| 46b34fb | 183 | 777,387 | 752,880 | 729,538 |
| 2622859 with the memories in distributed RAM | 155 | 688,286 | 625,438 | |
| n2 (RTL of c1d9c6e) | 155 | 571,102 | 559,216 | 605,349 |

The v1 and v2 netlists placed at 637,876 to 683,265, so neither the block RAM
move nor the patch merge alone explains the difference. The seeds of 82dc490
spread from 39,105 to 48,404 wires after pass 4, as widely as any change, and
netlists need several seeds each to be compared.

## 4. Narrowed exploration netlists

Exploration netlists on the RTL of commit 8e14f9f measured the share of the
slot datapath and the scheduler. half and quarter keep bits 127:64 or 127:96
of each corrected bank word and write-back word, and synthesis removes the
rest of the slot logic. prio grants the lowest eligible index in place of the
age matrix, and tx is commit b4bdce0, a transmit reset flop per port. dup (a
copy of the age order in each row) and two (the oldest head of each engine
first) grant as the committed arbiter does. The runs used the alternate
weights and two threads, qpreg and qpfp with the port regions of
constraints/hvc_floorplan.py. They are given in the following table.

| Run | Netlist | Seed | TRELLIS_COMB | Iter. 16 | Iter. 64 | Result |
|---|---|---|---|---|---|---|
| s1-r2alt | full width (section 2) | 1 | 59,522 (71 %) | 14,649 | | 11,036 at pass 92 |
| fprio | full, prio | 1 | 58,828 (70 %) | 16,535 | | 15,576 at iter. 21 |
| half-s1, s2 | half | 1, 2 | 54,029 (64 %) | 9,088, 7,171 | 3,662, 3,030 | best 1,096 at iter. 470, 573 at iter. 1,205 |
| quarter-s1 | quarter | 1 | 51,025 (61 %) | 6,379 | 2,566 | best 423 at iter. 1,590 |
| hprio | half, prio | 1 | 53,481 (64 %) | 6,117 | 2,300 | best 116 at iter. 1,417 |
| qprio | quarter, prio | 1 | 50,442 (60 %) | 4,826 | 1,672 | routed at iter. 1,098 (router2 1,681 s) |
| qptx-s1 | quarter, prio, tx | 1 | 50,491 (60 %) | 4,899 | 1,529 | routed at iter. 1,651 (router2 2,281 s) |
| qptx-s2 | quarter, prio, tx | 2 | 50,491 | 5,725 | 2,372 | best 351 at iter. 614 |
| hdup-s1, s2 | half, dup, tx | 1, 2 | 54,025 (64 %) | 11,998, 9,822 | 5,253 (s2) | 8,500 at iter. 35, 4,948 at iter. 75 |
| htwo-s1, s2 | half, two, port reset flop | 1, 2 | 54,262 (64 %) | 8,385, 9,024 | 3,623, 4,868 | best 1,942 at iter. 159, 3,175 at iter. 120 |
| qpreg | quarter, prio, tx, port regions | 1 | | | | routed at iter. 1,585 (router2 2,008 s) |
| qpfp-s1 to s3 | quarter, prio, port reset flop, port regions | 1 to 3 | | | | best 66 at iter. 1,772, 52 at 1,367, 67 at 1,079 |

The width of the slot datapath is the main cause. Half the width brought the
stall from about 11,000 wires to between 600 and 1,600, and a quarter to
between 400 and 950. The age matrix made no difference at full width but
decided on the narrowed datapath whether the router finished. dup and two did
no better than the committed arbiter, so the 496 order flops themselves must
go. In the heat map of quarter-s1 at iteration 1,419, 72 % of the overuse lay
in the scheduler and the thread state.

qprio, the first whole design that routed, packs into 48,140 LUT4 (57 %) and
27,799 flops, and its clocks stand for the design outside the coprocessor. The
routed figures of the narrowed netlists, with halfrr of section 5, are given
in the following table.

| Clock | Constraint (MHz) | qprio | qptx-s1 | qpreg | halfrr |
|---|---|---|---|---|---|
| clk_core | 50 | 37.09 | 35.01 | 37.81 | 33.94 |
| clk_tx | 125 | 92.88 | 88.61 | 106.71 | 85.82 |
| eth0_rxc to eth3_rxc | 125 | 144.03 to 170.33 | 121.77 to 161.81 | 134.84 to 161.32 | 122.03 to 164.10 |
| usb_clkout | 60 | 62.52 | 67.11 | 65.32 | 61.98 |
| clk_mem | 100 | 109.47 | 107.52 | 124.69 | 113.06 |

In qprio the clk_tx path ran from the single transmit reset flop at (102,21)
to port 1's transmit MAC at (36,40), 10.77 ns with 9.27 ns of routing. With a
flop per port (qptx-s1) it moved into port 0's transmit logic, spread from
x = 16 to x = 68. The port regions keep each port's MACs and crossings in 33
by 21 tiles beside its pins, and in qpreg every receive clock met and clk_tx
rose by 18 MHz. Commit e435ed5 then gives each port a flop that follows the
top-level reset a clk_tx cycle later, and the qpfp runs with it came within 52
to 67 wires. The clk_core path of qprio ran from engine 1's request register
across the device in 7.51 ns into the push interlock check of the coprocessor
(26.96 ns, 23.38 ns of routing), which a register at the request inputs would
remove. On qptx-s1 `scripts/crossing_report.py` found 204 crossing buses, none
over its bound, and ecppack packed the configuration in 1.8 s.

## 5. 64-bit banks

Commit ebc9018 gives the coprocessor 64-bit words in eight 256 x 72 banks
(DR-18). `scripts/unit_use.py` puts 22,162 LUTs in the coprocessor against a
plan of 9,000 and 53,539 in the design against 48,200, and nextpnr packs it
into 57,421 TRELLIS_COMB (68 %). rev2 (commit 83f65d3) differs only in the
transmit reset flops, rr grants round-robin in place of the age matrix, and
half keeps bits 63:32 of each corrected bank word and write-back word. The
runs are given in the following table.

| Run | Netlist | Seed | TRELLIS_COMB | Iter. 64 | Iter. 256 | Result |
|---|---|---|---|---|---|---|
| rev1-s1 | ebc9018 | 1 | 57,421 | 2,931 | 1,628 | best 2 at iter. 3,034, 56 at 3,208 |
| rev1-s2 | ebc9018 | 2 | | 3,510 | 2,607 | best 1,832 at iter. 459 |
| rev1-s3 | ebc9018 | 3 | 57,421 | 3,290 | 2,031 | best 3 at iter. 2,544, 553 at 4,134 |
| rev1-s4 | ebc9018 | 4 | | 3,250 | 1,566 | best 727 at iter. 968 |
| rev2-s1 | 83f65d3 | 1 | 57,539 | 2,209 | 1,125 | best 402 at iter. 1,177 |
| rev2-s2 | 83f65d3 | 2 | 57,539 | 4,549 | 1,726 | best 761 at iter. 982 |
| rev2-s3 | 83f65d3 | 3 | 57,539 | 3,367 | 2,155 | best 1,825 at iter. 394 |
| rev1-r1 | ebc9018, router1 | 1 | | | | 109,276 arcs left after 2,664 s |
| rr1-s1 | rr | 1 | 57,128 | 3,332 | 2,646 | best 1,834 at iter. 214 |
| half-s1 | half | 1 | 53,133 | 1,710 | 856 | best 97 at iter. 1,229 |
| halfrr-s1 | half and rr | 1 | 52,626 | 1,243 | 328 | routed at iter. 1,031 (router2 1,439 s) |

rev1-s1 and rev1-s3 came within 2 and 3 wires and rose again. The heat map of
rev1-s1 at pass 1,224 gave 18.6 % of the overuse to the slot pipeline, 18.6 %
to the start and length selects and 17.5 % to the banks and corrected words,
around the bank EBRs at x = 4 to 46 of row 70 and in the thread state at
x = 66 to 123. At full width rr1 did no better than the committed arbiter,
and at half width halfrr routed where half stalled near 100 to 250 wires, so
the slot datapath and the scheduler both have to shrink.

In halfrr synthesis had merged the identical port reset flops of e435ed5, and
the clk_tx path crossed the device from the one left. Commit 83f65d3 keeps a
flop per port, which raised the placed clk_tx estimate from 73.69 to 77.76 MHz
(rev1) to 113.15 to 126.34 MHz (rev2). The clk_core path of halfrr is the
coprocessor's loop from describe_index through a queue memory to an interlock
flop (29.47 ns, 24.50 ns of routing), and `scripts/crossing_report.py` found
none of 199 crossing buses over its bound. `scripts/hold_report.py` on the SDF
of the routed netlist (`--no-place --no-route --sdf`) gave a worst hold slack
of 0.394 ns on clk_core (62,123 checks) and clk_tx (6,880 checks), without
clock skew, which nextpnr does not model for the global nets:

```
hold: 79700 checks on 8 clocks, 0 negative, 2430 from another clock and 2283 from no clock not analysed
```

## 6. Router weights and placement settings

router2 prices a wire by a present factor of 1 plus its other users times the
present-congestion weight, scaled with the history factor by max(0.05, 1 -
criticality squared) of the arc (common/route/router2.cc of nextpnr). The
alternate weights hold that weight at 5 (`router2/currCongWeightMult` 0), so
the last overused wires cost little to share. `scripts/pnr_settings.py` writes
the weights into the netlist's settings in `make pnr-input`, since router2 has
no command-line option for them. Routing-only runs first removed the router,
timing_driven and timing/allowFail settings that a placed netlist carries. The
runs used the rev2 netlist (57,539 TRELLIS_COMB), rebuilt at commit 283a95c
for the later ones, and rrw is that netlist with a round-robin grant (57,176
TRELLIS_COMB). They are given in the following table.

| Run | Seed | Setting | Pass 64 | Pass 256 | Best |
|---|---|---|---|---|---|
| rev2-s1 | 1 | weight 5, fixed (section 5) | 2,209 | 1,125 | 402 at 1,177 |
| w05-s1 | 1 | 5 + 0.05 a pass | 1,373 | 300 | 121 at 451 |
| w02-s1 | 1 | 5 + 0.02 a pass | 1,953 | 272 | 73 at 393 |
| w01-s1 | 1 | 5 + 0.01 a pass | 2,473 | 449 | 28 at 1,635 |
| w005-s1 | 1 | 5 + 0.005 a pass | 2,355 | 705 | 27 at 3,709 |
| rev2-s4, s5, w02-s3, w01-s6 to s8, w005-s2 to s4 | 2 to 8 | fixed or growing | 2,828 to 4,645 | 867 to 1,963 | 109 at 818 (w01-s6), 534 to 4,280 on the others |
| i12, i20, i30 | 1 | 12, 20 or 30, fixed | 1,286 to 2,239 | 898, 1,248 | 353 at 413, 835 at 211, 2,200 at 61 |
| nt-s1, nt02, nt01, nt005 | 1 | no timing weights in routing, weight fixed or growing | 1,330 to 1,812 | 470 to 1,104 | 325 to 841 |
| ntp-s1 to s4 | 1 to 4 | no timing weights in placement or routing | 1,783 to 2,096 | 685 to 1,008 | 194 at 498 to 1,785 at 101 |
| bb8, bb16 | 1 | bounding-box margin 8 or 16 | 2,433, 2,376 | 727, 672 | 138 at 920, 75 at 1,191 |
| hh01, hh025, h1, h2 | 1 | history weight 0.1, 0.25, 1 or 2 | 5,328, 2,931, 2,585, 3,687 | 1,331, 1,072 | 431 at 485, 344 at 660, 1,455 at 163, 3,438 at 59 |
| est1 | 1 | estimate weight 1.0 | 2,509 | 1,068 | 225 at 432 |
| b46-s1, s2 | 1, 2 | bank EBRs in row 46, x = 35 to 84 | | | 4,629 at 59, 4,756 at 53 |
| wide-s1 | 1 | wide LUT muxes (61,029 TRELLIS_COMB) | 5,605 | | 4,493 at 150 |
| rrw-s1 to s3 | 1 to 3 | round-robin grant | 3,257, 2,956, 2,795 | 2,190, 1,588, 1,082 | 2,111 at 261, 704 at 575, 42 at 1,109 |

A growing weight helps on the same placement. Seed 1 came down from 402 wires
to 28 (0.01 a pass) and 27 (0.005 a pass) where the weight had reached 21 to
24, and then moved between about 40 and 330 wires. The placement counts for
more, since seeds 2 to 5, 7 and 8 stayed above 500 wires. Without timing
weights the runs started lower (about 15,600 wires after pass 4 against
21,800) but ended no lower, so the router stays timing-driven. The Makefile's
pnr, pnr-ci and seeds targets take `router2/currCongWeightMult` 0.01, which
reached its best figure soonest. A heat-map repeat of w01-s1 put 61 % of the
overuse around the bank EBRs and 28 % in the thread state at the bottom edge.
At full width the age matrix does not decide the outcome, since rrw-s3 beat
every 83f65d3 run of seed 3 and rrw-s1 did worse than w01-s1.

## 7. Carry, request stores and head ages

Commit b636799 takes the carry of a later edit slot from a register in each
bank (runs/coproc-ooc.md, section 5) and packs into 57,060 TRELLIS_COMB (68 %),
with 21,817 LUTs in the coprocessor (22,411 before). Commit 5bf2e26 moves the
request stores and the packet statistics into EBR (DPR16X4 588 to 498, EBR 139
to 149) and gives 21,586 LUTs to the coprocessor, 52,862 to the design and
56,566 TRELLIS_COMB (67 %) with 31,247 flops. The stamp netlist is commit
3214690 with an uncommitted arbiter that grants the eligible head with the
largest 8-bit age through 31 compares (56,850 TRELLIS_COMB). The runs used the
command of section 6 with growth 0.01 a pass, and the best figure of each seed
is given in the following table.

| Seed | carry (b636799) | stat (5bf2e26) | stat, last read | stamp |
|---|---|---|---|---|
| 1 | 23 at 1,166 | 220 at 1,273 | 586 at 1,628 | 2,687 at 133 |
| 2 | 249 at 709 | 540 at 448 | 742 at 503 | 2,499 at 129 |
| 3 | 158 at 688 | 126 at 517 | 640 at 1,217 | 790 at 263 |
| 8 | 63 at 1,666 | 77 at 1,784 | 196 at 2,635 | 3,874 at 113 |
| 9 | 18 at 1,085 | 30 at 833 | 393 at 2,520 | 1,011 at 243 |
| 11 | 136 at 1,036 | 187 at 801 | 750 at 1,454 | 87 at 696 |
| 13 | 114 at 843 | 1,187 at 251 | 1,444 at 254 | 2,076 at 134 |
| 14 | 160 at 1,262 | 521 at 497 | 913 at 537 | |

The other carry seeds reached at best 180 (seed 4, pass 1,230), 902 (5, 276),
1,118 (6, 426), 959 (7, 340), 534 (10, 731), 1,631 (12, 150), 328 (15, 445),
118 (16, 853), 1,690 (17, 182) and 205 wires (18, 775). None of these runs
routed, and the nearest seeds rose again as the weight grew. At pass 64 the
stat seeds stood at 3,045 to 3,773 wires, within the spread of the carry
seeds, and the stamp seeds at 2,582 to 4,581 after a lower start, so the
wiring of the age order alone does not keep the design from routing.

On the 83f65d3 netlist a region that held the coprocessor off the edges
doubled the overuse at pass 16 (12,781 and 13,156 wires on seeds 1 and 3).
Bank EBRs fixed in pairs along row 70 stopped at 260 wires on seed 8 against
63, and the simulated annealing placer stood at more than ten times the
static wire length after 130 iterations. Commit 61e348c moved the trace
release tables and the loader staging RAMs into EBR. Its placements ended at
473,680 to 504,062 of the placer's wire length measure against 421,097 to
449,738, and commit 3214690 puts the memories back.

The heat map of seed 9 of 5bf2e26 at its best pass (534, 368 wires) gave the
age order 14.4 %, the window state 12.5 %, the thread queues 12.0 %, the
eligible vector 10.7 %, the slot pipeline 15.4 % and the bank words 8.4 %. A
wiring-demand estimate on the placement of seed 9 of b636799 still put the
hottest tiles next to the bank EBRs, led by their read data (15.4 %). Of ten
further seeds of 5bf2e26 run with the same command, seeds 15, 17 and 18
routed at passes 1,405, 839 and 1,368 (runs/full-size-routed.md).

## 8. Carry-chain slices

nextpnr's ECP5 packer adds a feed-in CCU2C to a carry chain whose first CIN
has a net and a feed-out CCU2C where the last COUT has one, read or not. On
the 5bf2e26 netlist it added 1,340 CCU2C to the 4,005 of synthesis.
`flow/synth.tcl` now maps each `$alu` of up to six result bits with the
generic techmap, and `scripts/carry_outputs.py`, a step of `make pnr-input`,
leaves unread carry outputs unconnected. The variants on the RTL of 5bf2e26
are given in the following table (TRELLIS_COMB after `--pack-only`).

| Variant | LUT4 | CCU2C | Chains | TRELLIS_COMB |
|---|---|---|---|---|
| 5bf2e26 | 42,860 | 4,005 | 667 | 56,566 |
| unread carry outputs unconnected | 42,860 | 4,005 | 667 | 55,542 |
| and `$alu` up to 4 bits as LUTs | 42,803 | 4,002 | | |
| and `$alu` up to 6 bits as LUTs (kept) | 43,417 | 3,408 | 441 | 54,269 |
| and `$alu` up to 8 bits as LUTs | 43,508 | 3,319 | | 54,124 |

The kept variant packs into 2,297 fewer LUT sites (65 %). Its seeds 1 to 7
(alu-s1 to s7, the command of runs/full-size-routed.md, section 1) stood at
2,995 to 5,532 wires at pass 64 and reached at best 1,061, 535, 2,241, 3,234,
4,385, 185 and 692 wires (passes 407, 594, 191, 141, 115, 613 and 541), within
or above the spread of the ten 5bf2e26 seeds of the routed record. The next
netlist was therefore run with and without the mapping
(runs/full-size-routed.md, section 11).

## 9. Placement pictures

`scripts/placement_picture.py` colours each tile by the unit that owns most of
its cells: coprocessor red, engines blue, paths green, ports orange, host
bridge purple and the rest of the shell grey. The pictures of this record,
drawn before routing or from `--no-route` runs of the same seed, are given in
the following table.

| Picture (runs/) | Netlist | Seed | Coprocessor |
|---|---|---|---|
| full-size-routability-placement.png | 82dc490 | 1 | lower half, 42,045 cells, placed clk_core 39.33 MHz |
| full-size-routability-placement-c1d9c6e.png | n2 (RTL of c1d9c6e) | 2 | lower left half, 36,540 cells, placed clk_core 37.01 MHz |
| full-size-routability-placement-quarter.png | qprio (section 4) | 1 | narrowed, routed |
| full-size-routability-placement-64bit.png | ebc9018 (section 5) | 1 | bottom third, full width |
| full-size-routability-placement-rev2-s1.png | 83f65d3 (section 6) | 1 | bottom third |
| full-size-routability-placement-b636799-s1.png | b636799 (section 7) | 1 | bottom third |
| full-size-routability-placement-5bf2e26-s9.png | 5bf2e26 (section 7) | 9 | bottom two fifths |

## 10. Not run

`make pnr` and `make seeds` were not run on these netlists, and the crossing
report ran on a routed seed later (runs/full-size-routed.md, section 8). Hold
was reported only for halfrr, without clock skew. The port reset flop of
e435ed5 was not seen on a routed netlist, the placements with the coprocessor
held off the edges were not examined, and the weight settings were run mostly
on seed 1.
