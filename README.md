# mardin-hvc

FPGA prototype of the network processor's header-vector subsystem: four
8-thread RV32I packet engines and the shared header-vector coprocessor, with
the prototype shell around them (four RGMII gigabit ports with speed bridges
and packet stores, trace capture into SDR SDRAM and a host bridge on a USB
FIFO). The target is an LFE5U-85F, speed grade 7, in CABGA554, closed at
50 MHz on the core clock with every other clock met on real I/O.

All RTL is SystemVerilog. The reference model (C++17) is bit-exact at
transaction level and is the reference for every test.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, clocks, resets, coprocessor instruction set and ECC, engine, ports, register map, host protocol, rates, trace, unit interfaces, test file formats |
| doc/interface.rst | every top-level port and register, and the outcome wherever requests meet |
| doc/pinout.rst | pin and bank plan |
| doc/clocks_resets.rst | PLL, clock and reset plan, clock crossings |
| doc/budgets.rst | external interface timing budgets |
| doc/design_review.rst | review findings, fixes and covering tests |
| runs/ | run records: out-of-context timing per unit, full-size runs, model checks |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | coprocessor (coproc), engine, loader and rewriter (path), port, host bridge, subsystem, top level, and the two cell libraries (cells/fpga, cells/asic) |
| constraints/ | the pin and clock constraint file |
| model/ | reference model and its known-answer tests |
| firmware/ | reference firmware in RISC-V assembly |
| formal/ | Murphi models of the window protocol and the coprocessor pipeline |
| tb/ | testbenches and simulation models |
| tests/cases/ | stimulus and transaction files written by the project |
| flow/ | synthesis script, file lists, lint waivers, CI suite list |
| scripts/ | checks and flow scripts |

## Build and test

The one test command, which CI runs through `.ci/run`, is

    make test

It runs the check suites of `flow/ci_suites.txt` side by side and ends with a
line `N passed, N failed`. Cases listed in `tests/known_failures.txt` still
run and are reported as known misses, each only with the outcome that the
list gives and each in the known issues below. On this machine a clean run
took 17 minutes 1 second (commit 0c6a5fd) with the pack suite's place and
route bounded at 10 minutes
(`PNR_SECONDS`). The bound is that short because the full-size routing runs
of the whole design take hours (known issue 1), and the pack steps stay
listed misses, as time-outs, until it routes within CI's time. The tools are yosys (with read_slang),
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, g++ and the Debian packages
binutils-riscv64-unknown-elf and python3-docutils, which `.ci/run` installs.
`build/` may be a link to a cache folder; every stage reruns when the content
of its inputs changes.

The other targets are given in the following table.

| Target | Result |
|---|---|
| make firmware | firmware images in build/firmware |
| make refmodel | the reference model, build/model/hvc_model |
| make lint | Verilator and Icarus lint of all RTL |
| make sim | the top-level testbench's CI set |
| make synth | whole-design synthesis, build/synth |
| make pnr SEED=N | sign-off place and route; fails if any clock misses |
| make pack | CI place, route and pack (reports timing, does not gate on it) |
| make seeds | sign-off runs on seeds 1 to 4 side by side |
| make model | the Murphi models (outside CI) |
| make rate | the full-length line-rate run (outside CI) |
| make release | everything above that a release needs, from a clean checkout |

## Status

Figures name the run that made them; the run records in runs/ give the
commands and report excerpts.

