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
run and are reported as known misses; each is in the known issues below. On
this machine a clean run took 16 minutes (commit 66fc081) with the pack
suite's place and route bounded at 10 minutes (`PNR_SECONDS`). The bound is
that short because the full-size routing runs of the whole design take hours
(known issue 1), and the pack steps stay listed misses until it routes within
CI's time. The tools are yosys (with read_slang),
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
| Whole design at full size (4 ports, 4 engines of 8 threads, 8 ECC banks, trace, SDRAM, host bridge) | built | RTL complete at HEAD, host readout of trace memory included |
| Top-level CI set against the reference model | 26 of 27 pass, one listed miss (trace_readout_rate) | top_tb suite of `make test`, clean clone of 66fc081 |
| `make test` from a clean clone with an empty HOME | 318 passed, 0 failed, 7 known misses | commit 66fc081, 15 minutes 46 seconds, most of it the pack suite's synthesis and bounded place and route |
| Coprocessor testbench, both cell libraries | 95 of 95 pass | coproc_tb suite, same run |
| Counter file testbench | 67 of 67 pass | counter_tb suite, same run |
| Reference model known-answer tests | 77 of 77 pass, 22 of them for the 64-bit word of the bank revision | model_tests suite, same run |
| Four ports at line rate, 128-byte frames, ten requests per packet | met in RTL simulation | 844,595 frames/s per port, runs/rate-ten-request.md (`make rate`, commit 88e7984) |
| Four ports at line rate, ten mid-header edits per packet | met from the 14th frame on | 844,595 frames/s per port after one start-up step, 99.9 % over the whole run, runs/rate-mid-edit.md (commit ecf509e) |
| Window protocol and pipeline model checks | pass, no deadlock | runs/model-check.md (`make model`) |
| Line coverage of the RTL by the CI set | 94.2 % against 90 % | runs/coverage.md section 7 (`make coverage`, commit 3435d3e) |
| Netlist smoke test | pass at 82dc490 | runs/gate.md (`make gate`, netlist of 82dc490); not rerun on later commits, except once on the transmit FIFO change before it was merged |
| Four-state reset run (Icarus) | pass | 6 passed, 0 failed, runs/xcheck.md (`make xcheck`, commit be5817d), and again at commit 3435d3e |
| Planted faults caught | 6 of 8 (RTL, constraint and flow setting among them) | mutants suite, same run; two survivors listed |
| Pinout legal on CABGA554 | pass, 20 checks | pins suite, same run |
| Port clocks out of context with a third of margin | met | clk_tx 178 to 184 MHz, receive clock 183 to 198 MHz on seeds 1 to 3 against 167 MHz (runs/port-ooc.md section 9) |
| Trace readout rate | 58.26 MB/s against 59.2 MB/s | case trace_readout_rate, top_tb suite at commit 1b80cad; listed miss |
| Whole design placed and routed | not met | best router2 figure 11,036 overused wires, runs/full-size-routability.md section 8; exploration netlists with a narrowed coprocessor route (section 9) |
| Closure at 50 MHz and every other clock | not met | see the known issues |

## Known issues

Each missed target, failing test and unbuilt part is listed with its reason.

1. **The whole design has not yet been placed and routed to the end.**
   The design now packs into 59,522 of the device's 83,640 LUT sites (71 %,
   nextpnr's TRELLIS_COMB for the RTL of commit c1d9c6e) against the plan's
   58 %. The coprocessor alone takes about 25,300 LUT equivalents (LUT4, two
   per CCU2C, four per DPR16X4, commit fe4b8f7, runs/coproc-ooc.md section
   10) against a plan of 9,000 LUTs, because of the 1,024-bit slot datapath
   of the 128-bit banks that DR-13 chose and the per-thread scheduling
   state. Three lines of attempts missed: placement and routing settings
   (wide-LUT mapping, placement without timing weights, the heap placer,
   router1 left running for up to 2.7 hours, router2 with its default and
   its alternate weights), three floorplans of the bank EBRs, and area and
   placement cuts (about 9,000 LUT sites, and the small memories taken out
   of block RAM again, which shortened the placements by 11 to 26 %). The
   best figures are router2's 11,141 overused wires after pass 63 with its
   alternate weights (the RTL of commit c1d9c6e, seed 1) and router1's
   69,252 arcs still to route after 9,553 s (commit ecf509e, seed 1), both
   falling too slowly to finish (runs/full-size-routability.md section 7).
   A longer router2 run of the same placement (netlist of commit a0c7cac,
   seed 1) reached 11,036 at pass 92, and the heap placer with a lower
   placement density left about 2.4 times as many overused wires at pass 16
   (section 8).
   The congestion maps put the overload in the coprocessor's nets, most of
   all the corrected bank words, and a second register of those words made
   one seed worse. Exploration netlists that clear part of the slot datapath
   (section 9, commit 8e14f9f with uncommitted edits) show its width as the
   main cause: with half of it router2 stalls between 573 and 1,561
   overused wires, and with a quarter of it and a lowest-index grant in
   place of the age matrix the whole design routes (1,098 iterations, 28
   minutes). What then remains sits in the scheduler and the thread state.
   The coprocessor now has the plan's 64-bit words in 72-bit banks (DR-18,
   specification section 4), which halves the slot datapath, and the
   model, the coprocessor testbench and top_tb follow it. Two
   exactly oldest-first arbiters with less wiring (a copy of the age order
   in every row, and a contest in two levels) did not route better and were
   not kept, so the age matrix's order state is the scheduler's next cut.
   The port regions of constraints/hvc_floorplan.py keep each port's MACs
   beside its pins (section 9.2). Until the design routes, the CI pack suite's steps place_route,
   timing_report, crossings and pack are listed misses.
