..
   ============================================================================
   design_review.rst
   Faults found in the plan and their fixes
   ============================================================================

=====================================================
mardin-hvc header-vector subsystem: design review
=====================================================

1. Result
=========

The plan was reviewed before design work by working concrete cases through its
rates, buffer depths, clock crossings, resources and pins. Rows DR-01 to DR-12
come from the first review and rows DR-13 to DR-17 from the second review of
the changed plan. Row DR-18 is a fault that the first full-size runs found in
the changed plan. Its fix, 64-bit window words, made the design route on a few
seeds but withdrew the fix of DR-13, so ten mid-header edits no longer ran at
line rate, and the coprocessor still closed at 34 to 42 MHz.

The coprocessor was therefore planned again (16-byte words kept in bank order,
a per-thread interlock, descriptions from registered inputs, registered
eligibility and a round-robin grant), and the revised plan was reviewed once
more. Rows DR-19 to DR-23 come from that review. The revision reinstates the
fix of DR-13 and withdraws that of DR-18, and it replaces the open items of
section 2. Every row was fixed in the plan, and no requirement was eased. A
covering test or run marked planned does not exist yet, and the row stays open
until it does.

The faults are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-01
     - high
     - A pulled cable resets the write pointer of port 2's receive FIFO while
       the core-side read pointer stays where it was, so the core reads stale
       words as a frame. A transmit, memory or core reset does the same to the
       transmit, trace and receive FIFOs.
     - Every crossing FIFO is reset by the reset of either of its domains and
       stays not-ready on both sides until each side has seen the other's
       release, so the pointers restart together. The packet store rolls back
       a partial frame. DR-15 refines how the reset reaches the running side.
     - Top-level cases reset_core, reset_tx, reset_mem and reset_rx0 to reset_rx3
       (tests/cases/top).
   * - DR-02
     - high
     - RXC sampled on clk_core aliases, because 125 MHz and 25 MHz give the same
       toggle count. A counter on RXC inside the receive domain stops when the
       monitor holds that domain in reset, so the port never resumes after its
       first pulled cable.
     - A divide-by-16 prescaler on RXC, reset only at power-on, is counted on
       clk_core over 4096 cycles (640 expected, 634 to 646 in range).
     - Top-level case cable_pull.
   * - DR-03
     - high
     - A double-bit error in the word under a posted TTL modify is re-encoded
       with valid ECC on write-back, and the corrupt frame leaves with no error
       reported.
     - An uncorrectable word is written back with the poison check pattern, the
       window keeps a sticky double flag that the next extract or release
       returns, and the rewriter drops and counts the packet.
     - Top-level case ecc_double and coprocessor case ecc_double_modify.
   * - DR-04
     - high
     - A host write to a reset register in the core domain resets its own
       handshake, so the request that is still held executes again after the
       release and resets the core a second time.
     - The reset register lives in the USB domain, the write is answered before
       the 16-cycle pulse starts, a crossing request is taken only after it has
       been seen low since the reset ended, and "target in reset" comes from a
       ready level returned by the target domain.
     - Top-level case reset_core, which probes the register link back to back
       through the reset and checks that the write takes effect exactly once.
   * - DR-05
     - high
     - Engine 1's clock gate closes while its posted modify is valid, so the
       coprocessor takes the request twice, or an extract response is lost and
       the thread blocks for good.
     - Each engine port of the coprocessor transfers only in that engine's
       enabled cycles and holds a response until one. A gate closes only with
       nothing outstanding and is forced open while a response is pending.
     - Top-level case clock_gate, coprocessor case gated_engines (random
       engine enables, responses held), and the engine boundary testbench
       (gate held open while a withheld response is due, also across a stop
       and start of the engine, host accesses with the gate closed), and the
       clock gate testbench with the ASIC cells (a pending response opens a
       closed gate).
   * - DR-06
     - high
     - Ten inserts per packet at four slots each on a 128-byte header need
       135 M slots/s against 50 M. A move touches its source and its
       destination, so a 16-byte move can span four 64-bit banks.
     - A slot covers any eight consecutive words. With 64-bit banks ten edits in
       the middle of a 128-byte header still took 20 slots per packet
       (67.6 M slots/s), which the first plan kept as a known limit. DR-13
       answered it with 128-byte slots, DR-18 withdrew that answer, and the
       revised coprocessor reinstates it (DR-13).
     - runs/rate-ten-request.md and runs/rate-mid-edit.md: line rate with ten
       requests per packet on the 128-bit RTL of commit 88e7984 and the 64-bit
       RTL of commit ebc9018, and 68.3 % of line rate for ten mid-header edits
       on the 64-bit RTL. The rate runs of the revised coprocessor are
       planned.
   * - DR-07
     - high
     - A posted TTL modify granted at cycle g is written back at about g+5,
       while its release, which reads no word, is granted at g+1 and the
       rewriter reads the old TTL at g+2.
     - A release takes effect only when its window has no read-modify-write in
       flight, and the loader hands a window over only after its last write has
       landed.
     - formal/ownership.m and formal/pipeline.m (runs/model-check.md), top-level
       case dr07_release_after_modify and coprocessor case release_after_write.
   * - DR-08
     - high
     - A VLAN push moves the header start from 32 to 28. The next modify of the
       tag, mapped with start 32, lands on the EtherType and passes the
       interlock because the words differ.
     - Offsets are mapped from the registered start and length, which an insert
       or delete updates at its grant. In the revised coprocessor the thread's
       next request is described only after that grant and is granted only
       after the edit's write-back (per-thread interlock).
     - formal/pipeline.m, top-level cases dr08_vlan_push and dr08_mid_edit, and
       coprocessor case push_then_edit.
   * - DR-09
     - medium
     - The rewriter never waits, so a link partner 100 ppm fast, a received
       PAUSE or a VLAN push at line rate fills the 4 KB transmit FIFO and drops
       frames (22,227 frames/s per port for VLAN push) while the store never
       reaches its PAUSE mark.
     - The rewriter waits at a frame boundary for room in its own transmit FIFO,
       the backlog fills the packet store, and the high-water mark sends PAUSE
       with at least 4 KB left. A port whose link is down discards and counts
       frames, so the rewriter never waits on it.
     - Top-level cases stall_pause and basic_forwarding (receive clocks at
       +100, -100, +50 and 0 ppm).
   * - DR-10
     - medium
     - A trace readout Gray pointer with 12 ns of skew passes a bound of one
       16.67 ns destination period, but the writer advances every 10 ns, so the
       reader sees a pointer two entries ahead of the data.
     - Every Gray pointer bus is bounded in routed delay and skew by the smaller
       of its two clock periods.
     - Crossing report on the routed design (planned).
   * - DR-11
     - medium
     - With one MDIO master per port but MDIO pins only in banks 7 and 2, ports
       0 and 1 drive one bus at once, and a port 1 PHY reset drops port 0.
     - One MDIO master per side serves its two PHYs by PHY address, and every
       PHY has its own reset and interrupt pins.
     - Pin check (scripts/test_check_pins.sh, passing) and an MDIO test with
       both PHYs of a side (top-level case mdio_both_phys).
   * - DR-12
     - low
     - At 64-byte frames trace writes reach 95 MB/s, and with 60 MB/s of readout
       the SDRAM needs 155 MB/s against 140 MB/s, so records are lost.
     - Trace writes have strict priority in the SDRAM arbiter, and readout is
       paced by the USB FIFO's flow control.
     - Trace run at 64-byte frames with host readout (top-level case
       trace_readout_64), and the same run with a refresh every 40 cycles,
       which leaves the SDRAM less than writes and readout need (top-level
       case trace_readout_64_overload).
   * - DR-13
     - high
     - Ten 4-byte edits near offset 64 of a 128-byte header took two slots each
       with 64-bit banks, so the mid-head program needed 67.6 M slots/s against
       50 M.
     - Banks of 128 data bits held as two 64-bit codewords (four EBR each in
       512x36 mode, 32 EBR in all) and a slot of eight 16-byte words (128
       bytes), one in each bank. Every edit of a header of up to 211 bytes
       takes one slot, so the program needs 11 slots per packet, 37.2 M
       slots/s or 74 % of the coprocessor. DR-18 withdrew this fix, and the
       revised coprocessor reinstates it with its datapath in bank order
       (specification, sections 4.1 and 4.3).
     - Model case mid_edit and top-level case dr08_mid_edit (11 slots per
       packet). On the first 128-bit RTL the full-length rate run sent at line
       rate from each port's 14th frame on (runs/rate-mid-edit.md, commit
       ecf509e). The rate run of the revised coprocessor is planned.
   * - DR-14
     - high
     - A push extends the header into a headroom word that holds stale or
       uncorrectable contents, and the ECC check of that word flags a good
       packet, which is then dropped.
     - A word that held no header byte before a request is not checked, and its
       old contents read as zero.
     - Top-level case dr14_stale_headroom and coprocessor case headroom_fresh
       with the ASIC cell library's patterned RAM.
   * - DR-15
     - high
     - A FIFO reset from one domain asynchronously cleared flops that the other
       domain's running logic reads, so that logic could see a metastable or
       torn pointer.
     - The other domain's reset reaches the running side through a local
       reset-request synchronizer and clears it synchronously. The FIFO stays
       not-ready until both sides have acknowledged the clear. Only a side whose
       whole domain is in reset clears asynchronously.
     - Top-level reset cases; the crossing report on a routed run is still
       planned.
   * - DR-16
     - high
     - A transmit or core reset in the middle of a frame could send a frame
       without its head, or one spliced from two frames, with a good FCS.
     - On any transmit FIFO reset the rewriter discards the rest of its current
       frame, and the transmitter ends a frame in progress with TX_ER and an
       inverted FCS. Both resume at a frame start and count the cut frame
       (PATH_DROP_CUT and PORT_TX_DROP_CUT). On a transmit-domain reset the
       transmitter holds its own reset back until the cut frame has left it,
       at most 7 cycles.
     - Top-level cases dr16_tx_reset_long and reset_tx. The cut frame of every
       port must arrive with TX_ER on its last byte and a bad FCS.
   * - DR-17
     - medium
     - Five 8-byte inserts at offset 14 move the start 40 bytes down from 32, so
       it runs below 0 and out of the window.
     - The window is a 256-byte ring, so the start may move anywhere. Only an
       insert that would make the length exceed 256 is refused, with the range
       flag.
     - Top-level case dr17_ring_wrap and coprocessor case full_ring.
   * - DR-18
     - high
     - The 1,024-bit slot datapath of DR-13 and the scheduler over 32 threads
       fill one corner of the device so densely that the whole design does not
       route: router2 stalls near 11,000 overused wires. Exploration netlists
       with half and a quarter of the datapath still stall at about 400 to
       1,600, then mostly in the scheduler and the thread state, and one with
       a quarter of the datapath and no age matrix routes.
     - Withdrawn. The fix was banks of 64 data bits (two EBR each, 16 in all)
       and a slot of eight 64-bit words. It made the design route on 3 of 18
       seeds (netlist of commit 5bf2e26) and on the committed seed of commit
       a9baed2, but it gave up DR-13 and left clk_core at 34 to 37 MHz. The
       cause of the congestion was the window-order datapath, whose rotations
       carry every word across all banks, and the scheduler's compares over 32
       threads. The revised coprocessor keeps each word in its bank's lane,
       with moves only between neighbouring lanes, and its issue compares no
       words, so the 128-bit words return (DR-13, DR-21).
     - runs/full-size-routed.md and runs/full-size-routability.md for the
       withdrawn fix. For the revision, the full-size place and route of DR-21,
       which has not yet routed.
   * - DR-19
     - high
     - A double error is injected into a codeword that no request reads
       (codeword 9 under the TTL program). The release finds the window clean,
       the rewriter has already pushed part of the frame when it meets the
       error, and the frame leaves with a fresh valid FCS or never ends and
       wedges the port.
     - The rewriter ends such a frame with an abort (tx_last with tx_bytes 0),
       the transmit side, which starts only whole frames, discards it, and the
       frame is counted as an ECC drop (specification, sections 4.5 and 12.5).
     - Top-level case dr19_rewriter_ecc (double errors in codeword 9 under
       the TTL program, every such frame dropped as ecc and counted in
       PATH_DROP_ECC).
   * - DR-20
     - medium
     - A transmit reset 40 bytes into a 1,514-byte frame empties the transmit
       FIFO, and a rewriter that checks for room only at frame boundaries
       writes the 1,474-byte tail, which leaves with a fresh FCS or is dropped
       uncounted. A core reset gives the mirror case on receive.
     - The rewriter abandons the frame on tx_cut, the transmitter ends a frame
       on the wire with TX_ER and a bad FCS, and the receive side drops and
       counts (specification, section 3.6). The rule is carried over to the
       revised coprocessor unchanged.
     - Top-level cases reset_core, reset_tx, reset_mem, reset_rx0 to
       reset_rx3 and dr16_tx_reset_long, which compare PATH_DROP_CUT,
       PORT_TX_DROP_CUT and the receive not-ready drops, on the revised
       coprocessor.
   * - DR-21
     - medium
     - The revised plan's totals were wrong: 48,200 - 9,000 + 14,000 = 53,200
       LUTs (64 %), not 46,000, and 154 EBR, not 138. A count per lane puts
       the eight lanes alone at 9,000 to 10,500 LUTs.
     - Totals corrected and derived: by the unit table 53,200 LUTs and 154
       EBR, by the other units' measured size about 45,000 to 47,000 LUTs, and
       14,000 to 16,000 for the coprocessor (specification, section 10.8). A
       full-size place and route of the revised coprocessor is required before
       its RTL is called done.
     - runs/coproc-ooc.md, sections 8 to 11 (26,160 LUT equivalents and 32
       EBR out of context at commit 95f7246, 67 MHz met on two seeds), and
       runs/full-size-routed.md, sections 12 to 15 (placed with one port
       region per side at commit 7595ed8, not routed: router2 overuse flat
       near 13,000 wires). Open.
   * - DR-22
     - medium
     - A transaction-level model has no cycle time, so the interlock-stall and
       bank-conflict fields of the trace records and their counters have no
       reference, and the stall and bank-conflict triggers are checked only by
       rules.
     - The reference model gains a cycle-accurate mode of the coprocessor's
       issue, driven by the port events that the testbenches log at the
       coprocessor's boundary (specification, section 13.5), and the trace
       fields and counters are compared with it.
     - hvc_model cycle with its known-answer logs (tests/cases/cycle), and the
       coprocessor and top-level testbenches, which compare the COPROC_*
       counters, the release statistics and the trace records' timing fields
       with it on every case.
   * - DR-23
     - medium
     - A delete of 8 bytes at offset 114 of a 240-byte header needs two slots
       (words 1 to 9). The second slot builds word 9 from old word 8 in bank
       0, which that slot does not read, while a rewriter may read another
       window through bank 0 in the same cycle. A starved port whose wait
       ends in the grant cycle of a two-slot edit gets the second slot rather
       than an empty cycle, and an empty grant frees the write ports only at
       write-back, so a loader keeps asking.
     - Slots run from the moving end, and the second slot takes the boundary
       word from a register filled by the first slot's read. A starved port
       reserves one empty grant, never in the second slot of an edit, and is
       served in the cycle that the empty grant frees for it (the read cycle
       for a rewriter, the write cycle for a loader), and a reserved port asks
       for no further empty grant (specification, sections 4.3 and 4.4).
     - formal/pipeline.m with two-slot edits and starvation
       (tests/cases/formal/two_slot_boundary.txt and
       starved_in_second_slot.txt), and coprocessor cases dr23_boundary_read,
       dr23_starved_second_slot and dr23_starved_loader.

2. Open items
=============

The first full-size runs left three cuts open in the first coprocessor: its
oldest-first scheduler, a request port without a register, and a head
description that reached every thread's eligibility flop in the cycle it was
formed (runs/full-size-routability.md and runs/coproc-ooc.md). The revised
coprocessor removes all three by its rules rather than by cuts: the engine
ports are registered, a description is formed from registered inputs and
registered itself, eligibility is one registered bit per thread, and the
grant is round-robin (specification, section 4.4). These items close when the
revised RTL meets 67 MHz out of context and the whole design is placed and
routed with it (DR-21).