| Target | State | Figure and run |
|---|---|---|
| Whole design at full size (4 ports, 4 engines of 8 threads, the revised coprocessor with 8 ECC banks of 128 x 144 bits, trace, SDRAM, host bridge) | built | RTL complete at HEAD; the coprocessor follows the specification, section 4, as revised |
| `make test` from a clean clone with an empty HOME | 587 passed, 0 failed, 7 known misses | commit 0c6a5fd, 17 minutes 1 second, most of it the pack suite's synthesis and bounded place and route and the mutants suite |
| Top-level CI set against the reference model | 41 of 42 pass, usb_receive_full a listed miss (known issue 11) | top_tb suite, same run |
| Coprocessor testbench, both cell libraries | 162 of 162 pass, with the cycle-model comparison | coproc_tb suite, same run |
| Engine boundary testbench, with stop and start of the run bit | 31 of 31 pass | engine_tb suite, same run |
| Register fabric with the ASIC and FPGA slow divider (Icarus, four-state) | 26 of 26 pass, with two planted faults caught | fabric_tb suite, same run |
| Counter file testbench | 67 of 67 pass | counter_tb suite, same run |
| Engine clock gates with the ASIC cells | 56 of 56 pass, with nine planted faults and a 1-cycle reset caught | clock_gate_tb suite, same run |
| Trace unit testbench, ring wrap and the whole ring | 6 of 6 pass | trace_tb suite, same run |
| Hold report checked on its own cases | 4 of 4 pass | hold suite, same run |
| Crossing report checked on its own cases | 15 of 15 pass | crossing_cases suite, same run |
| Known-miss handling of `make test` checked on its own cases | 15 of 15 pass | run_checks suite, same run |
| Reference model known-answer tests | 84 of 84 pass | model_tests suite, same run |
| Four ports at line rate, 128-byte frames, ten requests per packet | met in RTL simulation | 844,595 frames/s on every port at 11 slots per packet, runs/rate-revised.md section 5 (`make rate`, commits 8c01dfa and 95f7246) |
| Four ports at line rate, ten mid-header edits per packet | met within the report's limit, with gaps | every frame sent, ingress at 844,595 frames/s, egress 842,734 to 843,360 frames/s over its window (99.8 to 99.9 %) with transmit gaps up to 94 bytes, 11 slots per packet (runs/rate-revised.md section 5, same runs; 68.3 % on the first coprocessor, runs/rate-mid-edit.md) |
| Four ports at line rate, 1518-byte and mixed 128- to 1518-byte frames | met in RTL simulation | 81,274 frames/s on every port; mixed sizes at 100.0 % of each port's mix on ports 0 to 2 and 99.8 % on port 3 (gaps up to 497 bytes), runs/rate-revised.md section 5, same runs |
| 64-byte frames (measured, not a target) | 1,487,894 to 1,488,018 frames/s | runs/rate-revised.md section 5, same runs |
| Window protocol and pipeline model checks | pass, no deadlock, checked before the revised coprocessor's RTL | ownership 3,221,905 and pipeline 33,351,929 states; every one of 15 broken copies fails (runs/model-check.md section 9, `make model`, commit 1dd578d) |
| Line coverage of the RTL by the CI set | 95.5 % against 90 % | 3,797 of 3,977 lines, `make coverage` at commit e8bb76f (RTL of 156d0fa), runs/coverage.md section 13 |
| Netlist smoke test | pass | basic_forwarding on the synthesized netlist, 4 passed, 0 failed, `make gate` at commit e8bb76f (RTL of 156d0fa), runs/gate.md section 12 |
| Four-state reset run (Icarus) | pass | 6 passed, 0 failed, `make xcheck` at commit e8bb76f (RTL of 156d0fa), runs/xcheck.md section 11 |
| Planted faults caught | 8 of 9 (RTL, constraint and flow setting among them) | mutants suite of the clean-clone `make test` at e8bb76f; M06 survives (equivalent) |
| Floorplan | port regions per side and the bank lanes as a ring of two rows over the EBR rows | constraints/hvc_floorplan.py, doc/floorplan.rst, runs/full-size-placement-lane-regions-s1.png; the SDRAM and bridge lie beside the top banks without a region |
| Pinout legal on CABGA554 | pass, 20 checks | pins suite of the clean-clone `make test` at e8bb76f |
| Port clocks out of context with a third of margin | met | clk_tx 178 to 184 MHz, receive clock 183 to 198 MHz on seeds 1 to 3 against 167 MHz (runs/port-ooc.md section 9) |
| Coprocessor out of context at 67 MHz | met on seed 1, seed 2 not finished | 68.55 MHz on seed 1, routed, seed 2 still routing after 5,600 s when stopped (placement estimate 54.05 MHz), 21,749 LUT4, 938 CCU2C, 274 DPR16X4 (24,721 LUT equivalents), 13,103 flops, 32 EBR against the unit table's 9,000 LUTs and 16 EBR (runs/coproc-ooc.md section 12, `flow/coproc_ooc.sh NAME SEED -nowidelut`, commit cd19bb7); 68.24 and 67.49 MHz at 95f7246 (section 11) |
| Trace at 64-byte line rate with host readout (DR-12) | pass, no record lost | 1,800 records written and 0 lost on cases trace_readout_64 and trace_readout_64_overload (refresh every 40 cycles), readout at 53.95 and 26.97 MB/s while the traffic ran; a readout-first sequencer loses 382 records on the second and fails (top_tb suite, commit 20ed90b) |
| Trace readout rate, blocks 2 to 7 of eight | met, 58.80 MB/s against the target of 58.80 MB/s (bound 58.86 MB/s) | 12,489 clk_usb cycles against 12,489, 58.73 MB/s over all eight blocks with the registered USB pins; case trace_readout_rate in the clean-clone `make test` at e8bb76f |
| USB writes under any TXE# sequence | pass | usb_txe_one_edge (one-edge TXE# high after each of the 42 bytes of a response) and usb_txe_random (TXE# drawn at every edge) in the top_tb suite of the clean-clone `make test` at e8bb76f; both fail on the RTL of e1784c3 (runs/bridge-ooc.md section 10) |
| Engine stores of every width and byte lane, and the store encodings that trap | pass | case engine_stores in the top_tb suite of the clean-clone `make test` at 0c6a5fd; it fails on each of four copies with one engine line changed (runs/engine-stores.md section 2) |
| USB FIFO pin budget | slacks positive only while p < 0.91 ns, p open, device figures assumed | WR# path w 2.82 to 3.02 ns with the pin sequencer alone on its pins, `make usb-pins` at 156d0fa, seeds 1 to 4 (doc/budgets.rst section 5); the whole design has no routed w (known issues 1 and 11) |
| Whole design placed and routed | placed, not routed with the revised coprocessor | `make pnr SEED=1` and `SEED=2` at commit e443e80 (57,845 TRELLIS_COMB, 69 %) place with the committed floorplan; router2 came down to 4,469 and 4,824 overused wires and moved between 4,469 and 5,801 from pass 100 until both were stopped at passes 167 and 188 (runs/full-size-routed.md section 17); the first coprocessor's design (a9baed2) routed on seed 1 (section 11) |
| Hold on same-clock paths | met, without clock skew | worst 0.394 ns, none negative over 83,270 checks on seed 1 of a9baed2 (`scripts/hold_report.py`, runs/full-size-routed.md section 11); 0.228 ns on seed 17 of 5bf2e26 (section 4) |
| Clock crossings matched to the plan and synchronized (netlist check) | pass | 378 buses, none unmatched, no logic before a synchronizer; crossings suite of the clean-clone `make test` at e8bb76f (runs/crossings.md) |
| Clock crossings bounded in the routed delays | not met | the routed check of the crossing report has no routed run of the present design to read (known issue 1); the last figures, 183 buses and 0 over bound on seed 1 of a9baed2, came from an earlier report that bounded Gray buses only |
| Closure at 50 MHz and every other clock | not met | placement estimates of `make pnr` at e443e80: clk_core 33.35 and 35.36 MHz, clk_tx 79.81 and 92.98 MHz, eth1_rxc 116.14 MHz on seed 1 (runs/full-size-routed.md section 17); routed, seed 1 of a9baed2: clk_core 34.38 MHz, clk_mem 84.08 MHz and clk_tx 124.39 MHz missed (section 11) |