2. **No clock is closed on the full device.** The placement estimates of
   netlist n2 (the RTL of commit c1d9c6e, seed 1) are clk_core 41.26 MHz,
   clk_tx 62.84 MHz, clk_mem 93.20 MHz and the receive clocks 109.93 to
   151.24 MHz, against 50, 125, 100 and 125 MHz. The routed exploration
   netlists (runs/full-size-routability.md section 9.1) carry the design's
   own shell, so their shell clocks stand for the full design. On run qprio
   (seed 1) clk_tx reached 92.88 MHz, limited by the route of the single
   transmit reset flop to a far port, which is why the port alone meets 178
   to 184 MHz (runs/port-ooc.md section 9). Copies of that flop (commit
   b4bdce0) only moved the long route in front of them, and commit e435ed5
   retimes the reset through a flop in each port instead. On run qptx-s1
   clk_tx reached 88.61 MHz, limited by port 0's transmit state logic, which
   the placer had spread over about 50 columns, and eth1_rxc failed at
   121.77 MHz for the same reason. With the port regions of
   constraints/hvc_floorplan.py (run qpreg, section 9.2) every receive clock
   met (134.84 to 161.32 MHz), clk_tx reached 106.71 MHz, clk_mem 124.69 MHz
   and usb_clkout 65.32 MHz. The netlist with the port reset flop of
   e435ed5 came within 52 to 67 overused wires on three seeds without
   finishing, so that commit's clk_tx figure is still open. clk_core stayed
   at 35.01 to 37.81 MHz on these runs, limited by an engine's request
   thread crossing the
   device (about 7 ns) into the coprocessor's push, descriptor and interlock
   logic in the same cycle (doc/design_review.rst, section 2).
   The coprocessor alone reaches 56.3 MHz at best out of context against its
   67 MHz target (run d1, seed 1, router1, a working-tree state before
   commit 20eed24, runs/coproc-ooc.md). The current coprocessor RTL routes
   alone at 49.73 MHz (`flow/coproc_ooc.sh cur 1 -nowidelut`, commit
   a0c7cac, seed 1, runs/coproc-ooc.md section 11), with its critical path in
   the loop from grant to eligibility. Hold and the four seeds of the
   release have not been run.
3. **The Murphi models were written alongside the RTL, not before it.** They
   pass, and their counterexamples are tests, but the order the requirements
   ask for was not kept.
4. **Per-port receive delays are not set.** Every DELAYG is at 0 because the
   per-port receive budgets need the routed clock insertion delays.
5. **The PHY interrupt pins are not used.**
6. **ASIC clock gating of the engines is partial.** The engine has one clock
   port, so with the ASIC cells its host register port sits behind the gate,
   which is held open during host accesses, and ENGINE_GATED_CYCLES reads 0.
7. **The crossing report has not been run on the routed design itself.** It
   ran once on the routed exploration netlist qptx-s1, whose shell and
   crossings are the design's own (runs/full-size-routability.md section
   9.1): 204 crossing buses, 14 of them Gray pointers, none over its bound,
   the largest Gray delay 1.816 ns against 8 ns.
8. **The CI pack run uses --timing-allow-fail.** It checks that the design
   places, routes and packs; timing is judged by `make pnr`, which has no
   allow-fail option and fails while the clocks are missed.
9. **Not run at a release level:** the 64-byte and 1518-byte cases at line
   rate. The mid-header edit run reaches line rate only after a start-up
   step of 1.3 to 1.9 us on every port (runs/rate-mid-edit.md), so its
   whole-run figure is 99.9 %.
10. **Two planted faults survive the checks** (tests/mutants.tsv, `make
    mutants`). M03 weakens the engine's response-pending gate term, which the
    subsystem masks by forcing the gate open while a response is valid. M06
    makes a RAM 1025 deep instead of 1024, which only adds an address bit
    that is always zero (equivalent), so M08 was drawn in its place. Both
    stay listed as misses. M01, M02, M04, M05, M07 and M08 are caught (M01 by
    the case pause_port_mac, M07 by zero_length_header, M08 by every case,
    because no receive domain becomes ready after power-on).
11. **Trace readout stays below the specification's figure** (case
    trace_readout_rate, a listed miss). A READ_BLOCK of trace memory now
    streams, with the status and count done after the data (specification,
    section 9), and eight back-to-back 510-word blocks deliver 58.26 MB/s of
    trace data at the top level against 59.2 MB/s (section 10.6, top_tb
    suite at commit 1b80cad). The 59.2 MB/s counts the response frames alone (2,040
    data bytes in about 2,066 wire bytes). The USB data pins also carry each
    READ_BLOCK command frame (13 wire bytes), so no bridge under this
    protocol exceeds 2,040 / 2,079 x 60 = 58.9 MB/s, and the two figures
    contradict each other. The bridge loses about 50 clk_usb cycles per block
    to the command frame, its decode and the first SDRAM word. The check
    keeps the specification's 59.2 MB/s.
12. **Trace capture is checked at the top level without ring wrap, stall or
    bank-conflict triggers, or a memory reset during capture.** The cases
    trace_capture and trace_trigger run the SDRAM model on the pins and
    compare every record read back with the reference model. The SDRAM
    model's drive level is rebuilt from the WRITE commands, so an early or
    late DQ enable is seen only by the model's read-to-write spacing check.
13. **One transmit FIFO path is not exercised by any case.** The transmit
    FIFO reads its EBR through the output register (runs/port-ooc.md section
    9), and a planted fault in the array stage's enable that only matters for
    frames of three words (12 bytes) or fewer into the transmit FIFO was not
    caught by the four cases it was run against, because no case sends such a
    frame.
