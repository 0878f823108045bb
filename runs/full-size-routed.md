# Full-size place and route, routed

The whole design was placed and routed to the end on the LFE5U-85F-7 in
CABGA554 with the real constraint file, on three seeds of the netlist of
`make pnr-input` at commit 18f527b, whose RTL is that of commit 5bf2e26
(runs/full-size-routability.md, section 7), and on the committed seed 1 of
the netlist of commit a9baed2 (section 11). Clocks miss their constraints, so
nextpnr ended each run with exit status 1, after writing the routed netlist,
the configuration and the report. Sections 1 to 10 are about the 5bf2e26
netlist.

## 1. Runs

Each run used the command of the Makefile's pnr target, `nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --placer static --router router2
--router2-alt-weights --threads 2 --pre-place constraints/hvc_floorplan.py`
with constraints/hvc_top.lpf, the netlist's setting router2/currCongWeightMult
0.01 and the seed given, with no allow-fail option. The runs were started by a
script outside the repository that leaves out the pnr target's
`--detailed-timing-report`, `--sdf` and `--placed-svg`. Overused wires after
the router2 passes given are in the following table.

| Seed | Placement (s) | Wire length | Pass 4 | Pass 16 | Pass 64 | Pass 256 | Pass 1,024 | Routed at pass | router2 (s) |
|---|---|---|---|---|---|---|---|---|---|
| 15 | 303 | 433,856 | 21,565 | 7,837 | 2,652 | 787 | 9 | 1,405 | 2,888 |
| 17 | 311 | 432,472 | 22,262 | 7,652 | 2,557 | 523 | | 839 | 1,654 |
| 18 | 281 | 451,546 | 21,791 | 7,409 | 2,209 | 732 | 34 | 1,368 | 2,112 |

After router2, nextpnr's router1 check found no arc to route ("Routing 0
arcs") on every seed. Seed 17 ended its routing thus:

```
Info:     iter=838 wires=1029393 overused=2 overuse=2 archfail=NA
Info:     iter=839 wires=1029394 overused=0 overuse=0 archfail=0
Info: Router2 time 1654.11s
Info: Running router1 to check that route is legal...
Info: Routing complete.
```

Seven more seeds of the same netlist ran beside them. Seeds 4, 6, 12 and 16
were stopped after 198 to 258 passes (1,491 to 1,737 overused wires) to free
the machine, seeds 5 and 7 at 612 wires (pass 1,131) and 661 (pass 795), and
seed 10, which had come to 98 wires at pass 584, at 537 (pass 975). The eight seeds of
section 7 of runs/full-size-routability.md (1, 2, 3, 8, 9, 11, 13 and 14)
did not route in up to 2,635 passes. So 3 of the 18 seeds run on this netlist
routed, and routing stays a matter of the seed.

## 2. Use

`scripts/unit_use.py` on the netlist gives the following use against the
plan's unit table (LUTs count one per LUT4, two per CCU2C and four per
TRELLIS_DPR16X4).

| Unit | LUTs | Plan | FFs | EBR | Plan |
|---|---|---|---|---|---|
| Header-vector coprocessor and banks | 21,586 | 9,000 | 9,605 | 26 | 16 |
| Threaded packet engines | 8,722 | 12,000 | 3,528 | 32 | 32 |
| Gigabit MACs with speed bridges | 10,185 | 11,200 | 8,804 | 84 | 80 |
| Header loaders and egress rewriters | 6,674 | 7,200 | 4,263 | 0 | 0 |
| Trace capture and trigger | 1,632 | 3,500 | 2,113 | 5 | 8 |
| SDR SDRAM controller | 1,340 | 1,500 | 1,415 | 0 | 0 |
| Host bridge and register link | 1,756 | 1,800 | 971 | 2 | 2 |
| Memory, clock and reset wrappers | 967 | 2,000 | 548 | 0 | 0 |
| Total | 52,862 | 48,200 | 31,247 | 149 | 138 |

nextpnr packed the netlist into the device use given in the following table
(the same on every seed).

| Resource | Used | Available | Use |
|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 56,566 | 83,640 | 67 % |
| TRELLIS_FF | 31,195 | 83,640 | 37 % |
| TRELLIS_RAMW | 498 | 10,455 | 4 % |
| DP16KD | 149 | 208 | 71 % |
| TRELLIS_IO | 121 | 365 | 33 % |
| IOLOGIC, SIOLOGIC | 44, 37 | 224, 141 | 19 %, 26 % |
| DCCA | 9 | 56 | 16 % |
| EHXPLLL | 1 | 4 | 25 % |
| MULT18X18D | 0 | 156 | 0 % |

## 3. Clocks

The routed maximum frequencies are given in the following table (nextpnr's
last frequency report of each log, read by `scripts/timing_report.py
--no-gate`).

| Clock | Constraint (MHz) | Seed 15 | Seed 17 | Seed 18 |
|---|---|---|---|---|
| clk_core | 50 | 36.56 (FAIL) | 36.34 (FAIL) | 35.57 (FAIL) |
| clk_tx | 125 | 131.87 | 116.82 (FAIL) | 125.30 |
| clk_mem | 100 | 129.00 | 121.80 | 112.02 |
| eth0_rxc | 125 | 144.61 | 140.33 | 154.39 |
| eth1_rxc | 125 | 165.40 | 151.91 | 147.28 |
| eth2_rxc | 125 | 157.31 | 138.43 | 168.80 |
| eth3_rxc | 125 | 131.54 | 150.53 | 153.68 |
| usb_clkout | 60 | 57.55 (FAIL) | 61.71 | 59.73 (FAIL) |

The critical path of each clock on seed 17 is given in the following table.

| Clock | From | To | Logic (ns) | Routing (ns) | Nets |
|---|---|---|---|---|---|
| clk_core | coproc describe_index | coproc thread 28 overlap | 4.57 | 22.94 | 19 |
| clk_tx | port 3 tx_reset | port 3 tx_mac position | 1.50 | 7.06 | 6 |
| clk_mem | sdram sequencer read_keep | sdram sequencer read_last | 2.12 | 6.09 | 9 |
| eth0_rxc | port 0 rx_mac byte_count | port 0 rx_mac byte_count | 1.71 | 5.42 | 7 |
| eth1_rxc | port 1 rx_mac line_valid | port 1 rx_control_sync (CE) | 1.50 | 5.08 | 6 |
| eth2_rxc | port 2 rx_mac take | port 2 rx_control_sync (CE) | 1.50 | 5.72 | 6 |
| eth3_rxc | port 3 rx_fifo read_pointer_sync | port 3 rx_fifo write_read_pointer | 2.12 | 4.52 | 9 |
| usb_clkout | host_bridge receiver count | host_bridge receiver response_total (CE) | 4.72 | 11.49 | 24 |

The clk_core path of seed 17 runs from the index of the thread described
now, through the edit forwarding into engine 3's descriptor unit (new start,
word mask, a compare in a carry chain with its feed-out slice) and the push
check, to thread 28's overlap flop (selected lines of the report):

```
Info:   clk-to-q  0.46  0.46 Source subsystem.coproc.describe_index_TRELLIS_FF_Q_2.Q
Info:    routing  3.80  4.26 Net subsystem.coproc.describe_index[1] (96,87) -> (107,69)
Info:    routing  2.72  7.93 Net subsystem.coproc.edited_LUT4_C_1_D[1] (107,69) -> (75,80)
Info:    routing  2.90  14.45 Net subsystem.coproc.push_check[3].pushed_mask_... (75,80) -> (90,64)
Info:    routing  2.24  16.90 Net subsystem.coproc.unit[3].new_start_LUT4_Z_2_C[2] (90,64) -> (111,64)
Info:    routing  2.42  19.53 Net subsystem.coproc.push_check[3].pushed_mask_... (111,64) -> (122,64)
Info:      setup  0.00  27.51 Source subsystem.coproc.thread[28].queue.overlap_TRELLIS_FF_Q.DI
Info: 4.57 ns logic, 22.94 ns routing
```

On seed 15 the clk_core path starts at engine 3's request_thread flop and ends
at thread 30's overlap flop (4.57 ns logic, 22.78 ns routing), and on seed 18
it runs from describe_index to thread 26's held_interlock flop (4.37 ns,
23.75 ns). These are the two loops that the design review's open items 2 and
3 name (doc/design_review.rst, section 2): the description of a pushed
request in the push cycle, and the description of a head reaching every
thread's eligibility in the same cycle.

## 4. Hold

nextpnr wrote the SDF of each routed netlist in a second run (`--no-place
--no-route --timing-allow-fail --sdf`, which places and routes nothing), and
`scripts/hold_report.py` read it. Over 83,170 same-clock checks on 8 clocks
no hold slack is negative. The worst are given in the following table.

| Clock | Checks | Seed 15 (ns) | Seed 17 (ns) | Seed 18 (ns) |
|---|---|---|---|---|
| clk_core | 65,590 | 0.363 | 0.228 | 0.394 |
| every other clock | 17,580 | 0.394 | 0.394 | 0.394 |

The worst path of seed 17 is a flop of the pipeline's late request-store
write into a DP16KD data input (`pending_request` into `request_store[1]`,
0.228 ns). nextpnr gives the global clock nets no delay, so clock skew is not
in these figures, and the 2,430 checks reached from another clock and the
2,775 reached from no clock (package pins, constants) are not analysed.

## 5. Bitstream

ecppack packed each routed configuration (`ecppack --compress`), in 2.45 s
for seed 17, to 1,540,721, 1,533,819 and 1,536,323 bytes for seeds 15, 17
and 18. No bitstream was loaded into a device.

## 6. Placement

runs/full-size-routed-placement-5bf2e26-s17.png shows the placement of seed
17, drawn from its routed netlist by `scripts/placement_picture.py` with the
colours of runs/full-size-routability.md, section 9 (coprocessor red, engines
blue, paths green, ports orange, host bridge purple, trace cyan, SDRAM
controller brown, the rest grey). The coprocessor takes the bottom two fifths
of the device, as on the seeds that did not route.

## 7. What closure needs

clk_core misses by 7.4 to 8.1 ns, and 83 % of its critical path is routing.
Both loops of the critical paths above are the ones that the design review
keeps open, and the coprocessor alone reaches only 41.98 MHz out of context
on the same loops (runs/coproc-ooc.md, section 5). Closing clk_core needs the
register at the coprocessor's request inputs and the register after the
description's checks, together (doc/design_review.rst, section 2).

clk_tx missed on seed 17 by 0.56 ns, on a path that starts at port 3's
transmit reset flop with 4.18 ns of routing to the transmit MAC, and met on
seeds 15 and 18. A copy of the transmit reset beside each transmit MAC removes
that route.

usb_clkout missed on seeds 15 and 18 by up to 0.71 ns, on the host bridge
receiver's path from its byte count to the enable of its response total, 24
nets deep. Registering the count's decode before the enable shortens it.

The receive clocks, clk_mem and the other clocks meet on every routed seed.
The sign-off asks for every clock met on the committed seed (seed 1, which did
not route) and on one of three others, so no seed meets it.

## 8. Repeat of seed 17 and clock crossings

Seed 17 was run again with the whole command of the pnr target, including
`--detailed-timing-report`, `--sdf` and `--placed-svg`, on the same netlist
and with two threads. Its placement, its overuse at every pass and its
routing at pass 839 were those of the first run, and its configuration is
identical to the first run's byte for byte, so router2 gave the same result
for the same netlist, seed and thread count.

`scripts/crossing_report.py` read that run's report. It found 214 crossing
buses (14 Gray pointers, 112 held, 88 synchronized) and none over its bound.
The largest Gray pointer delays are given in the following table.

| From | To | Bus | Bits | Delay (ns) | Skew (ns) | Bound (ns) |
|---|---|---|---|---|---|---|
| eth3_rxc | clk_core | port receive FIFO write pointer | 11 | 1.938 | 0.882 | 8.000 |
| clk_core | eth0_rxc | port receive FIFO read pointer | 11 | 1.923 | 0.815 | 8.000 |
| clk_tx | clk_core | port transmit FIFO read pointers | 44 | 1.834 | 0.781 | 8.000 |

```
crossings: 214 buses (gray 14, held 112, synchronized 88), 0 over bound
```

## 9. Not run

`make pnr` and `make seeds` themselves were not run, although the repeat of
seed 17 used the pnr target's command. The routed netlists were not
simulated. The RGMII clock insertion delays were read from these runs
afterwards (section 10).

## 10. RGMII clock insertion

The RGMII budgets (doc/budgets.rst, sections 2 and 3) take the routed part of
each clock's insertion delay from the SDF of section 4. The segments up to the
clock buffers are given by

```
grep -E 'INTERCONNECT (eth[0-3]_rxc\\\$tr_io/O|pll\.pll/CLKO[PS] \\\$gbuf)' hvc_top.sdf
```

which prints the same six lines for seeds 15, 17 and 18:

```
(INTERCONNECT eth3_rxc\$tr_io/O \$gbuf\$eth3_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT eth2_rxc\$tr_io/O \$gbuf\$eth2_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT eth1_rxc\$tr_io/O \$gbuf\$eth1_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT eth0_rxc\$tr_io/O \$gbuf\$eth0_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT pll.pll/CLKOS \$gbuf\$clk_tx90/CLKI (150:150:150) (150:150:150))
(INTERCONNECT pll.pll/CLKOP \$gbuf\$clk_tx/CLKI (150:150:150) (150:150:150))
```

The segments at the RGMII cells are given in the following table. All 114
SDF lines of these segments are the same on the three seeds.

| Segment | Lines | Delay (ns) |
|---|---|---|
| RXC input buffer to its DCCA | 4 | 0.250 |
| RXC DCCA to IDDRX1F clock pin | 20 | 0 |
| RXD and RX_CTL input buffer to I/O logic | 20 | 0.050 |
| RXD and RX_CTL delay cell output to capture flop | 20 | 0.100 |
| PLL to the clk_tx and clk_tx90 DCCAs | 2 | 0.150 |
| clk_tx DCCA to ODDRX1F clock pin of TXD and TX_CTL | 20 | 0 |
| clk_tx90 DCCA to ODDRX1F clock pin of TXC | 4 | 0 |
| ODDRX1F to output buffer, TXD, TX_CTL and TXC | 24 | 0.100 |

The zero delays are those of the primary clock network, which nextpnr does
not time. The clock routing is the same on the three seeds as well. The
ROUTING attribute of each clock net in routed.json takes ports 0 to 3 through
DCCAs LDCC2, LDCC0, RDCC0 and RDCC2 on globals 4, 3, 2 and 1, and clk_tx and
clk_tx90 through TDCC0 and TDCC3 on globals 7 and 0. Each port's receive
clock, clk_tx and clk_tx90 reach its I/O logic through the same clock tap
column (column 13 on the left, 114 on the right).

## 11. The netlist of a9baed2

The RTL of commit a9baed2 adds the PHY interrupt bits, the transmit MAC's own
reset flop, the bridge receiver's byte-count flags and DELAYG settings of 7
steps, and its flow maps adders of up to six bits to LUT logic and leaves
unread carry outputs unconnected (runs/full-size-routability.md, section 8).
`make pnr-input` gives netlist A. Netlist B is the same without the
short-adder mapping, to see whether that mapping makes routing harder. Both
were placed and routed with the whole command of the pnr target (section 8),
side by side. Seeds 3, 4 and 7 of A and seed 1 of B were stopped early to
give the others the machine, and the rest when this record was written. Overused wires after the passes given are in the
following table.

| Netlist | Seed | Pass 4 | Pass 16 | Pass 64 | Pass 256 | Pass 1,024 | Result |
|---|---|---|---|---|---|---|---|
| A | 1 | 23,067 | 8,368 | 3,342 | 1,002 | 167 | routed at pass 1,330 |
| A | 2 | 22,955 | 8,773 | 3,174 | 722 |  | stopped at 548 (pass 1,002), best 173 at 678 |
| A | 3 | 23,388 | 8,209 | 3,638 |  |  | stopped at 2,720 (pass 134), best 2,574 at 128 |
| A | 4 | 22,024 | 7,358 | 2,871 |  |  | stopped at 1,935 (pass 191), best 1,382 at 172 |
| A | 5 | 23,570 | 8,877 | 3,451 | 742 | 379 | stopped at 593 (pass 1,099), best 185 at 991 |
| A | 6 | 23,371 | 8,479 | 2,995 | 657 | 143 | stopped at 238 (pass 1,828), best 60 at 1,095 |
| A | 7 | 22,349 | 8,034 | 3,413 |  |  | stopped at 1,885 (pass 166), best 1,729 at 147 |
| B | 1 | 22,949 | 8,483 | 3,773 |  |  | stopped at 2,008 (pass 132), best 2,008 at 132 |
| B | 2 | 22,876 | 8,082 | 3,226 | 933 |  | stopped at 885 (pass 692), best 440 at 553 |
| B | 3 | 21,965 | 7,612 | 2,792 | 1,009 | 65 | stopped at 232 (pass 1,827), best 18 at 1,069 |
| B | 4 | 22,465 | 8,029 | 3,025 | 1,125 |  | stopped at 669 (pass 879), best 264 at 593 |
| B | 5 | 21,888 | 6,998 | 2,558 | 736 | 608 | stopped at 495 (pass 1,303), best 96 at 758 |
| B | 6 | 22,690 | 8,857 | 3,048 | 303 | 201 | stopped at 349 (pass 2,171), best 32 at 938 |

Seed 1 of netlist A, the Makefile's committed seed, routed at pass 1,330
after 3,780 s of router2, and nextpnr's router1 check found no arc to route.
Since router2 repeats for the same netlist, seed and thread count (section 8),
`make pnr` on the RTL and flow of a9baed2 is expected to give the same
routing, which was not run as a make target. B routed on none of six seeds,
although seeds 3 and 6 came to 18 and 32 wires, and A came to 60 on seed 6, so the runs give no reason to drop
the short-adder mapping, nor a measured gain from it.

nextpnr packed netlist A into 54,356 TRELLIS_COMB (65 %), 31,241 TRELLIS_FF
and 149 DP16KD. `scripts/unit_use.py` gives 52,296 LUTs against the plan's
48,200, 21,186 of them in the coprocessor against 9,000. The routed maximum
frequencies and critical paths of seed 1 are given in the following table.

| Clock | Constraint (MHz) | Fmax (MHz) | From | To | Logic, routing (ns) |
|---|---|---|---|---|---|
| clk_core | 50 | 34.38 (FAIL) | coproc edit_start | coproc thread 19 overlap | 3.95, 25.14 |
| clk_mem | 100 | 84.08 (FAIL) | sdram sequencer | sdram sequencer recent (CE) | 1.08, 10.81 |
| clk_tx | 125 | 124.39 (FAIL) | port 1 tx_mac position | port 1 tx_mac position | 2.12, 5.91 |
| eth0_rxc | 125 | 156.27 | port 0 rx_mac line_valid | port 0 rx_mac quanta (CE) | 0.88, 5.52 |
| eth1_rxc | 125 | 155.35 | port 1 rx_reset_control | port 1 rx_mac count_drop | 1.08, 5.35 |
| eth2_rxc | 125 | 154.46 | port 2 rx_control_sync | port 2 rx_control_sync | 2.24, 4.23 |
| eth3_rxc | 125 | 141.94 | port 3 rx_control_sync | port 3 rx_control_sync | 2.30, 4.74 |
| usb_clkout | 60 | 67.43 | host_bridge executor command | host_bridge trace left | 3.79, 11.04 |

The clk_core path is again the description of a head: from the edit start
forwarded into descriptor unit 4, through the described word mask, to a
thread's overlap flop, with single routes of 6.99, 3.41 and 3.92 ns across the
coprocessor. clk_mem misses on a new path, where the trace record FIFO's
read-side advance, placed at (45, 41), reaches the SDRAM sequencer at (67, 6)
through 5.34 ns of routing. clk_tx misses by 0.04 ns inside port 1's transmit
MAC, and the transmit reset no longer appears. usb_clkout meets, and the
bridge receiver is off its critical path.

`scripts/hold_report.py` on the run's SDF found no negative hold slack over
83,270 same-clock checks, the worst 0.394 ns on every clock, with the limits
of section 4. `scripts/crossing_report.py` on its report found 183 crossing
buses (14 Gray pointers, 81 held, 88 synchronized), none over its bound, the
largest Gray pointer delay 2.469 ns with 1.185 ns of skew (port 2's receive
FIFO read pointer) against 8 ns. The report counts 31 fewer held buses than
on the 5bf2e26 netlist, and why was not examined. ecppack packed the
configuration in 2.43 s to 1,522,394 bytes.

runs/full-size-routed-placement-a9baed2-s1.png shows the placement of seed 1
with the colours of section 6.

## 12. The revised coprocessor

The RTL that brings in the revised coprocessor (specification, section 4)
gives a netlist of 59,493 TRELLIS_COMB (71 %) and 155 DP16KD with
`make pnr-input`, against 54,356 and 149 for netlist A of section 11. It was
placed and routed with `make pnr SEED=1` and `make pnr SEED=2` side by side
(the pnr target's own command, two threads each). The overused wires after
the passes given are in the following table, beside seed 1 of netlist A.

| Netlist | Seed | Pass 4 | Pass 16 | Pass 32 | Result |
|---|---|---|---|---|---|
| A (section 11) | 1 | 23,067 | 8,368 | | routed at pass 1,330 |
| revised | 1 | 36,270 | 22,727 | 20,927 | stopped at pass 83 with 21,246 |
| revised | 2 | 34,261 | 20,648 | 18,596 | stopped at pass 98 with 18,914 |

The placement estimate of clk_core was 42.54 MHz on seed 1 and 40.39 MHz on
seed 2. From pass 24 on the overuse stayed between 20,163 and 21,604 wires
on seed 1 and between 17,892 and 19,401 on seed 2, with no downward trend,
when both runs were stopped after about four hours of routing. The revised coprocessor takes about 26,900 LUT sites out of context
(runs/coproc-ooc.md, section 8), some 5,700 more than the first coprocessor's
21,186 LUTs in the design of a9baed2, and the overuse falls about three times
slower than on netlist A. The design does not route at this size; the
coprocessor must shrink towards its planned 14,000 to 16,000 LUTs before a
full-size run can decide its timing (DR-21).

The placement of seed 1 is shown in runs/full-size-routed-placement-revised-s1.png
(`scripts/placement_picture.py` on the placed netlist of the same command
with `--no-route --write`).

## 13. Lane regions on the bank EBR (tried, not kept)

`scripts/congestion_map.py` on the placement of section 12 (seed 1) spreads
each net's half-perimeter over its bounding box. The largest demand, 244.9 at
X46/Y83, lies in a band from Y75 to Y88 across most of the device, and the
coprocessor's datapath nets put 142,127 of the demand on the hottest tenth of
the tiles, against 11,834 for its bank access and 6,541 for the MACs. The
placer had put 31 of the 32 bank EBR on the EBR row at Y82, from X15 to X98,
so the lanes crowd along that one row.

The trial placed the eight lanes as a ring on the EBR rows at Y46 and Y70,
lanes 0 to 3 from X36 to X87 on the upper row and lanes 7 to 4 below, each in
a region 13 tiles wide, on the netlist and seed of section 12. With every
cell of a lane in its region, the static placer's strict legalisation had not
finished after 35 minutes (regions on Y70 and Y82) and 108 minutes (Y46 and
Y70), and both runs were stopped. With only the 32 bank EBR in the regions
the placement finished, and router2 was then run on it with `--no-place` and
stopped after pass 24. The results are given in the following table.

| Figure | Section 12, seed 1 | EBR in lane regions |
|---|---|---|
| Largest demand per tile | 244.9 | 196.7 |
| Mean demand per tile | 65.1 | 68.8 |
| clk_core placement estimate (MHz) | 42.54 | 35.70 |
| clk_tx placement estimate (MHz) | 131.04 | 97.48 |
| Overused wires, pass 4 | 36,270 | 36,012 |
| Overused wires, pass 10 | 25,881 | 24,884 |
| Overused wires, pass 16 | 22,727 | 21,942 |
| Overused wires, pass 24 | 21,469 | 20,780 |

The regions lowered the peak demand by a fifth but not the overuse, which
stayed within 4 % of the unconstrained run, and the placement estimates of
clk_core and clk_tx fell. The design's wire demand as a whole, not the lanes'
arrangement, keeps it from routing, so the regions were not committed.

## 14. Netlist of commit cf11ca2: placement does not finish with the port regions

The netlist of commit cf11ca2 (`make pnr-input`) packs into 57,404
TRELLIS_COMB (68 %) and 155 DP16KD, 2,089 fewer than the netlist of section
12. `make pnr SEED=1` and `make pnr SEED=2` both reached the static placer's
final strict legalisation (`Strict legalising 64035 cells...`) and stayed
there. Seed 1 was stopped after 1 hour 54 minutes and seed 2 after about 20
minutes. A HeAP placement of the same netlist with the same floorplan
(`--placer heap`, with and without a lower
`--placer-heap-cell-placement-timeout`) stayed in its first legalisation for
30 minutes and was stopped too. The same static placement without
`--pre-place` (no port regions) finished in about 25 minutes, with placement
estimates of 39.99 MHz for clk_core, 82.34 MHz for clk_tx and 84.24 MHz for
clk_mem, and `scripts/congestion_map.py` gives it a largest demand of 237.5
and a mean of 66.4, close to section 12. No routing was run on it.

A cell or cluster with no legal position inside a region would keep the
legaliser searching. Whether that is the cause here, and which cell it would
be, was not found, and the lane regions of section 13 stalled in the same
step on the netlist of section 12. Until the cause is found, `make pnr` does
not finish on the present RTL.

## 15. Placement with one port region per side (commit 7595ed8)

The static placer's global placement does not see region constraints, and
its strict legalisation moves each constrained cell into its region
afterwards. On the netlist of commit 4e23f4f (`make pnr-input`, 58,958
TRELLIS_COMB and 155 DP16KD) the following placements were run with the
pnr target's placer options, seed 1 unless given, `--no-route` and two
threads.

| Run | Port regions | Cells constrained | Result |
|---|---|---|---|
| A | committed, 33 by 21 tiles per port, every port group | 10,130 | in strict legalisation for 20 min, stopped |
| B | committed, MACs and pins only | 5,844 | in strict legalisation for 41 min, stopped |
| C | committed, FIFOs only | 2,362 | in strict legalisation for 41 min, stopped |
| D | committed, clk_tx crossings only | 1,924 | in strict legalisation for 41 min, stopped |
| E | none | 0 | placed, 22 min in all |
| F | none, seed 2 | 0 | placed, 22 min in all |
| G | one per side, x 2 to 44 and 82 to 124, y 20 to 70 | 10,130 | placed, 24 min in all |
| H | committed, `--placer heap` | 10,130 | first legalisation not finished after 26 min, stopped |
| I | one per port, 39 by 30 tiles, no overlap | 10,130 | in strict legalisation for 27 min, stopped |
| J | one per side, x 2 to 36 and 90 to 124, y 20 to 70 | 10,130 | placed, 10 min in all |

The global placement reached strict legalisation within about 6 minutes.
Run J finished 4 minutes after run I, started at the same time, had reached
that step, so the runs stopped after 20 to 41 minutes in it are taken as
stalled. Any group of port cells in the committed regions was enough for
that. Up to ten runs shared the machine.

In the unconstrained placement E, every cell of ports 0 and 1 lay outside its
rectangle, and other logic filled the rectangles of ports 0 and 1 to 66 % and
75 % of their LUT sites and all 14 EBR sites of their shared EBR row. In the
published source of nextpnr's static placer (read, not that of the installed
0.11.1 build), strict legalisation rips up no cell that belongs to a cluster,
such as a carry chain or a LUT RAM, and its inner search for a site has no
limit, so a constrained cell whose region holds no free site that suits it
keeps the step from ending. That fits the stall but was not traced inside the
tool. The placement estimates of the runs that finished are given in the
following table, in MHz.

| Clock | Target | E | F | G | J |
|---|---|---|---|---|---|
| clk_core | 50 | 42.68 | 36.31 | 39.82 | 37.39 |
| clk_tx | 125 | 66.60 | 94.45 | 91.77 | 89.44 |
| eth0_rxc | 125 | 119.09 | 110.79 | 123.33 | 128.98 |
| eth1_rxc | 125 | 116.21 | 120.25 | 146.31 | 161.00 |
| eth2_rxc | 125 | 107.41 | 187.30 | 161.66 | 158.98 |
| eth3_rxc | 125 | 187.48 | 154.56 | 152.88 | 161.66 |
| clk_mem | 100 | 95.64 | 90.65 | 97.68 | 110.73 |
| usb_clkout | 60 | 87.67 | 78.30 | 82.54 | 92.23 |

The floorplan now has the regions of J (commit 7595ed8). With them, every
receive clock meets its constraint in the placement estimate of J, and
clk_tx stays far below 125 MHz, against 131.04 MHz with the committed
regions on the netlist of section 12. runs/full-size-placement-side-regions-s1.png
shows placement J.

`make pnr SEED=1` and `make pnr SEED=2` were then run side by side at commit
7595ed8 from committed files. Its netlist still holds the access copy of
the read lanes that commit 66e6040 withdrew (runs/coproc-ooc.md, section
11). Both placements finished, with the following estimates (MHz).

| Seed | clk_core | clk_tx | eth0 to eth3 rxc | clk_mem | usb_clkout |
|---|---|---|---|---|---|
| 1 | 39.05 | 88.32 | 123.33, 141.58, 158.78, 192.60 | 98.26 | 83.42 |
| 2 | 41.72 | 86.69 | 143.02, 143.02, 184.84, 130.26 | 119.16 | 87.67 |

router2 then gave the overused wires of the following table, beside seed 1
of section 12.

| Run | Pass 4 | Pass 8 | Pass 16 | Pass 32 | Pass 48 | Last pass |
|---|---|---|---|---|---|---|
| section 12, seed 1 | 36,270 | | 22,727 | 20,927 | | 21,246 (pass 83) |
| 7595ed8, seed 1 | 30,633 | 21,846 | 16,127 | 14,290 | 13,362 | 13,125 (pass 71) |
| 7595ed8, seed 2 | 31,051 | 21,518 | 16,309 | 14,531 | 13,848 | 13,628 (pass 63) |

The overuse fell faster than in section 12 up to pass 32 and then stayed
between 12,632 and 13,621 wires on seed 1 from pass 40 on, and between
13,402 and 14,446 on seed 2. Both runs were stopped after about 1 hour 45
minutes of routing, so no routed netlist, timing report or hold report
exists for them. The design of section 11 had 8,368 wires at pass 16 and
routed at pass 1,330, so the revised coprocessor's netlist still carries
about twice the congestion at the same pass. clk_tx, whose estimate falls
from 131.04 MHz with the per-port regions to 86.69 to 89.44 MHz with the
per-side ones, was not analysed further.

## 16. Where the overuse lies, and lane regions (commit ea59096)

The netlist of commit ea59096 (`make pnr-input`) packs into 58,914
TRELLIS_COMB (70 %), 35,082 TRELLIS_FF and 155 DP16KD. Its placements were
run with the pnr target's nextpnr options, `--timing-allow-fail` and
`--router2-heatmap`, two threads each, with up to eight runs and other work
sharing the machine. The floorplan of section 15 (one port region per side)
is "side" below.

router2's heat maps of the side floorplan, seed 1, put the overuse on the
coprocessor. At pass 54 the overused nets of the eight bank lanes carry 12,360
of the 21,718 units of overuse, and the coprocessor's other datapath nets
(access, read paths, field path, slot decode, the words between lanes, the
value pattern and the loader codewords) most of the rest, 92 % in all. Inside
the lanes the byte mover's nets (`merged`) carry 4,163, the corrected data
(`ec_data`) 2,236 and the stored words (`ec_stored`) 1,117. By wire type the
overuse lies on local wires (3,208 wires with two nets, nextpnr's
WIRE_TYPE_NONE, which holds the bounce and slice input wires), V02 (2,079),
H06 (1,998) and H02 (1,092). Without lane regions the lanes lie side by side
along the bottom of the device, at the same density as the rest (5.9 LUTs a
tile).

The lane regions of doc/floorplan.rst, section 3 (a ring of two rows, each
region 30 by 25 tiles over an EBR row), were then tried beside other
arrangements. The overused wires are given in the following table.

| Run | Floorplan | Seed | Pass 4 | Pass 8 | Pass 16 | Pass 32 | Pass 48 | Pass 64 | Best |
|---|---|---|---|---|---|---|---|---|---|
| st1 | side | 1 | 28,278 | 19,784 | 14,427 | 11,693 | 10,901 | 10,517 | 10,317 at 84, stopped at 85 |
| st2 | side | 2 | 33,980 | 24,652 | 19,267 | 16,297 | | | stopped at 35 |
| ln_grid | side and lane ring | 1 | 29,580 | 19,270 | 13,489 | 10,597 | 9,387 | 8,418 | 8,373 at 122, stopped at 125 |
| ln_grid2 | side and lane ring | 2 | 29,345 | 20,042 | 13,589 | 10,430 | 9,391 | 8,562 | 8,072 at 95, stopped at 106 |
| ln_top | lane ring and a region for the SDRAM, bridge and record FIFO (x 40 to 124, y 1 to 23) | 1 | 30,099 | 20,005 | 13,900 | 11,035 | | | stopped at 35 |
| ln_strips | side and eight lane strips, 15 by 51 tiles, lanes 0, 7, 1, 6, 2, 5, 3, 4 | 1 | | | | | | | 21,835 at pass 9, stopped |
| excl | lanes in strips at y 71 to 94, every other cell at y 0 to 70 | 1 | | | | | | | strict legalisation not finished after about 20 min, stopped |
| hpn70 | none, `--placer heap` | 1 | | 39,579 | | | | | stopped at 8 |

The lane ring lowers the overuse on both seeds, by 9 % (seed 1) and 36 %
(seed 2) at pass 32 and by 20 % at pass 64 on seed 1, and the lanes stay as
dense inside their regions as before (5.4 of their own LUTs a tile where they
hold most cells). It is committed in constraints/hvc_floorplan.py. None of
the runs comes near routing: the netlist of section 11, which routed, had
3,342 overused wires at pass 64. HeAP gave the same placement with
`--placer-heap-beta` 0.7 and with the default, and twice the overuse of the
static placer, so it was not pursued. The placement estimates in MHz are
given in the following table.

| Run | clk_core | clk_tx | eth0 to eth3 rxc | clk_mem | usb_clkout |
|---|---|---|---|---|---|
| st1 | 39.03 | 87.22 | 146.31, 122.19, 167.28, 137.91 | 115.26 | 91.07 |
| st2 | 40.72 | 87.22 | 132.63, 171.20, 184.84, 175.62 | 95.68 | 84.43 |
| ln_grid | 40.83 | 91.42 | 136.11, 116.14, 174.76, 152.77 | 113.53 | 88.15 |
| ln_grid2 | 40.28 | 91.17 | 143.02, 117.11, 176.71, 167.28 | 105.80 | 84.93 |
| ln_top | 40.52 | 77.36 | 100.36, 96.29, 163.53, 143.43 | 105.74 | 95.31 |

A netlist mapped by `abc -lut 4 -dress` in place of the stock abc9 step
has 45,132 LUT4 and 3,922 CCU2C against 46,306 and 3,881, but routed worse
on the side floorplan, seed 1 (12,790 overused wires at pass 32 against
11,693), so the stock mapping stays. Out of context the same mapping gives the
coprocessor 22,566 LUT4 and 1,234 CCU2C and 68.09 MHz on seed 1. The region
for the SDRAM and bridge gave more overuse and lower receive and transmit
estimates, so it was not kept either.

clk_tx stays near 90 MHz against 125 MHz with every floorplan here. In the
placement of ln_grid the longest clk_tx net is the transmit reset, from the
domain's reset flop at (110, 23) to the port flops of ports 0 and 1 at (12,
53), 128 tiles apart by Manhattan distance, where the next longest clk_tx net
spans 45 tiles. Each port's own reset flop does not shorten that route while
the reset control sits at one side of the device. A placement with the reset control held
in a region of x 58 to 68 and y 30 to 40 did not finish strict legalisation
within 25 minutes and was stopped. A second register stage on each port's
transmit reset, with the ready level moved to match, would split the route,
and was not made.

runs/full-size-placement-lane-regions-s1.png shows the placement of ln_grid,
which a placement-only run with the committed floorplan repeated with the
same estimates.

## 17. make pnr with the lane regions and the area cuts (commit e443e80)

`make pnr SEED=1` and `make pnr SEED=2` were run side by side from the
committed files of commit e443e80, with the floorplan of section 16 and the
coprocessor of runs/coproc-ooc.md, section 12 (its first-slot lanes memory,
withdrawn in cd19bb7, still included). The netlist packs into 57,845
TRELLIS_COMB (69 %), 1,069 fewer than in section 16, and 155 DP16KD. Both
placements finished, with the following estimates (MHz).

| Seed | clk_core | clk_tx | eth0 to eth3 rxc | clk_mem | usb_clkout |
|---|---|---|---|---|---|
| 1 | 33.35 | 79.81 | 141.58, 116.14, 163.40, 124.42 | 122.40 | 85.03 |
| 2 | 35.36 | 92.98 | 140.67, 128.98, 159.82, 143.43 | 127.96 | 83.81 |

clk_core falls from about 40 MHz in section 16 to 33 to 35 MHz. The lanes'
registered rewriter data now leaves the coprocessor through an eight-way
select into the rewriters (runs/coproc-ooc.md, section 12), and the
withdrawn lanes memory lay on the grant path, but no path report exists for
a run that does not finish, so the cause was not found. router2 gave the
overused wires of the following table, beside the lane-region run of
section 16 and the first coprocessor's routed run of section 11.

| Run | Pass 4 | Pass 16 | Pass 64 | Pass 128 | Best | Last pass |
|---|---|---|---|---|---|---|
| e443e80, seed 1 | 26,913 | 11,285 | 6,153 | 4,854 | 4,469 at 130 | 4,901 at 167 |
| e443e80, seed 2 | 26,704 | 11,182 | 6,569 | 5,643 | 4,824 at 163 | 5,226 at 188 |
| section 16, ln_grid (ea59096, seed 1) | 29,580 | 13,489 | 8,418 |  | 8,373 at 122 | 8,393 at 125 |
| section 11, a9baed2, seed 1 | 23,067 | 8,368 | 3,342 | | routed at 1,330 | |

The overuse is below the lane-region run of section 16 at every pass, and
within twice that of the netlist of section 11 at pass 64, but from pass 100
on it moved between 4,469 and 5,801 wires on both seeds without a clear
fall, where the netlist of section 11 came down to 1,002 by pass 256 and
routed at pass 1,330. Both runs were stopped after about 1 hour 45 minutes
of routing when this record was written, so no
routed netlist, timing report, hold report or crossing report exists for
them. runs/full-size-placement-e443e80-s1.png shows the placement of seed 1,
repeated by a placement-only run with the same options, seed and netlist.