## Known issues

Each missed target, failing test and unbuilt part is listed with its reason.

1. **The whole design with the revised coprocessor has not been routed.**
   The netlist of commit e443e80 (`make pnr-input`) packs into 57,845 of the
   device's 83,640 LUT sites (69 %, nextpnr's TRELLIS_COMB) and 155 of 208
   EBR. `make pnr SEED=1` and `make pnr SEED=2` place it with the committed
   floorplan (doc/floorplan.rst), and router2 came down to 4,469 and 4,824 overused
   wires (passes 130 and 163) and then moved between 4,469 and 5,801 until
   both runs were stopped at passes 167 and 188
   (runs/full-size-routed.md section 17). The first coprocessor's netlist of
   commit a9baed2 had 3,342 at pass 64 and routed at pass 1,330 (section 11).
   Two changes brought the overuse at pass 64 on seed 1 from 10,517 to
   6,153: the bank lane regions of the floorplan, which alone gave 8,418
   (section 16), and the coprocessor's area cuts with fewer nets between the
   lanes and the other units (runs/coproc-ooc.md section 12). The netlist of
   e443e80 still holds the first-slot lanes memory that commit cd19bb7
   withdrew. Router2's heat
   maps of the netlist of ea59096 put 92 % of the overuse on the
   coprocessor's datapath nets, the lanes' byte mover first (section 16). With one region of 33 by 21 tiles per port,
   and with small regions for other units, the static placer's strict
   legalisation did not finish (sections 14 to 16). The CI pack suite bounds
   place and route at 10 minutes, so its step place_route is a listed miss
   when it times out, and timing_report, hold, crossings and pack when they
   were not run because of that time-out. Any other failure of these steps
   fails CI. With no routed run, the routed check of the crossing report
   (clock and reset plan, section 7.2) has been tried only on its own cases.
