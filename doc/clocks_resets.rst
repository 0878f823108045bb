..
   ============================================================================
   clocks_resets.rst
   Clock, reset and clock crossing plan of hvc_top
   ============================================================================

=====================================================
mardin-hvc header-vector subsystem: clocks and resets
=====================================================

1. Design
=========

One EHXPLLL derives the core, transmit and memory clocks from the 25 MHz
oscillator. Each port's receive clock comes from its PHY, and the host bridge
runs on the USB FIFO's own clock. Every domain has its own reset, released on
its own clock. Every signal that passes between domains goes through one of
three structures: an asynchronous FIFO with Gray-coded pointers, a four-phase
handshake with held data, or a two-flop synchronizer on a single level or
toggle. The behaviour of each domain reset is given in the specification,
section 3.

2. Clocks
=========

The clocks are given in the following table.

===========  =========  ========  ============================  ==========================================
Clock        Frequency  Period    Source                        Logic
===========  =========  ========  ============================  ==========================================
clk_core     50 MHz     20 ns     PLL CLKOS2                    subsystem, loaders, rewriters, packet
                                                                stores, trace unit, register bus, MDIO
clk_tx       125 MHz    8 ns      PLL CLKOP                     four transmitters, transmit FIFO read sides
clk_tx90     125 MHz    8 ns      PLL CLKOS, 90 degrees         forwarded TXC of the four ports
clk_rx n     125 MHz    8 ns      ethN_rxc on PCLKT pin         receive MAC n, receive FIFO write side
clk_mem      100 MHz    10 ns     PLL CLKOS3                    SDRAM controller, record FIFO read side,
                                                                readout
clk_usb      60 MHz     16.67 ns  usb_clkout on PCLKT1_0        host bridge
===========  =========  ========  ============================  ==========================================

The clocks from the PLL share one VCO, but no path between them is timed as
synchronous. Every signal between two clocks crosses through one of the
structures of section 6, exactly as between unrelated clocks.

3. PLL
======

clk25 enters on ULC_GPLL1T_IN, the dedicated input of the upper-left EHXPLLL
(rtl/top/hvc_pll.sv). The feedback is taken from CLKOP. The VCO runs at
25 MHz x CLKFB_DIV x CLKOP_DIV / CLKI_DIV = 25 x 5 x 4 / 1 = 500 MHz, and each
output divides it. The PLL settings are given in the following table.

=======  =======  =======  ======  =========  ========
Output   Divider  Output   CPHASE  Phase      Clock
=======  =======  =======  ======  =========  ========
CLKOP    4        125 MHz  1       0          clk_tx
CLKOS    4        125 MHz  2       90 deg     clk_tx90
CLKOS2   10       50 MHz   1       0          clk_core
CLKOS3   5        100 MHz  1       0          clk_mem
=======  =======  =======  ======  =========  ========

CLKOS has the same divider as CLKOP and one more VCO period of coarse phase
(2 ns), which is 90 degrees of 125 MHz. The other outputs keep CLKOP's coarse
phase, so their edges are aligned with clk_tx at the VCO. The PLL's LOCK output
is part of the power-on reset of every domain that it clocks.

4. Clock gates and the slow clock
=================================

The ASIC gates each engine's clock and runs the configuration and statistics
logic on a divide-by-two clock, which is clk_core through a clock gate enabled
in every second cycle. That gate stays open during a reset, so the slow flops
see every clk_core edge and take their synchronous reset. The FPGA version of the cell library passes
clk_core through both cells and gives a clock enable instead: the gate's
enable, and slow_phase, which is high in every second cycle. Every flop behind
a gate or on the slow clock takes that enable, and the ASIC version ties it
high. The engine's register slave, memories and descriptor queues stay on
clk_core outside its gate (specification, section 12.3). A port of the slow logic receives slow_phase at its boundary, so the fast
side knows in which cycle the slow side samples. Every path therefore stays
single-cycle at 50 MHz, and no multicycle constraint is used.

5. Resets
=========

5.1 Sources
-----------

