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
this machine a clean run took 15 minutes (commit f74f706, with no other
run on the machine) with the pack suite's place and route
bounded at 10 minutes (`PNR_SECONDS`). The bound is that short because the full-size routing runs of the whole design take hours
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
| Whole design at full size (4 ports, 4 engines of 8 threads, 8 ECC banks of 256 x 72 bits, trace, SDRAM, host bridge) | built | RTL complete at HEAD, host readout of trace memory included |
| Top-level CI set against the reference model | 30 of 31 pass, one listed miss (trace_readout_rate) | top_tb suite of `make test`, clean clone of f74f706 |
| `make test` from a clean clone with an empty HOME | 349 passed, 0 failed, 8 known misses | commit f74f706, 15 minutes 13 seconds with no other run on the machine, most of it the pack suite's synthesis and bounded place and route |
| Coprocessor testbench, both cell libraries | 123 of 123 pass | coproc_tb suite, same run |
| Counter file testbench | 67 of 67 pass | counter_tb suite, same run |
| Trace unit testbench, ring wrap and the whole ring | 6 of 6 pass | trace_tb suite, same run |
| Hold report checked on its own cases | 4 of 4 pass | hold suite, same run |
| Reference model known-answer tests | 66 of 66 pass | model_tests suite, same run |
| Four ports at line rate, 128-byte frames, ten requests per packet | met in RTL simulation | 844,595 frames/s per port, runs/rate-ten-request.md (`make rate`, commit 88e7984, and again on the 64-bit banks, commit ebc9018) |
| Four ports at line rate, ten mid-header edits per packet | not met, the limit listed by DR-06 | 576,393 to 576,622 frames/s per port (68.2 to 68.3 %) at 15 slots per packet, runs/rate-mid-edit.md section 2 (commit ebc9018) |
| Window protocol and pipeline model checks | pass, no deadlock | runs/model-check.md (`make model`) |
| Line coverage of the RTL by the CI set | 94.8 % against 90 % | runs/coverage.md section 10 (`make coverage`, commit a9baed2) |
| Netlist smoke test | pass | runs/gate.md section 9 (`make gate`, netlist of commit a9baed2) |
| Four-state reset run (Icarus) | pass | 6 passed, 0 failed, runs/xcheck.md section 8 (`make xcheck`, commit a9baed2) |
| Planted faults caught | 6 of 8 (RTL, constraint and flow setting among them) | mutants suite of the `make test` run above; two survivors listed |
| Pinout legal on CABGA554 | pass, 20 checks | pins suite, same run |
| Port clocks out of context with a third of margin | met | clk_tx 178 to 184 MHz, receive clock 183 to 198 MHz on seeds 1 to 3 against 167 MHz (runs/port-ooc.md section 9) |
| Coprocessor out of context at 67 MHz | not met | 41.98 MHz, runs/coproc-ooc.md section 5 (`flow/coproc_ooc.sh store 1 -nowidelut`, coprocessor of commit 5bf2e26, seed 1); 43.10 MHz on b636799 (section 5) |
| Trace readout rate | 58.26 MB/s against 59.2 MB/s | case trace_readout_rate, top_tb suite at commit 1b80cad; listed miss |
| Whole design placed and routed | met on the committed seed | netlist of `make pnr-input` at a9baed2 (the present RTL and flow), seed 1, routed at router2 pass 1,330 with the pnr target's command, and packed by ecppack (runs/full-size-routed.md section 11); earlier, seeds 15, 17 and 18 of 18 tried on the netlist of 5bf2e26 (sections 1 and 5) |
| Hold on same-clock paths | met, without clock skew | worst 0.394 ns, none negative over 83,270 checks on seed 1 of a9baed2 (`scripts/hold_report.py`, runs/full-size-routed.md section 11); 0.228 ns on seed 17 of 5bf2e26 (section 4) |
| Clock crossings bounded in the routed delays | met | 183 buses, 0 over bound, largest Gray delay 2.469 ns against 8 ns on seed 1 of a9baed2 (`scripts/crossing_report.py`, runs/full-size-routed.md section 11) |
| Closure at 50 MHz and every other clock | not met | seed 1 of a9baed2: clk_core 34.38 MHz, clk_mem 84.08 MHz and clk_tx 124.39 MHz missed, the receive clocks and usb_clkout met (runs/full-size-routed.md section 11); on the 5bf2e26 seeds clk_core reached 35.57 to 36.56 MHz (section 3) |

## Known issues

Each missed target, failing test and unbuilt part is listed with its reason.