2. **No clock set closes on the whole design.** Out of context the
   coprocessor of commit cd19bb7 meets its 67 MHz on seed 1 (68.55 MHz),
   and its seed 2 had not finished routing when it was stopped
   (runs/coproc-ooc.md section 12); commit 95f7246 met it on seeds 1 and 2, but the whole design has no
   routed figures since the revised coprocessor. The placement estimates of
   `make pnr` at e443e80 are 33.35 and 35.36 MHz for clk_core, 79.81 and
   92.98 MHz for clk_tx against 125 MHz, 122.40 and 127.96 MHz for clk_mem,
   and 116.14 and 128.98 MHz for eth1_rxc against 125 MHz on seeds 1 and 2,
   with the other receive clocks and usb_clkout met (runs/full-size-routed.md
   section 17). In the placement with lane regions the longest clk_tx net is
   the transmit reset, 128 tiles from the domain's reset flop to the flops of
   ports 0 and 1 (section 16). On the last routed design (first coprocessor,
   seed 1 of a9baed2) clk_core reached 34.38 MHz, clk_mem 84.08 MHz against
   100 and clk_tx 124.39 MHz against 125, and the receive clocks and
   usb_clkout met (section 11). Hold is reported by
   `scripts/hold_report.py` from nextpnr's SDF over same-clock paths with no
   clock skew, which nextpnr does not model for the global nets; the worst
   on the routed seeds was 0.228 ns (section 4). Out of context the
   coprocessor's seed 1 at 95f7246 has a worst hold slack of 0.394 ns over
   28,954 checks (runs/coproc-ooc.md section 11); hold was not checked on
   the runs of section 12.
3. **The revised coprocessor is far above its size estimate.** Out of
   context the coprocessor of commit cd19bb7 takes 21,749 LUT4, 938 CCU2C,
   274 DPR16X4 (24,721 LUT equivalents), 13,103 flops and 32 EBR, against
   the plan's 14,000 to 16,000 LUTs and the unit table's 9,000 LUTs and 16
   EBR (specification, section 10.8), 1,439 LUT equivalents below commit
   95f7246 (runs/coproc-ooc.md section 12). The eight lanes take about
   11,100 LUT equivalents and 8,262 flops of it, and the issue unit, slot
   decode, field path, read paths and bank access the rest. The per-thread
   busy and conflict counters of the issue unit stay, since the counts that
   the host reads must be exact. This size and the datapath's wiring are the
   first cause of known issue 1. Since commit e443e80 the lane register
   that sends field bytes also carries the rewriter's codeword, so the
   rewriter read data leaves the coprocessor through an eight-way select
   after that register, and this path into the rewriters is timed only in
   the whole design, which has not routed. The formal check of the whole
   datapath with the shared register did not finish within 25 minutes, so
   that change rests on the coprocessor and top-level testbenches.