The reset sources of each domain are given in the following table. Power-on
reset is reset_n low or the PLL not locked. The USB domain does not depend on
the PLL and takes reset_n alone.

==========  ===========================  ==================  ==========================
Domain      Power-on source              BRIDGE_RESET bit    Other source
==========  ===========================  ==================  ==========================
clk_core    reset_n low or PLL unlocked  0                   none
clk_tx      reset_n low or PLL unlocked  1                   none
clk_mem     reset_n low or PLL unlocked  2                   none
clk_rx n    reset_n low or PLL unlocked  3 + n               clock monitor of port n
clk_usb     reset_n low                  none                none
==========  ===========================  ==================  ==========================

5.2 Reset control
-----------------

Each domain's reset control (rtl/top/hvc_reset_control.sv, and
rtl/port/hvc_port_rx_reset.sv for a receive domain) asserts the domain reset
asynchronously on power-on reset. It releases it through a two-flop chain and
one output flop, so the reset ends at the third rising edge of the domain clock
after the power-on source ends (the second for a receive domain, which has no
output flop). The ready level is a flop of the inverted reset, so it rises one
cycle after the reset ends and falls one cycle after a host pulse starts (at
once on power-on reset).

A host pulse arrives as a toggle from the USB domain, which passes a two-flop
synchronizer. The first edge of the synchronized toggle starts a pulse of 16
cycles of the domain clock, driven from a flop so that it never glitches. A
receive domain's pulse waits in its synchronizer while RXC is absent and
follows when the clock returns.

The clock monitor's hold passes a two-flop synchronizer on RXC and puts the
receive domain in reset on an RXC edge. An asynchronous clear from clk_core
could land just ahead of an RXC edge and tear flops that the reset leaves
alone, such as the receive FIFO's published pointer. Because RXC may be
stopped, a second hold rises 256 clk_core cycles (5.12 us) after the loss and
asserts the reset asynchronously. A running RXC of 2.5 MHz or more is in reset
through the synchronized hold by then, so the asynchronous clear changes no
flop, and the top-level testbench checks at every rise of the second hold
that the domain is already in reset or that RXC has stopped. The reset is
released on RXC after both holds end.

Each port takes the clk_tx reset through a flop of its own
(rtl/port/hvc_port.sv), because one flop cannot reach all four ports within
a clk_tx cycle, so a port's transmit side enters and leaves reset one cycle
after the domain's reset flop, in the same cycle as the ready level changes.
Power-on reset sets this flop asynchronously.

Each transmitter passes that reset through one more flop
(rtl/port/hvc_port_tx_mac.sv), which holds the reset back while a frame is on
the line. A host pulse therefore reaches the transmitter's flops only after the
frame in progress has been ended with TX_ER and its last byte has left the
output register, at most 8 cycles after the pulse starts (7 after it reaches
the port). The flop releases the
transmitter one cycle after the domain reset ends, before the transmit FIFO can
become ready again. Power-on reset sets this flop asynchronously.

The RXC prescalers are reset only at power-on. The PLL and the reset controls
themselves have no other reset.

6. Clock crossings
==================