1. **The whole design routes only on some seeds, and not within CI's time.**
   The netlist of commit a9baed2 packs into 54,356 of the device's 83,640
   LUT sites (65 %, nextpnr's TRELLIS_COMB) against the plan's 58 %.
   `scripts/unit_use.py` puts 21,186 LUTs in the coprocessor against a plan
   of 9,000, and 52,296 in the whole design against 48,200. The design uses
   149 of the 208 EBR against the plan's 138, because the coprocessor keeps
   its request stores and packet statistics in 10 EBR beyond its 16 for the
   banks and the MACs use 84 against 80. The committed seed 1 of that netlist
   routed at router2 pass 1,330 (63 minutes of routing beside eight other
   runs), and the other seeds tried on it were stopped unrouted
   (runs/full-size-routed.md section 11). On the netlist of 5bf2e26, 3 of
   18 seeds routed (sections 1 and 5). The road there, with every setting,
   placement and area cut tried, is in runs/full-size-routability.md. The CI
   pack suite bounds place and route at 10 minutes, so its steps
   place_route, timing_report, hold, crossings and pack stay listed misses.
2. **No seed closes every clock.** On the committed seed 1 of a9baed2
   clk_core reaches 34.38 MHz against 50 MHz, clk_mem 84.08 MHz against 100
   and clk_tx 124.39 MHz against 125, and the receive clocks and usb_clkout
   meet (runs/full-size-routed.md section 11). On the three routed seeds of
   5bf2e26 clk_core reached 35.57 to 36.56 MHz (section 3). The clk_core
   paths, 27.4 to 29.1 ns with 83 to 86 % routing, are the coprocessor's two
   loops that the design review keeps open (doc/design_review.rst, section
   2): the description of a request pushed by an engine in the push cycle,
   and the description of a head reaching every thread's eligibility flop in
   the same cycle. The coprocessor alone reaches 41.98 MHz against its 67 MHz
   target on the same loops (`flow/coproc_ooc.sh store 1 -nowidelut`,
   coprocessor of commit 5bf2e26, seed 1, runs/coproc-ooc.md section 5).
   Two timing explorations of the loops were not kept: reading the queue
   memory a cycle earlier gave 40.98 MHz (section 6), and a timing-only
   netlist with the description's results registered gave 46.46 MHz, with
   the description of a pushed request then critical (section 6). The
   clk_mem miss is the trace record FIFO's read-side advance, placed far from
   the SDRAM sequencer (5.34 ns of one route), and the clk_tx miss of 0.04 ns
   lies inside a transmit MAC. The transmit MAC's own reset flop and the
   bridge receiver's registered count flags removed the clk_tx and usb_clkout
   paths of the 5bf2e26 seeds. Hold is reported by `scripts/hold_report.py`
   from nextpnr's SDF over same-clock paths with no clock skew, which
   nextpnr does not model for the global nets; the worst on the routed seeds
   is 0.228 ns (runs/full-size-routed.md section 4).
3. **The Murphi models were written alongside the RTL, not before it.** They
   pass, and their counterexamples are tests, but the order the requirements
   ask for was not kept.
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
5. **ASIC clock gating of the engines is partial.** The engine has one clock
   port, so with the ASIC cells its host register port sits behind the gate,
   which is held open during host accesses, and ENGINE_GATED_CYCLES reads 0.
6. **The CI pack run uses --timing-allow-fail.** It checks that the design
   places, routes and packs; timing is judged by `make pnr`, which has no
   allow-fail option and fails while the clocks are missed.
7. **Ten mid-header edits per packet reach 68.3 % of line rate.** With
   64-bit words the mid_edit program takes 15 slots per packet, and the
   full-length run on all four ports sent 576,393 to 576,622 frames/s per
   port with the store's PAUSE holding ingress back and no frame lost
   (runs/rate-mid-edit.md sections 2 and 3, commit ebc9018). Slots
   were granted in 69 % of the cycles, and the loader and rewriter waits
   behind the two-slot edits rose to 68 per packet. This is the limit that
   the plan lists for the move-based window (DR-06). The 64-byte and
   1518-byte cases have not been run at line rate.
8. **Two planted faults survive the checks** (tests/mutants.tsv, `make
    mutants`). M03 weakens the engine's response-pending gate term, which the
    subsystem masks by forcing the gate open while a response is valid. M06
    makes a RAM 1025 deep instead of 1024, which only adds an address bit
    that is always zero (equivalent), so M08 was drawn in its place. Both
    stay listed as misses. M01, M02, M04, M05, M07 and M08 are caught (M01 by
    the case pause_port_mac, M07 by zero_length_header, M08 by every case,
    because no receive domain becomes ready after power-on).
9. **Trace readout stays below the specification's figure** (case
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
10. **Parts of trace capture are checked only partly or not at all.** The
    stall-threshold and bank-conflict triggers (cases trace_stall_trigger and
    trace_conflict_trigger) are checked by their rules on the records read
    back, because the reference model gives no stall or conflict counts. Both
    cases depend on the RTL's timing (the threshold of 95 stall cycles is first
    met at record 70, the first conflict is in record 23), so a timing change
    can move the trigger or leave it unmet, and the case then needs new
    settings. The ring wrap is checked in the trace unit's own testbench
    (tb/trace, suite trace_tb): its short tests deposit the write index near
    the end of the ring, and full_ring writes all 2,097,152 records once. After a
    memory reset (case trace_memory_reset), trace memory reads may time out
    with code 4 while the held-back records are written, which follows from
    the strict write priority but is not stated; the testbench accepts code 4
    only after the 200 us initialization. A block read cut by a memory reset,
    a post-trigger count of 2,097,151 and the record timestamp are not
    checked. The SDRAM model's drive level is rebuilt from the WRITE commands,
    so an early or late DQ enable is seen only by the model's read-to-write
    spacing check.