4. **Per-port receive delays cover only the routed part of the clock
   insertion.** Each port's DELAYG cells are at DEL_VALUE 7 (`RX_DELAY` in
   rtl/top/hvc_top.sv), which the receive budget gives for the 0.250 ns that
   the SDF of seeds 15, 17 and 18 puts between each RXC input buffer and its
   clock buffer, the same on all four ports and seeds (doc/budgets.rst,
   section 2, runs/full-size-routed.md, section 10). The budget's PHY and board
   figures and its 25 ps DELAYG step stay assumed, and no data sheet figure is
   used. nextpnr gives the primary clock network no delay, so the network's
   part p of each RXC's insertion delay is open until a vendor timing analysis
   or a board measurement gives it. Since p only adds to the delay, the budget
   can give no port a smaller setting. The setup slack is 0.822 ns + p, but the
   hold slack of 0.810 ns - p is positive only while p is below 0.810 ns. On
   transmit, clk_tx and clk_tx90 have no routed difference at any port, so e
   is their skew s in the primary network, which is open and must lie between
   -0.8 and +0.6 ns (doc/budgets.rst, section 3).
5. **ASIC clock gating is simulated only in the subsystem.** The engine's
   thread pipeline runs on the gated clock, and its register slave, memories
   and descriptor queues run on clk_core outside the gate (specification,
   section 12.3). The clock gate testbench (tb/clock_gate, suite
   clock_gate_tb) runs hvc_subsystem with the ASIC cells, so the latch cell
   stops each engine's clock. It checks that the gate closes once every
   thread waits, that ENGINE_GATED_CYCLES then advances by exactly the
   cycles without a gated clock edge, that host accesses are answered with
   the gate closed and leave it closed, that a handed-over packet and a
   pending coprocessor response each open it, that it never closes with
   ENGINE_CONTROL bit 1 clear, and that core resets of 16 and 2 cycles clear
   the gated flops. Nine planted faults and a 1-cycle reset each fail their
   check. Memory writes are taken only while the engine is stopped, and then
   no thread waits for a packet and the gate is open, so with the gate
   closed they are checked only as refused accesses. The engine never
   requests the gate while a response is due, so the testbench holds its
   gate request high to show the response term. The register fabric runs
   with the ASIC slow divider and synchronizer in its own testbench
   (tb/fabric, suite fabric_tb, Icarus only, because two-state Verilator
   cannot show the unknown values). Not simulated with the ASIC cells are
   the rest of the top level (host bridge and reset control), test_enable,
   and any delay of the gated or slow clock, and the lint of scripts/lint.sh
   reads the ASIC cells only under hvc_subsystem, so the ASIC slow divider
   and synchronizer are not linted. The cells have zero delay, so the skew between clk_core and
   the gated clock and hold on the paths between the two parts are not
   checked.
   With the Debian Verilator 5.032 in /usr/bin instead of the 5.046 that CI
   puts first on the path, the packet checks fail because the engine stops
   after nine instructions, while the same testbench with the FPGA gate cell
   passes. The cause, which lies in how the derived gated clock is
   scheduled, was not traced.
6. **The CI pack run uses --timing-allow-fail.** It checks that the design
   places, routes and packs; timing is judged by `make pnr`, which has no
   allow-fail option and fails while the clocks are missed.
7. **Ten mid-header edits per packet show transmit gaps.** On the revised
   coprocessor rate_mid_edit sends every frame with ingress at line rate,
   but transmit gaps of up to 94 bytes put its egress at 842,734 to 843,360
   frames/s over the 2 ms window (99.8 to 99.9 %), which passes the rate
   report's limit of 99.5 % (runs/rate-revised.md section 5, commits 8c01dfa
   and 95f7246). The gaps were not traced, and runs longer than 2 ms were
   not made. On the first coprocessor the same case reached 68.3 %
   (runs/rate-mid-edit.md).
8. **One planted fault survives the check of its row** (tests/mutants.tsv,
    `make mutants`). M06 makes a RAM 1025 deep instead of 1024, which only
    adds an address bit that is always zero (equivalent), so M08 was drawn in
    its place, and it stays listed as a miss. M03 weakened the engine's
    discard term, which the run bit repair deleted, so its row left the table
    and M10 (seed 10, over the FPGA RTL list) was drawn in its place. M01,
    M02, M04, M05, M07, M08, M09 and M10 are caught. The engine's
    response-pending gate term is now redundant at the engine boundary,
    because a thread waiting for an answer is never idle, so a fault that
    weakens that term alone is not caught by the engine testbench either.