Every clock crossing is given in the following table. The bound applies to the
routed design. A Gray pointer bus is bounded in routed delay and in skew
between its bits by the smaller of its two clock periods. Held data of a
handshake is bounded in routed delay by the destination period, so it has
settled before the request has passed the destination's synchronizer. A single
level or toggle goes from one source flop straight into the first synchronizer
flop, with no logic between. The crossing report of section 7 matches every
crossing of the netlist to one of these rows by its title. The last column
gives the worst routed figure from the crossing report of the routed run, and
it stays open until that run exists. The rows of the port unit are taken from
the port's run record once it exists.

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 16 14 14

   * - Crossing
     - From, to
     - What crosses
     - Structure
     - Bound
     - Routed figure
   * - Receive FIFO of port n
     - clk_rx n, clk_core
     - 32-bit frame words and a status word per frame (1024 entries)
     - FIFO, Gray write pointer published at frame ends, Gray read pointer
     - 8 ns delay and skew on each pointer
     - open
   * - Transmit FIFO of port n
     - clk_core, clk_tx
     - 32-bit words with byte count and last flag (1024 entries)
     - FIFO, Gray pointers
     - 8 ns delay and skew on each pointer
     - open
   * - FIFO reset request and acknowledge (receive and transmit FIFOs)
     - both directions of each FIFO
     - one request and one acknowledge level per side
     - two-flop synchronizer per level
     - single flop to synchronizer
     - open
   * - Received PAUSE of port n
     - clk_rx n, clk_tx
     - 16-bit quanta
     - four-phase handshake, held data
     - 8 ns data delay
     - open
   * - MAC address of port n
     - clk_core, clk_tx
     - 48-bit address
     - four-phase handshake, held data
     - 8 ns data delay
     - open
   * - Port controls and PAUSE request of port n
     - clk_core, clk_tx
     - link up, transmit enable, honour PAUSE, PAUSE request levels
     - two-flop synchronizer per level
     - single flop to synchronizer
     - open
   * - Receive enable of port n
     - clk_core, clk_rx n
     - one level
     - two-flop synchronizer
     - single flop to synchronizer
     - open
   * - Transmit counters of port n
     - clk_tx, clk_core
     - six 32-bit counters
     - four-phase handshake, held snapshot
     - 20 ns data delay
     - open
   * - Receive counter of port n
     - clk_rx n, clk_core
     - PORT_RX_DROP_NOT_READY
     - four-phase handshake, held snapshot
     - 20 ns data delay
     - open
   * - Clock monitor of port n
     - clk_rx n, clk_core
     - prescaler top bit, in-frame level
     - two-flop synchronizer per level
     - single flop to synchronizer
     - open
   * - Clock-loss hold of port n
     - clk_core, clk_rx n
     - hold level, which puts the receive domain in reset on an RXC edge
     - two-flop synchronizer
     - single flop to synchronizer
     - open
   * - Stopped-clock hold of port n
     - clk_core, clk_rx n
     - hold level 256 clk_core cycles after the loss, for a stopped RXC
     - asynchronous reset assertion, release on RXC
     - none (asynchronous, after the synchronized hold)
     - not applicable
   * - Record FIFO
     - clk_core, clk_mem
     - 128-bit records with their ring index (512 entries)
     - FIFO, Gray pointers
     - 10 ns delay and skew on each pointer
     - open
   * - Trace readout request
     - clk_usb, clk_mem
     - address and word count
     - four-phase handshake, held data
     - 10 ns data delay
     - open
   * - Trace readout FIFO
     - clk_mem, clk_usb
     - 32-bit words of trace memory
     - FIFO, Gray pointers
     - 10 ns delay and skew on each pointer
     - open
   * - Trace write notice
     - clk_mem, clk_usb
     - low bit of the write burst count, toggled at least 70 ns apart
     - two-flop synchronizer
     - single flop to synchronizer
     - open
   * - SDRAM initialization done
     - clk_mem, clk_usb
     - initialization done level (SDRAM_STATUS bit 0), which gates the
       readout's ready
     - two-flop synchronizer
     - single flop to synchronizer
     - open
   * - SDRAM settings
     - clk_core, clk_mem
     - SDRAM_REFRESH_INTERVAL, SDRAM_TIMING
     - four-phase handshake, held data
     - 10 ns data delay
     - open
   * - SDRAM status and counters
     - clk_mem, clk_core
     - SDRAM_STATUS and four counters
     - four-phase handshake, held snapshot
     - 20 ns data delay
     - open
   * - Register access
     - clk_usb, clk_core
     - request level with held write flag, address and write data
     - four-phase handshake, held data
     - 20 ns data delay
     - open
   * - Register access response
     - clk_core, clk_usb
     - acknowledge level with held read data and code
     - four-phase handshake, held data
     - 16.67 ns data delay
     - open
   * - Domain ready levels
     - clk_core, clk_tx and clk_mem, clk_usb
     - seven ready levels (a receive domain's level is its receive FIFO's
       read-side ready, on clk_core)
     - two-flop synchronizer per level
     - single flop to synchronizer
     - open
   * - Host reset requests
     - clk_usb, each domain
     - seven toggles
     - two-flop synchronizer per toggle
     - single flop to synchronizer
     - open
   * - Attention
     - clk_core, clk_usb
     - attention level
     - two-flop synchronizer
     - single flop to synchronizer
     - open
   * - Power-on reset
     - reset_n and PLL lock, every domain
     - reset level
     - asynchronous assertion, release through a two-flop chain
     - none (asynchronous)
     - not applicable
   * - MDIO input
     - pin, clk_core
     - MDIO data from a PHY
     - two-flop synchronizer
     - none (sampled 360 ns after launch)
     - not applicable
   * - PHY interrupt of port n
     - pin, clk_core
     - interrupt level from the PHY
     - two-flop synchronizer
     - none (asynchronous)
     - not applicable