9. **Trace readout reaches its target only while no trace write is issued.**
    Case trace_readout_rate reads eight back-to-back 510-word blocks and
    checks blocks 2 to 7 against the readout target of the specification,
    section 10.6, which is the bytes on the pins plus 3 idle cycles per block.
    They took 12,489 clk_usb cycles against a target of 12,489 and a protocol
    bound of 12,477, or 58.80 MB/s of trace data. All eight blocks give 58.74
    MB/s, because the first waits once for its first SDRAM word (22 cycles
    from the frame's acceptance to its first data byte) and the last has no
    command behind it. A block that follows a trace write sends a request of
    its own and waits as long, so readout during a capture stays below the
    target (58.42 and 35.35 MB/s in all on cases trace_readout_64 and
    trace_readout_64_overload, reported, not checked). That a continued block
    sees every trace write issued before its command frame was complete rests
    on the synchronizer delay of the write notice. No committed test checks
    it, because the top-level readout check accepts the marker of a record
    not yet written and so would not see a stale word.
10. **Parts of trace capture are checked only partly or not at all.** The
    stall-threshold and bank-conflict triggers (cases trace_stall_trigger and
    trace_conflict_trigger) are checked by their rules on the records read
    back, and the records' stall, conflict and interlock fields are compared
    with the reference model's cycle-accurate mode (specification, section
    13.5). Both cases still depend on timing for where the trigger falls, so a
    change of the issue rules can move the trigger or leave it unmet;
    trace_conflict_trigger was given back-to-back ten-request traffic for the
    revised coprocessor for that reason. The ring wrap is checked in the trace unit's own testbench
    (tb/trace, suite trace_tb): its short tests deposit the write index near
    the end of the ring, and full_ring writes all 2,097,152 records once. After a
    memory reset (case trace_memory_reset), trace memory reads may time out
    with code 4 while the held-back records are written, which follows from
    the strict write priority but is not stated; the testbench accepts code 4
    only after the 200 us initialization. The record timestamp is compared
    with the cycle of its packet's RELEASE grant in the port log, counted from
    the first clk_core cycle after the core reset, and the testbench checks
    that CYCLE_LOW counts on that basis. A block read cut by a memory reset
    and a post-trigger count of 2,097,151 are not checked. The SDRAM model's
    drive level is rebuilt from the WRITE commands, so an early or late DQ
    enable is seen only by the model's read-to-write spacing check. The
    64-byte trace run with host readout (case trace_readout_64) leaves the
    simulated SDRAM enough bandwidth for writes and readout together, so
    only its variant with a refresh every 40 cycles (a setting chosen for
    the test, not a figure of the specification) shows that trace writes go
    ahead of readout. The readout rate of both is reported, not checked.
    The cycle model's hand-written log starved_rewriter reads window 0 one
    cycle before that window's release_valid, which the model does not
    check.
11. **The USB FIFO pins rest on assumed device and clock figures.** The
    inputs pass a DELAYG of 1.25 ns into input registers, and OE#, RD# and
    the data leave from output registers (doc/budgets.rst, section 5). WR#
    leaves from one LUT fed by the TXE# input register, so it is high on the
    edge after a refused byte and the byte behind it is never taken first.
    Its routed path w is 2.82 to 3.02 ns with the pin sequencer placed and
    routed alone on its pins (`make usb-pins` at commit 156d0fa, seeds 1 to
    4, runs/bridge-ooc.md section 10); the whole design has no routed w. The
    0.250 ns of usb_clkout from its input buffer is taken from the RXC pins,
    and p, the primary network's part of the insertion delay, is open, so the
    slacks of the budget hold only while p stays below 0.91 ns, the limit
    that WR# sets. Cases usb_write_pauses and usb_read_pauses give the USB
    device model random TXE# pauses of 2 to 9 edges and random one-edge RXF#
    pauses. Case usb_txe_one_edge puts TXE# high for one edge after each of
    the 42 byte positions of a READ_BLOCK response, and usb_txe_random draws
    TXE# at every edge. All four pass, and the last two fail on the RTL of
    e1784c3 with reordered bytes and a stopped link. The sweep covers one
    response shape on an idle link, and its pulses fall only on edges where
    WR# is low. Case usb_receive_full fails and is a listed miss: it
    queues command frames behind long responses and requires the 8-byte
    receive FIFO to fill, but the receiver takes a byte in every cycle of a
    frame and RD# rises about three edges after the closing flag, so host
    traffic fills at most 4 bytes. The room rule's full case, which keeps
    room for the byte in flight, is therefore not reached by any case, and a
    copy of the RTL without that term passes every case.