A FIFO's storage is written on one clock and read on the other. The pointer
discipline keeps every read at least one synchronizer delay behind the write of
the same entry, so the storage needs no bound of its own.

7. Crossing report
==================

nextpnr has no false-path support, so the crossing paths are not cut from its
timing analysis by constraints. They are judged by the crossing report
(scripts/crossing_report.py) instead, which holds a pattern table keyed by the
row titles of section 6.

7.1 Netlist check
-----------------

The netlist check reads the synthesized netlist (build/synth/hvc_top.json).
Every flop, block RAM port, LUT RAM write port and I/O register is given the
clock that its clock pin traces back to, which is a PLL output of section 3 or
the ethN_rxc or usb_clkout pin. Every path from such a cell through
combinational cells into a cell of another clock is a crossing, and so is every
block RAM that is written on one clock and read on another. Each crossing is
matched by the names of its source and destination to exactly one row, whose
clocks it must join in one direction or the other. An asynchronous clear
driven from a flop of another clock is a crossing as well, because it changes
the flops that it clears at a time of that clock, and a flop of their own clock
that it does not clear could sample the change. The only row that allows one
is the stopped-clock hold, which asserts only once a running RXC is in reset
through the synchronized hold (section 5.2). That order is checked by the
top-level testbench, not by the report.

The checks of the netlist are given in the following table.

=======  ====================================================================
Check    Fails on
=======  ====================================================================
plan     a row title of the report that is not in section 6, or the reverse
clocks   a clock pin that reaches no clock of section 2, or an unknown cell
matched  a crossing that matches no row, more than one, or a row of other
         clocks
direct   a level, toggle or Gray pointer bit that does not go from one source
         flop straight into the data input of the first synchronizer flop
=======  ====================================================================

The check runs as `make crossings` and as the crossings suite of `make test`,
which takes its netlist from the same synthesis as the pack suite. It takes
about 13 s after synthesis on the whole design.

7.2 Routed check
----------------

After each place and route of `make pnr` and of the CI pack suite, the report
reads nextpnr's detailed timing report together with the netlist that was
routed (build/pnr-input/hvc_top.json). Every crossing of that netlist that
belongs to a Gray pointer or held data row takes the largest arrival time that
nextpnr gives at its destination. That time runs from the launching clock edge
and includes the clock-to-output time and any logic. nextpnr names only the
first launching clock of each net, so every arrival at a crossing destination
is taken, which can only make the figure larger. The routed checks are given
in the following table.

=======  ====================================================================
Check    Fails on
=======  ====================================================================
timings  a report without net timings
bounds   a destination without a routed delay, a Gray pointer bus whose delay
         or skew reaches the row's bound, or a held data bus whose delay does,
         or a row whose stated bound differs from the rule of section 6
=======  ====================================================================

The netlist checks of section 7.1 are repeated on the routed netlist, and the
report prints each bus with its row, bound and verdict.

7.3 Limits
----------

Package pins are not clocks of the netlist, so the power-on reset, MDIO input
and PHY interrupt rows are listed but not checked. Synthesis renames some flops
after nearby nets, and the report then shows a flop by its source file and
line, and a pattern of a held data row names the handshake's source file for
the same reason. The routed figures contain no clock network delay, which
nextpnr does not model for the global nets.