12. **The stopped-clock hold of the receive reset is checked only for
    stopped clocks.** The clock monitor's hold reaches each receive domain
    through a synchronizer on RXC, and a second hold 256 clk_core cycles
    later clears the domain asynchronously for a stopped RXC (clock and reset
    plan, section 5.2). The crossing report accepts that asynchronous clear
    by its row, and the top-level testbench checks at each rise that the
    domain is already in reset or RXC has stopped. The committed cases only
    stop RXC (cable_pull), so the branch with a running clock was seen only in
    a scratch case with port 1's RXC 3 % fast, where a planted early clear
    failed the check (runs/crossings.md). An RXC below about 0.8 MHz, with
    fewer than four edges in 5.12 us, can still be cleared asynchronously
    before the synchronized hold takes effect. A handshake source now shows
    not-ready during its reset and one cycle after it.
13. **The engine stop case restores the configuration word.** Case
    engine_stop writes a new MPLS label while engine 3 is stopped and writes
    the image value back before each start, so the reference model stays
    exact. That a changed label takes effect from the next frame, as the
    firmware documentation states, is not checked.
14. **Points of the documents found open and not yet closed.** A frame cut by
    a transmit reset gets trace action 0 (sent), which the specification,
    section 11.1, does not list. The trap list of section 5.1 leaves out a
    jump or branch to a bad target and running past the end of instruction
    memory, which trap in the RTL. Section 7.1 does not say that the PAUSE
    timer starts when the PAUSE is received, also during a frame in
    progress. Section 9 does not say that bytes before the first flag after
    power-on are ignored. The register tables of sections 8.4 and 8.6 have
    no introducing sentence.
15. **Some lint waivers are wider than a net.** The in-source PINCONNECTEMPTY
    waivers of hvc_port.sv, hvc_trace.sv, hvc_async_fifo.sv, hvc_sdram.sv and
    the ASIC hvc_slow_divider.sv cover their whole modules, so an input left
    empty there would not warn. The SYNCASYNCNET waivers of mem_reset and
    usb_reset name the ready flop of hvc_reset_control, but Verilator names
    one synchronous use per net, so a later synchronous use of either reset
    is hidden while that one exists (usb_reset is already a synchronous reset
    in the host bridge).
16. **A PLL loss clears the Gray pointers of the trace readout FIFO.** The
    FIFO's power_on_reset input includes the PLL lock and clears write_gray
    and read_gray asynchronously, while the USB side keeps running on
    usb_clkout with a domain reset that takes reset_n alone. The USB side can
    then see the write pointer fall to 0 against a read position that was
    not cleared and fetch stale entries until the FIFO's reset handshake
    clears it. This follows from reading hvc_async_fifo.sv and hvc_top.sv and
    is not simulated, and the crossing report does not check the power-on
    reset row.
17. **The engine's instruction set is checked only as far as the test
    programs use it.** The top-level cases compare every frame and every
    engine's instruction count with the reference model, so an instruction
    is checked once some program executes it. Case engine_stores executes
    SB, SH and SW in every byte lane and the store encodings that must trap
    (funct3 011 to 111, a misaligned half, a misaligned word and a word
    above the data memory). No program executes LB, LH, LBU, LHU, SLTI,
    SLTIU, XORI, ORI, SRAI, SLL, SLT, SLTU, XOR, SRL, SRA, BLT, BGE, BGEU,
    JAL or JALR with a link register, FENCE, ECALL or EBREAK, or an illegal
    encoding of any other major opcode, so a decode or execute fault in
    those is not seen by any test (count of the `objdump -d` listings of
    firmware/ and tests/cases/top/ at commit 0c6a5fd).
