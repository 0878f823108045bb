=====================================================
mardin-hvc header-vector subsystem: specification
=====================================================

1. Design
=========

The subsystem contains four threaded packet engines and one shared
header-vector coprocessor. Port n (0 to 3) is served by engine n and by its
own header loader and egress rewriter. The prototype shell around it carries
the clocks and resets, the memory wrappers, four RGMII gigabit ports with speed
bridges and 32 KB packet stores, trace capture into SDR SDRAM and the host
bridge on a USB FIFO.

A frame is received on the port's own receive clock, checked, and moved into
the packet store on the core clock. The loader copies the first H bytes of the
frame (the header) into a free window of the next thread in rotation and hands
the window to that thread. The thread's program edits the header through
coprocessor requests and then releases the window. The rewriter joins the
edited header with the rest of the frame (the payload) from the packet store
and hands the result to the port's transmitter.

The unit sizes, the rate budget and the derivations are in section 10.

2. Clocks and domains
=====================

The clock domains are listed in the following table.

======================  =========  ===========================  =============================================
Domain                  Frequency  Source                       Logic
======================  =========  ===========================  =============================================
clk_core                50 MHz     PLL from clk25               subsystem, loaders, rewriters, stores, register bus
clk_tx                  125 MHz    PLL from clk25               four transmitters, transmit side of each bridge
clk_tx90                125 MHz    PLL, 90 degrees              forwarded TXC only
clk_rx0 to clk_rx3      125 MHz    RXC pin of each PHY          receiver and receive side of that bridge
clk_mem                 100 MHz    PLL from clk25               SDRAM controller, trace write and readout
clk_usb                 60 MHz     usb_clkout pin               host bridge framing and CRC
======================  =========  ===========================  =============================================

The ASIC gates the clock of each engine's thread pipeline and runs the
configuration and statistics logic on a divide-by-two clock. On the FPGA both become enables on clk_core
through the cell library (section 12.6), so every path is single-cycle at
50 MHz.

3. Resets
=========

3.1 Reset sources
-----------------

Each domain has its own reset synchronizer, which asserts asynchronously and
releases on the domain's own clock. Power-on reset (reset_n low or the PLL not
locked) resets every domain, except that the USB domain, which does not depend
on the PLL, follows reset_n alone. The host can pulse the reset of any domain except
clk_usb through BRIDGE_RESET (section 8.6). The write is answered OK before the
pulse starts, and the pulse lasts 16 cycles of the target clock. The clock
monitor of port n holds receive domain n in reset while its clock is lost
(section 7.3). The USB domain is reset only at power-on.

Each domain returns a ready level. It falls in the cycle after the domain's
reset asserts (at once for power-on reset) and rises in the cycle after the
reset ends. A crossing refuses transfers while
either side is not ready: data paths show not-ready, and register accesses
abort with code 5 (target in reset). BRIDGE_RESET reads back the ready levels
of the core, transmit and memory domains and, for each port, that of the core
side of its receive FIFO (section 8.6).

3.2 Reset of one domain
-----------------------

A reset of one domain clears that domain's logic, its counters and its halves
of the crossings (section 3.5). Every other domain carries on, and only the
traffic that passes through the reset domain is lost.

A core reset clears the subsystem (coprocessor, engines, loaders and
rewriters), the packet stores, the register bus and every register and counter
on clk_core. It keeps the contents of the engines' instruction and data
memories and the RXC prescalers, which are reset only at power-on. The clock
monitors start again with the link up, so a clock that is still missing is
declared lost again at the end of the first window and counted again. Frames in
windows, in the packet stores and in the transmit FIFOs are lost without a
count. After the reset the threads start at address 0 once the parity fill of
their engine has finished (section 5.2), each loader starts its rotation again
at frame index 0 (thread 0, buffer 0), and the trace sequence numbers start
again at 0. While the core is not ready, each receive side discards arriving
frames and the rest of a frame in progress and counts them in
PORT_RX_DROP_NOT_READY. Each transmitter ends a frame in progress as described
in section 3.6. An MDIO transaction in progress is cut short, and the PHY
ignores the incomplete frame. A register access in progress aborts with code 5.

A transmit reset clears the four transmitters, the clk_tx halves of the four
transmit FIFOs, the PAUSE generators, the hold of a received PAUSE and the
PORT_TX_* counters. A frame in progress on the wire is ended as described in
section 3.6, and frames waiting complete in a transmit FIFO are lost without a
count. TXC keeps running. After the reset a port whose store level is above
HIGH_WATER sends a PAUSE at once.

A memory reset clears the SDRAM controller, the clk_mem halves of the record
FIFO and of the readout path, and the SDRAM controller's counters. Records
waiting in the record FIFO are lost without a count, and records offered while
the record FIFO is not ready are counted in TRACE_LOST. After the reset the
controller runs its initialization sequence (section 11.3). Refresh stops
during the reset and the initialization, so the trace memory contents from
before the reset are undefined. A block read of trace memory stops at its
first word that meets the reset and reports code 5. Until the initialization
has completed, every read of trace memory aborts with code 5.

A receive reset of port n, whether from the host or from the clock monitor,
clears that port's receive MAC, the clk_rx half of its receive FIFO and
PORT_RX_DROP_NOT_READY. Frames that were whole in the receive FIFO before the
reset are still moved into the store, so only the frame on the wire is lost. It
is counted in PORT_RX_DROP_CLOCK_LOST after a clock loss and is not counted
after a host pulse. Frames that arrive during the reset are not seen. Reception
resumes at the first frame start after RX_DV has been seen low. The port's
transmitter, the core side and the other ports are not affected. Link up stays
high during a host pulse and falls only for a clock loss.

3.3 Crossings during a reset
----------------------------

What each crossing does while one of its sides is in reset is given in the
following table. Its structure and bound are in the clock and reset plan.

=============================  =========================  ================================  ================================
Crossing                       Direction                  Source side in reset              Destination side in reset
=============================  =========================  ================================  ================================
receive FIFO                   clk_rx n to clk_core       whole frames are still moved,     frames are discarded and counted
                                                          the frame on the wire is lost     (PORT_RX_DROP_NOT_READY)
transmit FIFO                  clk_core to clk_tx         the frame in progress is cut      tx_ready low, tx_free_bytes 0,
                                                          (section 3.6), nothing is sent    tx_cut pulses once
record FIFO                    clk_core to clk_mem        no record is offered              records are counted in
                                                                                            TRACE_LOST
trace readout                  clk_mem to clk_usb         block reads abort with code 5     not applicable (USB domain is
                                                                                            reset only at power-on)
register access                clk_usb to clk_core        not applicable                    abort with code 5, the bus
                                                                                            request is not raised
counter and status snapshots   clk_rx n, clk_tx, clk_mem  the last snapshot is read until   cleared, then refreshed from the
                               to clk_core                the domain is ready again         source after the reset
settings                       clk_core to clk_rx n,      reset values are applied          taken again after the reset
                               clk_tx, clk_mem
PAUSE request level            clk_core to clk_tx         low, so a port that has sent      taken again after the reset
                                                          PAUSE sends one with quanta 0
received PAUSE                 clk_rx n to clk_tx         no PAUSE is passed                the PAUSE is lost
link up                        clk_core to clk_tx         keeps its value (the monitor is   taken again after the reset
                                                          reset only at power-on)
attention                      clk_core to clk_usb        low                               not applicable
=============================  =========================  ================================  ================================

3.4 First cycle after a reset
-----------------------------

A crossing accepts its first transfer after a reset only when each side has
seen the other side's ready level high through its synchronizer. A register
access crossing into clk_core is executed only after the request line has been
seen low since the core reset ended, so a request raised before or during the
reset is never executed twice. An access in the first cycle after the reset
therefore either completes exactly once or aborts with code 5, and it never
waits longer than BRIDGE_TIMEOUT.

3.5 Crossing FIFO reset
-----------------------

A crossing FIFO is cleared by the reset of either of its domains, and both of
its pointers restart at zero together. Only a side whose whole domain is in
reset clears asynchronously. The side that keeps running is cleared
synchronously, in this order:

1. The side in reset raises a reset request level towards the running side.
2. The running side takes the request through its own two-flop synchronizer,
   clears its pointers, its pointer synchronizer and its frame state in one
   cycle, shows not-ready, and raises an acknowledge level.
3. When its reset has ended and it has seen the acknowledge, the side that was
   in reset drops its request.
4. The running side sees the request low, drops the acknowledge and becomes
   ready.
5. The side that was in reset sees the acknowledge low and becomes ready.

Neither side trusts a pointer from the other side until it has passed step 3
or step 4, so a pointer bus that changes several bits at once during the clear
is never used. A receive FIFO publishes its write pointer only at frame ends
and keeps the published pointer through a receive reset, so its core side
first moves the whole frames already published and acknowledges after that. When both domains are in reset at once, both sides follow the
same steps and become ready after both resets have ended.

3.6 Frames cut by a reset
-------------------------

A frame must never leave a port with a good FCS unless it is exactly the frame
that the rewriter wrote. A reset that clears a transmit FIFO therefore cuts the
frames on both of its sides.

The rewriter of a port whose transmit FIFO is reset from the transmit side
receives tx_cut (section 12.5). It writes nothing more of its current frame,
counts the frame in PATH_DROP_CUT, frees its window and store space as usual,
and resumes at the next frame once the FIFO is ready. A core reset clears the
rewriter itself, so it needs no tx_cut.

A transmitter whose FIFO is reset from the core side ends a frame in progress
at once. It sends the inverted FCS of the bytes already sent with TX_ER
asserted, counts the frame in PORT_TX_DROP_CUT and waits for the next frame
start.

Each port takes the transmit reset through a flop of its own, so its transmit
side enters and leaves reset one clk_tx cycle after the domain's reset flop,
in the cycle in which the domain's ready level changes. The next
paragraph counts from the port's flop.

A transmit reset ends a frame in progress on the wire in the same way. Because
the bytes that end the frame come from the transmitter itself, the transmitter
takes the reset only after the cut frame has left its output register, while
the rest of the transmit domain is reset at once. A frame that has not reached
its FCS, a PAUSE frame or padding included, is ended with one byte and the
inverted FCS of the bytes already sent, all with TX_ER asserted. A frame that
is already sending its FCS is finished. The hold lasts at most 7 cycles of the
16-cycle pulse, and the transmitter is released one cycle after the domain
reset ends. It accepts nothing during the hold, because its FIFO read side and
its received-PAUSE crossing are in reset and the domain's ready level is low.
The cut frame is not counted on the port, because the reset then clears
PORT_TX_DROP_CUT. Power-on reset clears the transmitter at once, so a frame on
the wire at power-on reset ends without TX_ER.

4. Header-vector coprocessor
============================

4.1 Windows and banks
---------------------

Each of the 32 threads (engine e, thread t, global thread 8e + t) owns two
windows, buffer 0 and buffer 1, used in strict alternation. A window is a ring
of 256 bytes held as 16 words of 16 bytes. Window byte b (0 to 255) is in
window word w = b div 16, and word w is held in bank w mod 8 at row
{e, t, buffer, w[3]}, so each bank has 128 rows. Any eight consecutive words,
taken modulo 16, lie in eight different banks. Word data bit 127 is the most
significant bit of window byte 16w and bit 0 the least significant bit of byte
16w + 15, so byte 16w + i is in bits 127 - 8i to 120 - 8i.

Each word is stored as two 64-bit ECC codewords (section 4.5). Codeword
c = b div 8 (0 to 31) holds window bytes 8c to 8c + 7 and is half c mod 2 of
word c div 2 (half 0 holds data bits 127:64). A bank row is 144 bits, codeword
half 0 with its check bits in bits 143:72 and half 1 in bits 71:0, each as
data in the low 64 bits and check bits 0 to 7 above them. A bank takes four
EBR in 512x36 mode, and the eight banks take 32.

The header occupies window bytes start to start + length - 1, taken modulo 256.
After loading, start is 32 and length is the loaded header length H' (section
6.1). The 32 bytes below the start are headroom for pushes, but the ring lets
the start move anywhere. Header byte i (0 based, relative to the start) is
window byte (start + i) mod 256. Bit j of the header (0 based) is bit
7 - (j mod 8) of header byte j div 8, so bit 0 is the most significant bit of
the first byte (network order).

4.2 Requests
------------

The request set is given in the following table. Offsets are relative to the
header start. Field widths are 1 to 32 bits, insert and delete sizes 1 to 8
bytes.

=====  ========  ==========================================  ========  ===============================
Code   Request   Effect                                      Response  Refused (sets range flag) when
=====  ========  ==========================================  ========  ===============================
0      EXTRACT   return bits [o, o+w) right-aligned          data      o + w > 8 x length
1      MODIFY    write low w bits of value to [o, o+w)       none      o + w > 8 x length
2      INSERT    insert n bytes at byte offset p             none      p > length, or length + n > 256
3      DELETE    delete n bytes at byte offset p             none      p + n > length
4      LENGTH    return start and length                     data      never
5      RELEASE   hand the window to the rewriter             status    never
6      reserved  incremental checksum adjust (next release)
7      reserved
=====  ========  ==========================================  ========  ===============================

A refused EXTRACT returns 0. A refused MODIFY, INSERT or DELETE changes
nothing. Every refusal sets the window's sticky range flag and is counted
(COPROC_RANGE_ERRORS).

The inserted bytes are the n-byte big-endian form of the value operand,
zero-extended (for n above 4 the first n - 4 inserted bytes are zero). For
example, INSERT p = 12, n = 4, value 0x8100_0064 pushes a VLAN tag with VID 100.

INSERT moves the shorter side of the header. With length L, offset p and size n:

- if p <= L - p, the front moves: bytes [0, p) move down by n, start becomes
  start - n (mod 256), and the touched span is window bytes
  [start - n, start + p).
- otherwise the back moves: bytes [p, L) move up by n, start is unchanged, and
  the touched span is [start + p, start + L + n).

DELETE does the same with p <= L - p - n choosing the front:

- front: bytes [0, p) move up by n, start becomes start + n, and the touched
  span is [start, start + p + n).
- back: bytes [p + n, L) move down by n, and the touched span is
  [start + p, start + L).

Length becomes L + n or L - n. LENGTH returns start in bits 23:16 and length in
bits 8:0 of its data.

RELEASE carries an action in bits 1:0 of its value operand (0 forward, 1 drop,
2 and 3 reserved and treated as drop). Its status response is given in the
following table.

=====  ==============================================================
Bit    Meaning
=====  ==============================================================
0      double-bit (uncorrectable) error seen in this window
1      range flag: a request of this window was refused
2      single-bit error corrected in this window
31:3   zero
=====  ==============================================================

4.3 Slots
---------

A slot reads and writes up to eight consecutive window words (128 bytes), one
in each bank. The words that a request reads are those that hold any byte of
its bit field (EXTRACT, MODIFY) or of its touched span (INSERT, DELETE). A
field of up to 32 bits lies in at most two neighbouring words. MODIFY, INSERT
and DELETE write back every word that they read, and EXTRACT writes none.
LENGTH, RELEASE and every refused request read and write no word. Every
request takes one slot, except an INSERT or DELETE whose span covers more
than eight words.

An edit whose touched span starts at window byte a and has m bytes covers
((a mod 16) + m + 15) div 16 words, at most 10. Up to eight words take one
slot, and nine or ten take two. The number of slots at the worst alignment
(a mod 16 = 15) is given in the following table, in which m is the shorter
side plus the length change.

===========  =====  =====================================
m            Slots  Headers that can need it
===========  =====  =====================================
1 to 113     1      every header
114 to 136   2      INSERT from 212 bytes, DELETE from 220
===========  =====  =====================================

Every edit of a header of up to 211 bytes therefore takes one slot. For
example, INSERT p = 12, n = 4 (a VLAN push) touches 16 bytes, and INSERT
p = 64, n = 4 into a 124-byte header moves the back and touches 64 bytes over
four or five words.

The two slots of an edit are granted in consecutive cycles, and no other
grant comes between them. They run from the moving end. An edit whose bytes
move up (towards higher window bytes, a back INSERT or a front DELETE) takes
the lowest eight words of its span in its first slot, and one whose bytes move
down (a front INSERT or a back DELETE) the highest eight. The second slot takes
the rest. Both slots work with the thread's start and length as they were
before the edit. No slot reads a word that the other slot writes.

A destination word of the second slot next to the first slot's words takes
some of its source bytes from the first slot's boundary word (the last word of
the first slot when the bytes move up, its first word when they move down).
The first slot rewrites that word, so the second slot takes the boundary
word's old contents, as the first slot read and corrected them, from a
register beside the boundary word's bank, never from the bank in its own
cycle.

4.4 Pipeline and issue
----------------------

The coprocessor grants at most one slot per cycle. A request passes the stages
given in the following table, where c is the cycle in which the engine port
takes it and g the cycle of its slot's grant (g + 1 for the second slot of an
edit).

=====  =============  ==========================================================
Stage  Cycle          Work
=====  =============  ==========================================================
IN     c              request taken at the engine port and registered
Q      c+1            written into its thread's queue
DS     c+2 or later   describer of the engine picks the thread and reads its head
DC     DS+1           description formed and registered
GR     g, from c+4    grant
AD     g+1            request and description of the granted thread selected;
                      bank read
RD     g+2            bank words registered
EC     g+3            ECC check and correction of each codeword
MV     g+4            each bank's lane merges kept, moved and new bytes; field
                      extracted
EN     g+5            ECC encode
WB     g+6            bank write, at the end of the cycle
=====  =============  ==========================================================

The datapath keeps each word in its own bank's lane from RD to WB, and no
stage rotates words into header order. A move of n bytes builds a lane's word
from its own old word and the old word of one neighbouring lane (bank
b - 1 mod 8 for a move up, b + 1 mod 8 for a move down), so wide nets run only
between neighbouring lanes. One bit-granular rotate-and-mask path serves the
narrow operands: EXTRACT selects and rotates the field's lane pair, MODIFY
rotates its value and mask into that pair, and INSERT rotates its value bytes
into the lanes at the insert point.

Each thread has a two-entry request queue. Requests of one thread are granted
in program order. A request leaves the queue at the grant of its last slot.

Description. Each engine has one describer. In every cycle it picks one of its
threads whose head request is not yet described, in round-robin order
starting after the thread it picked last, and reads that head (DS). In the
next cycle (DC) it forms the head's description from the registered request
and the thread's registered start and length: the range check, the words and
lanes that each slot reads and writes, the slot count, the moving direction,
and the start and length after the request. A head in DC is not picked again
in that cycle. A handover into the thread's current buffer discards a
description formed in the same cycle or earlier, and the head is described
again, so a head picked in the handover cycle itself sees the new values. A thread's start and length take
the description's new values at the grant of its first slot, and they switch
to the other buffer's (start 32, length as handed over) at the grant of a
RELEASE, so the head that follows a grant can be picked from the next cycle on
and always sees final values.

Interlock. A thread is busy from the cycle after the grant of a request until:

- for MODIFY, INSERT and DELETE, the end of the WB stage of its last slot, so
  the thread's next grant comes no earlier than 7 cycles after a one-slot
  request and 8 after a two-slot edit, refused or not,
- for EXTRACT, LENGTH and RELEASE, the end of the cycle in which the engine
  takes its response.

A thread therefore has at most one request between its grant and its last
write-back. A window belongs to one thread, so every read follows every
earlier write of the window without any comparison of words, and a release
always finds its window drained.

Grant. A thread is eligible in cycle x when it has a head that is described by
cycle x - 1 and it is not busy in cycle x. Eligibility is one registered bit
per thread. In each cycle the grant takes one eligible thread in round-robin
order over global threads 0 to 31, starting after the thread granted last, and
a grant clears only the granted thread's eligibility. The cycle after the
first slot of a two-slot edit grants that edit's second slot and nothing else.
A request taken in cycle c can therefore be granted in cycle c + 4 at the
earliest, and an eligible thread waits for at most 31 other grants, their
second slots and the empty grants below. An empty grant does not move the
round-robin order. After a core reset the grant starts its search at thread
0, and each describer at its engine's thread 0.

Loader and rewriter ports. The loaders and rewriters use the bank ports that
the slots leave free. Loaders 0 and 1 share one write path and loaders 2 and 3
the other, and the rewriters are paired into two read paths in the same way.
Each path takes at most one codeword per cycle. A rewriter read taken in cycle
x reads its bank in cycle x, and its data returns exactly three cycles later.
It can be taken only when the slot granted in cycle x - 1 reads no word of
that bank. A loader write taken in cycle x is written at the end of cycle
x + 2. It can be taken only when the slot granted in cycle x - 4 writes no
word of that bank. The two paths of a kind never take the same bank in one
cycle.

Each path first chooses among its ports that can be taken: the port for which
an empty grant frees this cycle (below), then a port that has waited 8 cycles,
otherwise the port not served last (also between two ports that have both
waited 8 cycles). When both paths of a kind choose the same bank, the port for
which an empty grant frees this cycle wins, and otherwise the path that lost
the previous such tie goes first. The other path then takes its second port if
that port can be taken on another bank. A tie that a port wins because its
empty grant frees the cycle leaves the order of later ties unchanged. After a
core reset each path treats
its second port as served last, and path 0 wins the first tie of each kind.

Starvation. A loader or rewriter port that has been valid and not taken in
each of the last 8 cycles is starved. In a cycle that is not the second slot
of an edit, if any starved port holds no reservation, the cycle makes an empty
grant instead of granting a slot, and it reserves one such port, taken in
round-robin order over loaders 0 to 3 and rewriters 0 to 3 after the port
reserved last (from loader 0 after a core reset). An empty grant in cycle x frees every bank's read port in cycle
x + 1 and every write port in cycle x + 6, so a reserved rewriter is taken in
cycle x + 1 and a reserved loader in cycle x + 4 at the latest. A reservation
ends when its port is taken, and a reserved port asks for no further empty
grant.

Responses. EXTRACT, LENGTH and RELEASE put their response into the engine's
response buffer at the end of MV, and each engine's responses are offered in
grant order from cycle g + 5. The buffer holds 8 entries, and no more can be
outstanding because a responding request keeps its thread busy until its
response is taken.

Release. A RELEASE is granted only when its thread is idle, so its window has
no read-modify-write in flight, and its status carries the final sticky flags.
It takes effect at the end of its grant cycle. The packet's statistics are
summed and written back in cycle g + 2 (stage PS, after AD), and release_valid
is raised with them in cycle g + 2. The rewriter's first read of the window
comes no earlier than that. AD reads a thread's statistics while PS writes
another thread's without forwarding, which the interlock allows: the first
slots of one thread's requests are at least six cycles apart.

Statistics. The timing figures of each request are counted from its earliest
grant c + 4 to its grant g (the first slot). Its stall cycles are
g - (c + 4). Its interlock stalls are the cycles of that interval in which its
thread is busy, and its bank conflicts are the cycles of that interval in which
it is the head, its thread is eligible and the cycle makes an empty grant. The counters
(section 8.3) and the trace record (section 11.1) sum them. A loader or
rewriter port that is valid and not taken in a cycle in which a slot uses its
bank port (read in cycle x, or written at the end of x + 2) counts one cycle in
COPROC_BANK_CONFLICTS, whatever else held it. Every empty grant is counted in
COPROC_STARVED.

The window protocol (loader, thread, coprocessor, rewriter) and this pipeline
are model-checked, and the results are in section 4.8.

4.5 ECC
-------

Each 64-bit codeword carries 8 check bits (extended Hamming, SECDED). Data bit
k (0 to 63) is placed at Hamming position p(k), the (k+1)-th integer from 3
upwards that is not a power of two, so the positions run from 3 to 71. Check
bit c (0 to 6) is the XOR of the data bits whose position has bit c set. Check
bit 7 is the XOR of all 64 data bits and check bits 0 to 6. Codeword data bit
63 is the most significant bit of its first byte.

On a read the syndrome s (7 bits, recomputed check bits 0 to 6 XOR stored) and
the overall parity q (XOR of all 72 stored bits) are formed:

- s = 0 and q = 0: no error.
- q = 1: single error at position s (s = 0 is check bit 7, a power of two is a
  check bit). It is corrected and counted (COPROC_ECC_CORRECTED). A position
  above 71 is treated as uncorrectable.
- s /= 0 and q = 0: uncorrectable, counted (COPROC_ECC_UNCORRECTABLE).

A slot checks both codewords of every word that it reads, except a codeword
that held no header byte before the request, which is not checked and whose
old contents read as zero. This covers headroom that a push extends into, so
stale or random contents below the header never flag a window.

The rewriter reads the codewords from the one holding the first header byte to
the one holding the last, each once and in header order, so a 256-byte header
that starts inside a codeword reads that codeword twice. It reads all of them
even after an uncorrectable one, and none of a window that it drops at release.
It checks each codeword that it reads. Counting is per codeword checked, so a
codeword read twice is counted twice.

The window's sticky double flag is set by any uncorrectable codeword read for
the window (by a request or by the rewriter), and its single flag by any
corrected one. A read-modify-write writes back every codeword of its words:
a corrected codeword re-encoded, and a codeword that read as uncorrectable
with the poison pattern, which is the new data with the freshly encoded check
bits XOR 0x03 (check bits 0 and 1 inverted) and always decodes as
uncorrectable. EXTRACT writes nothing back, so a codeword that it corrects
stays in error in the bank.

4.6 Error injection
-------------------

The INJECT register (section 8.3) arms one error for the next frame that the
loader of a chosen engine hands over. The loader write of the chosen window
codeword (0 to 31) of that frame has the chosen stored bits inverted, one bit
for a single error and two for a double. Bits 0 to 63 are data bits and bits
64 to 71 check bits 0 to 7, and a bit number above 71 inverts nothing. The
register clears its armed bit when the error is applied or when that frame is
handed over, so a frame whose header does not reach the chosen codeword takes
no error.

4.7 Engine ports
----------------

Each engine has its own port on the coprocessor, which transfers only in cycles
where that engine's clock enable is high. The coprocessor holds a response until
an enabled cycle. The engine's gate closes only when the engine has no request
queued in the coprocessor and no response pending, and it is forced open while a
response is pending. Host accesses to the engine leave the gate as it is
(section 12.3).

4.8 Protocol and pipeline model results
---------------------------------------

The window ownership protocol and the issue and read-modify-write pipeline of
section 4.4 are checked in Murphi (``make model``, formal/) on this
specification, before the RTL of the revised coprocessor was written. Both models
end with no error and no deadlock. Their sizes and results are given in the
following table, and the run record runs/model-check.md has the commands and
traces.

============  ===============================================  ==========  ======
Model         Size                                             States      Time
============  ===============================================  ==========  ======
ownership.m   1 engine, 2 threads, 2 buffers each, 2-word      3,221,905   7 s
              windows, 8 frames, 4 in flight
pipeline.m    2 threads of one engine, 2 buffers each, 2       33,351,929  86 s
              lanes, 2-byte words, 8-byte window, 2 requests
              per thread of any kind at any cycle, loader 0,
              rewriters 0 and 1 on the two read paths
============  ===============================================  ==========  ======

The pipeline model keeps every stage from IN to WB, the two-entry queues, the
shared describer, the start and length registers, the busy rule, the
registered eligibility, the round-robin grant, the forced second slot and the
boundary register. A slot covers two words, so an edit whose span covers
three words takes two slots, as a ten-word span does at full size. Rewriter 0
reads the released windows word by word and starts each frame in any cycle
from the one after the release grant. Loader 0 writes and rewriter 1 reads two
consecutive words of windows outside the model, one such access per run. A
port is starved after 2 cycles instead of 8, so that two threads can starve
it.

The pipeline model leaves out ECC, the sticky flags and poison, LENGTH, bit
fields and edits other than one byte at a fixed offset, more than two
requests per thread, threads of a second engine, two ports on one path (so
the choice within a path and the second port taken after a lost tie),
handovers into a thread's current buffer, and the statistics. Outside
accesses start only while a slot is in flight. The round-robin order itself
is not a property of the model, because a thread is busy for at least 6
cycles after a grant and two threads then wait for each other in either
order. The port log replay of section 13.5 checks it.

The rules bound every wait, and the pipeline model asserts the bounds at its
size. An eligible thread waits at most 2(T - 1) + T x P cycles with T threads
and P loader and rewriter ports (T - 1 other grants with their second slots,
and at most T runs of consecutive empty grants, each reserving every port at
most once). A starved port is reserved within P empty grants and a rewriter
is then taken in the next cycle, a loader within 4, so a rewriter waits at
most S + P + 1 and a loader S + P + 4 cycles with the starvation limit S. The
bounds are given in the following table. The thread bound needs S of at least
4, so that a port cannot starve twice within one run of empty grants.

================  =========  ===========  ===========
Wait              Full size  Model bound  Model worst
================  =========  ===========  ===========
Eligible thread   318        8            4
Starved rewriter  17         6            5
Starved loader    20         9            4
================  =========  ===========  ===========

The models settled these rules, which the design follows:

- A thread is busy to the end of the WB stage of its last slot. A busy
  interval one cycle shorter keeps data, lanes and ownership right, because a
  read in g+7 follows the write that lands at the end of g+6, but it grants a
  release while that write is in flight.
- The start and length registers may be loaded at the end of the grant cycle
  or one cycle later, because the head that follows is described in g+2 at
  the earliest. Two cycles later, it is described with values that are not
  final.
- A head that leaves the queue takes its description with it, and the next
  head is described afresh. A head in DC is not picked again, which the model
  allowed (its second description completed in the head's grant cycle).
- request_space counts the request in IN and Q, so a thread whose requests
  are taken in consecutive cycles never overruns its queue.
- A reservation made for a port that is taken in the same cycle ends at once.
  A reserved loader's freed cycle is x + 4, whose write lands in the write
  cycle x + 6 freed by the empty grant in x.
- A tie between the read paths that a freed cycle decides leaves the order of
  later ties unchanged (the model's first version counted it, and both orders
  passed).
- release_start and release_length come from the release's description, as
  the registers switch to the other buffer at the release grant.
- A reserved port is taken in the cycle freed for it only with the freed-cycle
  priority in both the path choice and the tie, and only if no reservation is
  made in the second slot of an edit. Otherwise it asks for no further empty
  grant and its wait has no bound.

Each counterexample that a model found with a rule removed is a directed test
description in tests/cases/formal/, as listed in the following table.

==================================  ==========================================
Test case                           Rule removed
==================================  ==========================================
release_after_posted_modify.txt     release granted while busy, drain rule
                                    (DR-07)
interlock_length.txt                busy one cycle shorter
extract_after_push.txt              busy rule for every other request
modify_after_push.txt               start and length loaded two cycles late
                                    (DR-08)
extract_after_pop.txt               description kept for the next head
two_slot_boundary.txt               boundary word from the bank, or from the
                                    first slot's merge (DR-23)
starved_in_second_slot.txt          reservation in a second-slot cycle (DR-23)
reserved_rewriter_tie.txt           freed-cycle priority
path_tie.txt                        tie between the read paths
loader_lane.txt                     loader blocked by the slot of x - 3
handoff_before_landing.txt          handoff after the last landed write
handoff_order.txt                   handoffs in frame order
==================================  ==========================================

5. Threaded packet engine
=========================

5.1 Barrel and instruction set
------------------------------

Each engine is an RV32I core with eight hardware threads in a strict barrel:
thread t issues in cycles where the engine's turn counter equals t, so each
thread issues every eighth enabled cycle and needs no forwarding. A thread that
is blocked (waiting for a packet, an EXTRACT, LENGTH or RELEASE response, or for
queue space) skips its turn and retries the same instruction at its next turn.

The base instruction set is RV32I without FENCE.I and CSRs. FENCE executes as a
no-op. ECALL, EBREAK, an illegal instruction, a misaligned access, an access
outside the data memory or an instruction parity error halts the thread (it
traps), sets its bit in ENGINE_TRAPPED and raises attention.

5.2 Memory map
--------------

The thread's memory map is given in the following table.

======================  ======  ======================================================
Address                 Size    Contents
======================  ======  ======================================================
0x0000_0000             8 KB    instruction memory, fetch only, byte parity
0x0001_0000             4 KB    data memory, shared by the eight threads, byte masks
======================  ======  ======================================================

The image files carry no parity bits, so after a core reset the parity fill
reads each of the 2,048 instruction words and writes it back with its parity,
one word a cycle while no host access to the engine is in progress. The
threads start at address 0 once the fill has finished, and ENGINE_WAITING
reads 0 until then. PKT.TID gives the thread its identity.

Clearing ENGINE_CONTROL bit 0 (run) stops instruction issue at an instruction
boundary. Every thread keeps its program counter, registers, trap state and
the packet and window that it holds, and the engine still takes coprocessor
responses and loader descriptors. ENGINE_PCt then reads the address at which
thread t stopped, and setting bit 0 again resumes each thread there. Only a
core reset starts the threads at address 0.

The host writes both memories while bit 0 is clear. A thread resumes at its
own address in the new code, so a new program is started with a core reset.
The FPGA image initialises the memories from the reference firmware at build
time, so the engines run after configuration.

5.3 Custom instructions
-----------------------

Coprocessor requests use the custom-0 major opcode (0001011) in R-type format.
Engine packet instructions use custom-1 (0101011). The encodings are given in
the following table. Fields marked 0 must be zero, or the instruction is
illegal.

=========  ========  ======  ==============  ==============================================
Mnemonic   Opcode    funct3  funct7          Operands
=========  ========  ======  ==============  ==============================================
HV.EXT     custom-0  000     0 0 w-1 (5)     rd = field, rs1 = bit offset, rs2 = 0
HV.MOD     custom-0  001     0 0 w-1 (5)     rs1 = bit offset, rs2 = value, rd = 0
HV.INS     custom-0  010     0000 n-1 (3)    rs1 = byte offset, rs2 = value, rd = 0
HV.DEL     custom-0  011     0000 n-1 (3)    rs1 = byte offset, rs2 = 0, rd = 0
HV.LEN     custom-0  100     0               rd = start and length, rs1 = rs2 = 0
HV.REL     custom-0  101     0               rd = status, rs1 = action, rs2 = 0
PKT.WAIT   custom-1  000     0               rd = packet descriptor, rs1 = rs2 = 0
PKT.TID    custom-1  001     0               rd = 8 x engine + thread, rs1 = rs2 = 0
=========  ========  ======  ==============  ==============================================

funct7 bits 6:5 are zero for HV.EXT and HV.MOD, and bits 6:3 for HV.INS and
HV.DEL. Bit offsets use rs1 bits 10:0 and byte offsets bits 7:0. Set upper bits
are refused as a range error. The binutils directive
``.insn r 0x0B, funct3, funct7, rd, rs1, rs2`` assembles them.

HV.EXT, HV.LEN, HV.REL and PKT.WAIT block the thread until their result is
written. HV.MOD, HV.INS and HV.DEL are posted. A thread has at most two
coprocessor requests outstanding. HV.REL is the last request of a packet, and
the thread's next PKT.WAIT returns the next packet of its rotation.

The packet descriptor returned by PKT.WAIT is given in the following table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:0     frame length in bytes, without FCS
24:16    loaded header length H' (section 6.1)
31:25    zero
=======  ==============================================================

5.4 Firmware image
------------------

A firmware image is two files in $readmemh format, one 32-bit word per line:
NAME.imem.hex (2048 words, the instruction memory from address 0) and
NAME.dmem.hex (1024 words, the data memory). Unused words are zero. The images
are built from firmware/NAME.S into build/firmware/ by ``make firmware``.

6. Header loader and egress rewriter
====================================

6.1 Loader
----------

The loader of port n takes frames from the packet store in arrival order.
Frame k goes to thread k mod 8 of engine n, buffer (k div 8) mod 2. The loader
waits until that window is free, then writes the header, H' = min(H, frame
length) bytes, to window bytes 32 to 32 + H' - 1, as window codewords 4 upwards.
The last word is padded with zeros. H is the HEADER_DEPTH register (32 to 192
in steps of 8, 128 after reset), sampled in the cycle in which the loader takes
the frame from the packet store (frame_take). Once its last write has landed,
the loader sets the window's start to 32 and length to H', clears its flags,
passes the frame descriptor to the rewriter and hands the window to the thread.

6.2 Rewriter
------------

The rewriter of port n drains frames in the same rotation. For frame k it waits
for the release of its window. A window released with action forward and neither
sticky double nor range flag is sent: the header bytes [start, start + length)
of the window, then payload bytes [H', frame length) from the packet store. A
frame whose window is flagged, or that meets an uncorrectable word while the
rewriter reads it, is dropped and counted by reason. A frame released with
action drop is dropped and counted. An output frame longer than 1518 bytes is
dropped and counted as a length drop, and so is an output of 0 bytes. When
several reasons apply, the first of action drop, double flag, range flag and
output length is counted and gives the trace action. The rewriter starts a
frame only when the transmit FIFO has room for the whole frame, and it waits at
the frame boundary otherwise. Then it frees the window back to the loader and
the frame's space in the packet store.

7. Ports and speed bridges
==========================

7.1 Receive
-----------

RX_CTL carries RX_DV on the rising edge of RXC and RX_DV XOR RX_ER on the
falling edge. RXD carries bits 3:0 of a byte on the rising edge and bits 7:4 on
the falling edge. A frame is any number of 0x55 bytes, the SFD 0xD5, then the
frame and its FCS (CRC-32 of IEEE 802.3). Frames are checked and sorted as
follows, in this order of precedence:

================  ==============================================  =====================
Reason            Condition (lengths include the FCS)             Counter
================  ==============================================  =====================
error             RX_ER asserted during the frame                 PORT_RX_DROP_ERROR
oversize          more than 1522 bytes                            PORT_RX_DROP_OVERSIZE
runt              fewer than 64 bytes                             PORT_RX_DROP_RUNT
FCS               bad FCS                                         PORT_RX_DROP_FCS
PAUSE             DA 01-80-C2-00-00-01, type 0x8808, opcode 1     PORT_RX_PAUSE
MAC control       type 0x8808, other opcode                       PORT_RX_DROP_CONTROL
store full        free store space below the frame length         PORT_RX_DROP_STORE_FULL
accepted          stored without its FCS                          PORT_RX_FRAMES
================  ==============================================  =====================

A received PAUSE holds the transmitter before its next frame start for quanta x
64 cycles of clk_tx (512 bit times per quantum). Each received PAUSE replaces
the hold in force, as IEEE 802.3 Annex 31B requires, so quanta 0 ends it.

7.2 Transmit
------------

The transmitter starts a frame only when it is complete in the transmit FIFO.
It sends seven 0x55 bytes, the SFD, the frame padded with zeros to 60 bytes and
the FCS, followed by at least 12 bytes of idle. While the link is down (receive
clock lost) it discards frames and counts them (PORT_TX_DROP_LINK_DOWN). A
frame that the rewriter aborted (tx_last with tx_bytes = 0, section 12.5) is
taken back at the FIFO's write side before it is published, so the
transmitter never sees it. The rewriter counts it (PATH_DROP_ECC).

When the packet store's use rises above HIGH_WATER (24,576 bytes after reset)
the transmitter sends a PAUSE frame at its next frame boundary with quanta
0xFFFF and repeats it every 16,384 clk_tx cycles while the level stays above
LOW_WATER (16,384 bytes after reset). When the level falls below LOW_WATER it
sends one PAUSE with quanta 0. Every PAUSE sent is counted (PORT_TX_PAUSE). The
PAUSE frame is DA 01-80-C2-00-00-01, SA from PORT_MAC (02-00-00-00-00-0n after
reset), type 0x8808, opcode 0x0001, the quanta and 42 zero bytes. A received
PAUSE holds data frames only, so the port's own PAUSE frames are sent while it
is held, as IEEE 802.3 Annex 31B requires.

7.3 Clock monitor
-----------------

A 4-bit prescaler on each RXC, reset only at power-on, feeds its top bit through
a two-flop synchronizer to clk_core. A counter counts its rising edges over
windows of 4096 clk_core cycles, 640 at 125 MHz. A count outside 634 to 646
declares the clock lost. The port then holds its receive domain in reset,
discards the partial frame (PORT_RX_DROP_CLOCK_LOST), reports link down, counts
the event (PORT_CLOCK_LOST) and raises attention. After one full window in
range the receive domain is released, and reception resumes at the next frame
start.

7.4 PHY interrupt
-----------------

Each PHY has its own active-low interrupt pin, which a pull-up holds high while
the PHY releases it. The pin of port n passes a two-flop synchronizer to
clk_core and is reported in that port's PORT_STATUS. Bit 18 follows the
synchronized pin and is high while the interrupt is asserted. Bit 19 is set in
every cycle in which the interrupt is asserted and is cleared by a read of
PORT_STATUS, so a read while the pin is still asserted leaves it set. Each
assertion also sets ATTENTION bit 8 + n, which raises the attention flag while
ATTENTION_MASK bit 8 + n is set. The host finds the cause in the PHY's own
registers over MDIO (section 8.7).

Both bits and the detection of an assertion are kept on clk_core. A power-on or
core reset clears bit 19 and ATTENTION, and a pin that is still asserted when
the reset ends sets bit 19 and ATTENTION bit 8 + n again in the first cycles
after it. A receive, transmit or memory reset leaves both bits unchanged and
raises no new attention event.

8. Register map
===============

8.1 Register bus
----------------

The host bridge is the only master of a 32-bit register bus on clk_core with
byte addresses. Accesses are 32-bit and aligned. The unit bases are given in the
following table.

==============================  ==============================================
Base                            Unit
==============================  ==============================================
0x0000_0000                     system
0x0001_0000                     coprocessor
0x0002_0000 + 0x1000 x n        port n (MAC, bridge, store, clock monitor)
0x0003_0000 + 0x1000 x e        engine e control and status
0x0004_0000 + 0x1000 x e        loader and rewriter e
0x0005_0000                     trace (section 11.2)
0x0006_0000                     SDRAM controller (section 11.3)
0x0007_0000                     MDIO masters (left 0x000, right 0x100, section 8.7)
0x0010_0000 + 0x2000 x e        engine e instruction memory (8 KB)
0x0018_0000 + 0x1000 x e        engine e data memory (4 KB)
0x8000_0000                     trace memory (32 MB, block reads)
0xFFFF_0000                     host bridge (clk_usb domain)
==============================  ==============================================

A unit answers an access to its range within 16 cycles. An unused offset inside
a unit's range aborts with code 3. Counters are 32 bits, count up, wrap, and are
cleared by their domain's reset.

Every register on the register bus is answered on clk_core. A few counters
count events of another domain and are kept there: PORT_RX_DROP_NOT_READY on
clk_rx n, the PORT_TX_* counters on clk_tx, and SDRAM_STATUS and the SDRAM
counters on clk_mem. Each is copied to
clk_core as a snapshot through a handshake with held data, so a read returns a
whole value that was current at most 16 clk_core cycles before the read.
Settings for another domain are held on clk_core and reach it as held levels.

Trace memory (0x8000_0000 up) is not on the register bus. The host bridge reads
it through the trace readout path (section 11.3). READ and READ_BLOCK are
served there, and a write aborts with code 6.

8.2 System registers
--------------------

=======  ===============  ====  ====================================================
Offset   Name             R/W   Contents
=======  ===============  ====  ====================================================
0x000    SYSTEM_ID        R     0x4856_4301
0x004    SYSTEM_SCRATCH   RW    any value
0x008    ATTENTION        RW1C  bit n port n link change, 4 ECC uncorrectable,
                                5 trace trigger, 6 engine trap, 7 parity error,
                                8 + n port n PHY interrupt asserted
0x00C    ATTENTION_MASK   RW    bits enabled for the attention flag (0xFFF after reset)
0x010    CYCLE_LOW        R     clk_core cycle counter, low word (latches the high)
0x014    CYCLE_HIGH       R     latched high word
0x018    LEDS             RW    bits 3:0 drive the LEDs
=======  ===============  ====  ====================================================

The cycle counter reads 0 in the first clk_core cycle after a core reset, and
the trace record's timestamp (section 11.1) counts on the same basis.

8.3 Coprocessor registers
-------------------------

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    COPROC_HEADER_DEPTH          RW   H in bytes, 32 to 192 in steps of 8 (128)
0x004    COPROC_INJECT                RW   bit 0 armed, bit 1 double, bits 3:2 engine,
                                           bits 15:8 first bit (0 to 71), bits 23:16
                                           second bit (0 to 71), bits 28:24 window
                                           codeword (0 to 31)
0x010    COPROC_REQUESTS              R    requests granted
0x014    COPROC_SLOTS                 R    slots used
0x018    COPROC_BANK_CONFLICTS        R    cycles a loader or rewriter port waited
                                           while a slot used its bank port, summed
                                           over the ports
0x01C    COPROC_INTERLOCK_STALLS      R    cycles requests waited while their thread
                                           was busy, summed over the requests
0x020    COPROC_ECC_CORRECTED         R    codewords corrected
0x024    COPROC_ECC_UNCORRECTABLE     R    codewords uncorrectable
0x028    COPROC_RANGE_ERRORS          R    requests refused
0x02C    COPROC_STARVED               R    empty grants for starved loader or rewriter
                                           ports
=======  ===========================  ===  =============================================

8.4 Port registers
------------------

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    PORT_CONTROL                 RW   bit 0 receive enable, 1 transmit enable,
                                           2 send PAUSE, 3 honour PAUSE (all 1)
0x004    PORT_STATUS                  R    bits 9:0 last monitor count, 16 link up,
                                           17 clock lost since last read (cleared by read),
                                           18 PHY interrupt asserted, 19 PHY interrupt
                                           asserted since last read (cleared by read)
0x008    PORT_STORE_LEVEL             R    bytes used in the packet store
0x00C    PORT_HIGH_WATER              RW   bytes (24,576)
0x010    PORT_LOW_WATER               RW   bytes (16,384)
0x014    PORT_MAC_LOW                 RW   bytes 2 to 5 of the port's MAC address
0x018    PORT_MAC_HIGH                RW   bytes 0 and 1 in bits 15:0
0x100    PORT_RX_FRAMES               R    frames accepted into the store
0x104    PORT_RX_BYTES                R    bytes accepted, without FCS
0x108    PORT_RX_DROP_FCS             R
0x10C    PORT_RX_DROP_RUNT            R
0x110    PORT_RX_DROP_OVERSIZE        R
0x114    PORT_RX_DROP_ERROR           R
0x118    PORT_RX_DROP_STORE_FULL      R
0x11C    PORT_RX_DROP_CONTROL         R
0x120    PORT_RX_PAUSE                R    PAUSE frames received
0x124    PORT_CLOCK_LOST              R    clock-lost events
0x128    PORT_RX_DROP_CLOCK_LOST      R    partial frames discarded at a clock loss
0x12C    PORT_RX_DROP_NOT_READY       R    frames discarded while the core side was
                                           not ready or bit 0 was clear (counted on
                                           the receive side)
0x140    PORT_TX_FRAMES               R    data frames sent (the port's own PAUSE
                                           frames are counted in PORT_TX_PAUSE alone)
0x144    PORT_TX_BYTES                R    bytes of data frames sent, padding
                                           included, without preamble and FCS
0x148    PORT_TX_PAUSE                R    PAUSE frames sent
0x14C    PORT_TX_PAUSED_QUANTA        R    sum of the quanta of every PAUSE received
                                           while bit 3 is set, including those that a
                                           later PAUSE cut short
0x150    PORT_TX_DROP_LINK_DOWN       R
0x154    PORT_TX_DROP_CUT             R    frames cut by a reset (sections 3.6 and
                                           7.2)
=======  ===========================  ===  =============================================

While PORT_CONTROL bit 0 is clear, a frame that starts is not taken and is
counted in PORT_RX_DROP_NOT_READY alone, but a received PAUSE is still
honoured. While bit 1 is clear, the transmitter starts no frame, PAUSE frames
included, and frames wait in the transmit FIFO. While the link is down it
still discards them (section 7.2).

8.5 Engine and loader registers
-------------------------------

The engine registers are given in the following table.

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    ENGINE_CONTROL               RW   bit 0 run (1, section 5.2), bit 1 allow
                                           clock gate (1)
0x004    ENGINE_WAITING               R    bits 7:0 threads waiting for a packet,
                                           bits 15:8 threads waiting for a response
0x008    ENGINE_TRAPPED               R    bit t thread t halted
0x00C    ENGINE_PARITY_ERRORS         R
0x010    ENGINE_INSTRUCTIONS          R    instructions retired
0x014    ENGINE_GATED_CYCLES          R    cycles with the clock gate closed
                                           (section 12.3)
0x020    ENGINE_PC0 to ENGINE_PC7     R    0x020 + 4t, program counter of thread t,
                                           and for a halted thread the address of the
                                           instruction that trapped (for a jump or
                                           taken branch to a target that is misaligned
                                           or outside the instruction memory, the jump
                                           or branch itself)
=======  ===========================  ===  =============================================

The loader and rewriter registers are given in the following table.

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    PATH_LOADED                  R    frames handed to threads
0x004    PATH_SENT                    R    frames passed to the transmit FIFO
0x008    PATH_DROP_PROGRAM            R    released with action drop
0x00C    PATH_DROP_ECC                R    window flagged or uncorrectable on read
0x010    PATH_DROP_RANGE              R    window range flag set
0x014    PATH_DROP_LENGTH             R    output longer than 1518 bytes or empty
0x018    PATH_WAIT_CYCLES             R    cycles waiting for transmit FIFO room
0x01C    PATH_DROP_CUT                R    frames whose rest was discarded on a transmit
                                           FIFO reset (section 3.6)
=======  ===========================  ===  =============================================

8.6 Host bridge registers
-------------------------

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    BRIDGE_RESET                 RW   write 1 to pulse: bit 0 core, 1 transmit,
                                           2 memory, 3 to 6 receive port 0 to 3; read:
                                           bit set while the domain is not ready
0x004    BRIDGE_FRAMES                R    command frames received
0x008    BRIDGE_CRC_ERRORS            R    command frames with a bad CRC
0x00C    BRIDGE_FRAMING_ERRORS        R    frames answered with code 2, and frames of
                                           more than 2,048 content bytes (code 7)
0x010    BRIDGE_TIMEOUT               RW   access timeout in clk_usb cycles (1024)
=======  ===========================  ===  =============================================

A read of BRIDGE_RESET bit 3 + n shows the core side of port n's receive FIFO,
so the bit also reads 1 while a core reset clears that side. A frame answered
with code 7 because its response would exceed 2,048 bytes is not counted in
BRIDGE_FRAMING_ERRORS.

8.7 MDIO registers
------------------

Each side has one MDIO master on clk_core, which serves the two PHYs of that
side (ports 0 and 1 on the left, 2 and 3 on the right) by PHY address. MDC runs
at 2.5 MHz (clk_core divided by 20) only while a transaction is in progress,
and MDIO is released while no transaction is in progress. A
transaction is an IEEE 802.3 clause 22 frame of 32 preamble bits and 32 frame
bits, so it takes 25.6 us. The registers of one side are given in the following
table. The left master is at offset 0x000 and the right one at 0x100.

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    MDIO_COMMAND                 RW   bits 4:0 register address, bits 12:8 PHY
                                           address, bit 16 read (1) or write (0); a
                                           write with bit 31 set starts a transaction,
                                           and bit 31 reads as busy
0x004    MDIO_DATA                    RW   bits 15:0 data to write, and after a read
                                           the data read
0x008    MDIO_STATUS                  R    bit 0 busy
=======  ===========================  ===  =============================================

A write to MDIO_COMMAND or MDIO_DATA while busy is ignored and answered OK. A
read from a PHY that does not answer returns 0xFFFF, because the pull-up holds
MDIO high. The PHY reset pins are driven low while the power-on reset is
asserted. The PHY interrupt pins are reported in PORT_STATUS and ATTENTION
(section 7.4).

9. Host protocol
================

The host bridge moves bytes over the USB FIFO pins in the FT232H 245
synchronous FIFO mode. usb_clkout is the 60 MHz clock. Every FPGA output changes
on its rising edge, and the device samples on its rising edge. To read, while
RXF# is low the FPGA drives OE# low, and from the next cycle RD# low, and a byte
moves on each rising edge where RD# and RXF# are both low. To write, while TXE#
is low a byte moves on each rising edge where WR# and TXE# are both low, with
the FPGA driving the data and OE# high. The FPGA never drives the data pins
while OE# is low. SIWU# is held high.

Frames on the USB FIFO are delimited by the flag byte 0x7E. Inside a frame,
0x7E and 0x7D are sent as 0x7D followed by the byte XOR 0x20. The unescaped
frame content is a type byte, a sequence byte, the body and a CRC-16 over type,
sequence and body, most significant byte first. The CRC is CRC-16/CCITT-FALSE
(polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR; the
check value of "123456789" is 0x29B1). The content of a frame is at most 2048
bytes. The flag that ends a frame also starts the next, so bytes between two
frames form a frame. An empty frame is ignored.

Type 0x00 is a command frame from the host and its response from the bridge,
which carries the same sequence byte. Type 0x01 is an attention frame from the
bridge, whose body is one status byte. The bridge sends an attention frame when
the attention flag rises while no frame is being received or served. The
sequence byte of an attention frame has no meaning.

The bridge receives, executes and answers one frame before it reads the next,
so responses leave in the order of the command frames. It copies the sequence
byte into the response without checking it and keeps no record of earlier
sequence bytes, so a frame sent twice executes twice. The response to a frame
with a bad CRC carries the sequence byte as received.

A command body is a sequence of commands. A response body holds one response
per command, in order. All fields are big-endian. The commands are given in the
following table.

======  ============  ===========================  ====================================
Code    Command       Command fields               Response
======  ============  ===========================  ====================================
0x01    READ          address (4)                  0x01, status, data (4)
0x02    WRITE         address (4), data (4)        0x02, status
0x03    READ_BLOCK    address (4), count (2)       0x03, data (4 x count),
                                                   count done (2), status
0x04    WRITE_BLOCK   address (4), count (2),      0x04, status, count done (2)
                      data (4 x count)
0x05    POLL          none                         0x05, status
======  ============  ===========================  ====================================

READ_BLOCK and WRITE_BLOCK access count consecutive words from the given
address upwards.

The status byte carries the attention flag in bit 7 and the abort code in bits
3:0, given in the following table.

=====  ===================  ==================================================
Code   Name                 Meaning
=====  ===================  ==================================================
0      OK
1      CRC error            frame CRC wrong, no command executed
2      framing error        bad escape, unknown command or truncated command
3      no such address      no unit answers the address
4      timeout              the target did not answer within BRIDGE_TIMEOUT
5      target in reset      the target domain is not ready
6      target error         the target answered with an error
7      overflow             frame or response longer than 2048 bytes
=====  ===================  ==================================================

A whole frame is received and its CRC checked before any of its commands runs,
so a corrupt frame changes no register. A frame with a bad CRC, a framing error
or an overflow is answered by a response frame whose body is the single
response 0x00 with the status code, and none of its commands runs. A frame of
more than 2,048 content bytes is answered with code 7, and a frame of fewer
than four content bytes, or with 0x7D followed by a byte other than 0x5E or
0x5D, with code 2, whatever its CRC. A frame with a good CRC and a type other
than 0x00 is answered with code 2. In a good frame every command runs in order
and reports its own status. A WRITE_BLOCK stops at its first aborted word and
reports the count done. A READ_BLOCK stops reading at its first aborted word as
well, but its response always holds count words, so its length is fixed by the
command. Every word from the first aborted one on is sent as zero, the count
done gives the words read before it, and the status byte at the end gives the
abort code of that word (or OK).

10. Rates and sizes
===================

The figures of this section are worked out by scripts/doc_rates.py from the
line rate, the window geometry and the reference programs, and the slot counts
are checked against the reference model (section 10.2). Figures that depend on
timing (bank conflicts, interlock stalls, blocked turns) come from the
full-length rate runs and are marked open until such a run exists for the RTL
described here.

10.1 Line rate
--------------

A port at line rate carries 10^9 / ((F + 20) x 8) frames per second of F bytes
including the FCS, because every frame also takes 8 bytes of preamble and SFD
and 12 bytes of gap. The 128-byte case is the target, and the image must carry
every longer frame at line rate as well. For 128-byte frames this gives
10^9 / (148 x 8) = 844,595 frames per second per port and 3.378 million for
the four ports. The cases used in this section are given in the following
table. The last column is the number of clk_core cycles between two frames of
one port (50 MHz divided by the frame rate).

==========  ==================  ==================  =====================
Frame       Frames/s per port   Frames/s, 4 ports   Cycles between frames
==========  ==================  ==================  =====================
64 bytes    1,488,095           5.952 M             33.6
128 bytes   844,595             3.378 M             59.2
1518 bytes  81,274              0.325 M             615.2
==========  ==================  ==================  =====================

10.2 Coprocessor slots
----------------------

The coprocessor grants one slot per clk_core cycle, 50 M slots per second. A
program that takes s slots per packet loads it by s x 3.378 M / 50 M at the
128-byte rate, so at most 14 slots per packet fit before empty grants take
their share. An edit takes two slots only when its span covers more than
eight 16-byte words, which no edit of a header of up to 211 bytes does
(section 4.3), so every reference program takes one slot per request. The
requests on the longest path of each reference program (firmware/NAME.S) and
the resulting load are given in the following table. Each packet ends with a
RELEASE, which takes a slot as well.

===========  ==================================================  =====  ===========  =====
Program      Requests per packet (longest path)                  Slots  Demand       Load
===========  ==================================================  =====  ===========  =====
vlan_push    1 insert, 1 release                                 2      6.76 M/s     14 %
vlan_pop     1 extract, 1 delete, 1 release                      3      10.14 M/s    20 %
mpls_swap    2 extracts, 1 modify, 1 release                     4      13.51 M/s    27 %
ipv4_ttl     2 extracts, 1 modify (TTL and checksum), 1 release  4      13.51 M/s    27 %
reference    as ipv4_ttl or mpls_swap                            4      13.51 M/s    27 %
ten_request  5 extracts, 5 modifies, 1 release                   11     37.16 M/s    74 %
mid_edit     5 inserts, 5 deletes at offsets 64 and 84,          11     37.16 M/s    74 %
             1 release
===========  ==================================================  =====  ===========  =====

The ten field requests of ten_request are the 33.8 M requests per second of
the requirements, and its release brings the demand to 37.2 M/s. A 128-byte
frame loads a 124-byte header, and the longest span of mid_edit is 68 bytes,
well inside the 113 bytes that one slot covers at any alignment. The figures
are worked out by scripts/doc_rates.py. The reference model counts 11.000
slots per packet for both rate_mid_edit.stim and rate_ten_request.stim
(``hvc_model run NAME.stim --stats FILE``), and the full-length runs of the
RTL give the same 11.00 (runs/rate-revised.md).

The loads leave out empty grants for starved loader and rewriter ports
(COPROC_STARVED) and the cycles in which no thread is eligible because every
waiting thread is busy. At 64-byte frames the four-slot programs load the
coprocessor to 48 %, and ten_request would need 131 %, so it cannot run at
that rate.

10.3 Engine issue turns
-----------------------

Engine n serves port n, and its thread t takes every eighth frame. With T = 8
threads, a thread receives a packet every T x 50 M / 844,595 cycles and issues
in every T-th cycle, so it has 59.2 issue turns per packet at the 128-byte
rate, and 33.6 at 64 bytes. A packet uses one turn per instruction from
PKT.WAIT to the jump back, plus the turns that it skips while blocked on
HV.EXT, HV.LEN, HV.REL, a full request queue or the next packet. A request is
granted 4 cycles after it is taken at the earliest, a blocking request's
response follows 5 cycles after its grant, and a posted MODIFY, INSERT or
DELETE keeps its thread busy for 7 cycles after its grant, so a thread's
requests are served one after another. The instructions on the longest path
of each program and its blocking requests are given in the following table.
The turns per packet are the means measured in the full-length rate runs at
128-byte frames (runs/rate-revised.md), and programs without such a run are
marked not run.

===========  ============  =================  ================
Program      Instructions  Blocking requests  Turns per packet
===========  ============  =================  ================
vlan_push    6             1                  not run
vlan_pop     6             2                  not run
mpls_swap    14            3                  not run
ipv4_ttl     14            3                  not run
reference    17            3                  22.0 at 1518 bytes
ten_request  14            6                  31.7
mid_edit     15            1                  18.7
===========  ============  =================  ================

Every program spends fewer than a third of its 59 turns on instructions. A
thread's ten requests of ten_request take at least about 11 x 7 = 77 cycles,
under 10 of its turns, before any wait for other threads.

10.4 Bank ports
---------------

Each of the eight banks has one read and one write port, so the banks take
400 M reads and 400 M writes per second. At the 128-byte rate a loader writes
16 codewords per packet (124 header bytes from window byte 32, codewords 4 to
19) and a rewriter reads up to 17 (a header that no longer starts on a
codeword boundary), each access taking one bank port cycle. For the four ports
this is 54.1 M writes (13.5 %) and 57.4 M reads (14.4 %) per second, so more
than one loader write and more than one rewriter read per cycle, which is why
the coprocessor has two paths of each kind (section 4.4). The two loaders of a
write path bring it 27.0 M codewords per second (54 % of its cycles), and the
two rewriters of a read path up to 28.7 M (57 %).

The slots add the words that their requests touch. The busiest program,
mid_edit, reads and writes 43 words per packet, which with the loader and
rewriter accesses brings all reads to 51 % and all writes to 50 % of the bank
ports at line rate.

ten_request concentrates its load. All of its fields lie in header bytes 0 to
15, which are window word 2 in bank 2. The read port of bank 2 carries 10 slot
reads and 2 rewriter reads per packet, 40.5 M reads per second or 81 %, so a
rewriter read of bank 2 is the access most likely to wait and, after 8
cycles, to reserve an empty grant.

10.5 Packet store
-----------------

The packet store of each port is a simple dual-port RAM of 32-bit words on
clk_core, 200 MB/s per port and direction. The receive side writes every stored
byte once, and the loader and rewriter read it once between them (bytes 0 to
H' - 1 and H' to the end). The loads per port are given in the following table.
The 1518-byte case is the heaviest.

==========  ===============  ==========  ====
Frame       Words per frame  Bandwidth   Load
==========  ===============  ==========  ====
64 bytes    15               89.3 MB/s   45 %
128 bytes   31               104.7 MB/s  52 %
1518 bytes  379              123.2 MB/s  62 %
==========  ===============  ==========  ====

The rewriter writes one 32-bit word per cycle into the transmit FIFO, so a
124-byte frame takes 31 of the 59 cycles available per frame.

10.6 Trace, SDRAM and USB
-------------------------

Trace writes 16 bytes per packet. The SDRAM is 16 bits wide at 100 MHz,
200 MB/s raw and 140 MB/s at the 70 % efficiency assumed for mixed bursts and
refresh. Host readout is limited by the USB FIFO to 60 MB/s, one byte per
clk_usb cycle. The loads are given in the following table. The ring holds
2,097,152 records (32 MB).

==========  ============  ====================  ====================  ==========
Frame       Trace writes  Writes with readout   Readout left          Ring holds
==========  ============  ====================  ====================  ==========
64 bytes    95.2 MB/s     155.2 MB/s (111 %)    44.8 MB/s             0.35 s
128 bytes   54.1 MB/s     114.1 MB/s (81 %)     60 MB/s               0.62 s
1518 bytes  5.2 MB/s      65.2 MB/s (47 %)      60 MB/s               6.45 s
==========  ============  ====================  ====================  ==========

At 64-byte frames writes and readout together exceed the SDRAM, so trace writes
have strict priority and readout takes what is left, paced by the USB FIFO's
flow control. No record is lost to readout in any case.

The data pins carry the command frames as well as the responses, so trace data
reach the host at less than 60 MB/s. A READ_BLOCK moves at most 510 words
(2,040 bytes), because its response of type, sequence, code, data, count done,
status and CRC fills the 2,048 content bytes of a frame. Its command frame
holds 11 content bytes (type, sequence, code, address, count and CRC). Each
frame adds two flags, and a content byte of random data is escaped in 2 of 256
cases, which gives 16 escapes in the response. RD# may fall only a cycle after
OE# (section 9). The bridge also leaves the data pins undriven for a cycle
before OE# falls and for a cycle after it rises, to avoid driving the bus
together with the device. The clk_usb cycles of one block are given in the
following table.

=============================================  ======
Item                                           Cycles
=============================================  ======
command frame on the pins                      13
response frame on the pins                     2,066
OE# ahead of RD#                               1
bound of the protocol                          2,080
data pins undriven around the two turns        2
readout target                                 2,082
=============================================  ======

No bridge under this protocol delivers more than 2,040 / 2,080 x 60 = 58.85
MB/s of trace data. The readout target of this bridge is 2,040 / 2,082 x 60 =
58.79 MB/s, and it applies to every block of a run of back-to-back block reads
except the first and the last. The first block waits once for its first SDRAM
word, and the last has no further command to read while its own frame is
checked. A block read that cannot continue an earlier request also waits for
its first word (section 11.3), so readout during a capture stays below the
target.

10.7 Buffer sizes and PAUSE margin
----------------------------------

The receive FIFO of each port holds 4 KB of 32-bit words with their frame
tags. It is written at 125 MB/s and read at up to 200 MB/s, so it holds about
one frame in normal operation, and it can hold two maximum frames while the
core side finishes a frame. The transmit FIFO also holds 4 KB. Two maximum
frames (2 x 1518 bytes) fit, so the rewriter writes the next frame while the
transmitter sends the current one, and the line never waits for the rewriter.

The packet store holds 32,768 bytes, 264 frames of 124 bytes. Above HIGH_WATER
(24,576 bytes) the port sends PAUSE, which leaves 8,192 bytes free. The bytes
that can still arrive after the level crosses HIGH_WATER, at one byte per 8 ns
and with egress stopped, are given in the following table. Figures marked
assumed are taken for a gigabit copper PHY and a 100 m cable.

==========================================================  ==========
Step                                                        Byte times
==========================================================  ==========
store level reaches the transmit domain                     8
frame in progress on the transmitter (1522 + 8 + 12)        1,542
PAUSE frame with preamble (64 + 8)                          72
own PHY, cable and partner PHY (1 us assumed, 570 ns)       196
partner reaction (1024 bit times, IEEE 802.3 Annex 31B)     128
partner frame in progress (1522 + 8)                        1,530
partner PHY, cable and own PHY (as above)                   196
total                                                       3,672
==========================================================  ==========

The frames that arrive before the partner reacts need at most 3,672 bytes, so
a mark that leaves 4,096 bytes free covers them with 424 bytes to spare, and
HIGH_WATER leaves twice that. LOW_WATER (16,384 bytes) gives a hysteresis of
8,192 bytes. At LOW_WATER the store still holds 131 us of egress at line rate,
much longer than the partner needs to resume after the PAUSE with quanta 0.
The PAUSE is repeated every 16,384 clk_tx cycles (131 us) while its quanta of
0xFFFF last 33.6 ms, so the partner's timer never runs out while the level
stays above LOW_WATER.

10.8 Resources
--------------

The units and their resources are given in the following table. LUT figures
are estimates, and the synthesized figures replace them once they exist. The
unit table of the requirements gives the coprocessor 9,000 LUTs and 16 EBR.
Each revised coprocessor bank holds 128 rows of 144 bits in four EBR in
512x36 mode, so the eight banks take 32 EBR, because the 16 EBR of the table
cannot carry the 128-byte slot that ten mid-header edits at line rate need
(section 10.2). The external rate is kept and the EBR estimate is exceeded.

=============================================  =====  ======  =====
Unit                                           Count  LUTs    EBR
=============================================  =====  ======  =====
Header-vector coprocessor and banks            1      9,000   16
Threaded packet engine                         4      12,000  32
Header loader and egress rewriter              4      7,200   0
Gigabit MAC with speed bridge and store        4      11,200  80
Trace capture and trigger                      1      3,500   8
SDR SDRAM controller                           1      1,500   0
Host bridge and register link                  1      1,800   2
Memory, clock and reset wrappers               1      2,000   0
Total                                                 48,200  138
=============================================  =====  ======  =====

The coprocessor's lanes hold most of its logic. Each lane has two ECC checks
and corrections (about 170 LUTs each), two encoders (about 65 each) and a
128-bit byte mover and merge (4 to 6 LUTs a bit), so the eight lanes take
9,000 to 10,500 LUTs, and with the field path, the request queues, the thread
state and the registers the coprocessor is estimated at 14,000 to 16,000. With
the table's other units this gives 53,200 LUTs (64 % of 83,640) and 154 EBR
(74 % of 208). The other units measured about 31,000 LUTs together in the
full-size runs of the first coprocessor (runs/full-size-routed.md), so the
whole design is expected nearer 45,000 to 47,000 LUTs (55 %). It uses no
multiplier.

Synthesized alone (`flow/coproc_ooc.sh NAME SEED -nowidelut`), the revised
coprocessor of commit cf11ca2 takes 21,137 LUT4, 1,244 CCU2C and 274
DPR16X4, or 24,721 LUT equivalents, with 13,802 flops and 32 EBR
(runs/coproc-ooc.md, section 9). By cell name the eight lanes take 10,656 of
them, the issue unit 6,774, and the slot decode, field path, read paths and
bank access 1,389 to 1,433 each. The lanes come to slightly more than their
estimate of 9,000 to 10,500, so most of the excess over the 14,000 to 16,000
estimated for the unit (8,700 to 10,700 LUTs) lies in the issue unit and the
paths around the lanes. At commit adacbc6 the bank access computes its
arbitration ahead for every combination of free banks, and the unit takes
26,299 LUT equivalents and 13,310 flops (runs/coproc-ooc.md, section 10).

The first coprocessor took 21,186 LUTs in the synthesized design of commit
a9baed2 (64-bit words), and about 25,300 LUT equivalents with 128-bit words
in window order (commit fe4b8f7, runs/coproc-ooc.md). Its records keep those
runs.

11. Trace
=========

11.1 Record
-----------

Trace writes one 16-byte record per released packet. Its fields are given in
the following table. Bit 127 is the most significant bit of the first byte
written to memory.

=========  ===================================================================
Bits       Field
=========  ===================================================================
127:96     timestamp, clk_core cycles at the release grant (low 32 bits)
95:94      port
93:91      thread
90:89      action (0 sent, 1 program drop, 2 ECC drop, 3 range or length drop)
88:80      header length loaded (H')
79:71      header length at release
70:60      frame length in, without FCS
59:55      requests of the packet (saturating at 31)
54:48      request classes used: bit 0 EXTRACT, 1 MODIFY, 2 INSERT, 3 DELETE,
           4 LENGTH, 5 checksum adjust, 6 an uncorrectable word seen
47:32      stall cycles of the packet's requests (saturating)
31:24      bank conflicts met by the packet's requests (saturating)
23:16      interlock stalls of the packet's requests (saturating)
15:0       packet sequence number on the port (frame index k modulo 65,536)
=========  ===================================================================

Timestamp, stall, bank conflict and interlock fields depend on timing. The rest
are deterministic and are produced by the reference model.

11.2 Capture and trigger
------------------------

The trace unit on clk_core takes the record of each released packet from the
four paths, serves them round robin, one record per cycle, and writes each
record with its ring index into a record FIFO of 512 entries towards clk_mem.
Record i of a capture is stored at trace memory byte offset
16 x (i mod 2,097,152), so the 32 MB form a ring. A record is lost, and counted
in TRACE_LOST, when its path's holding register is still full, when the record
FIFO is full or when it is not ready. A lost record takes no index.

Capture runs while TRACE_CONTROL bit 0 is set. Writing 1 to bit 2 restarts it
at index 0 and clears the trigger state and TRACE_LOST. While the trigger is
armed (bit 1), it fires on the first record that meets every enabled condition
of TRACE_TRIGGER, or on the first record if none is enabled. The conditions
are given in the following table.

===================  ==============================================================
Condition            Met by a record whose
===================  ==============================================================
thread               global thread 8 x port + thread equals TRACE_TRIGGER bits 12:8
instruction class    request classes (bits 54:48) share a bit with bits 22:16
stall threshold      stall cycles (bits 47:32) are at least TRACE_STALL_THRESHOLD
bank conflict        bank conflict count (bits 31:24) is not zero
===================  ==============================================================

When the trigger fires, its record's index is kept in TRACE_TRIGGER_INDEX, the
arm bit clears, ATTENTION bit 5 is set and trigger_out goes high. Capture then
writes TRACE_POST_COUNT more records and stops. The ring then holds the trigger
record, the records after it and up to 2,097,151 - TRACE_POST_COUNT records
before it. Records released after the stop are neither written nor counted as
lost, and the trigger examines only records that are written. trigger_out
follows TRACE_STATUS bit 1, so it stays high until the next restart.

The trace registers are given in the following table.

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    TRACE_CONTROL                RW   bit 0 capture (0), bit 1 trigger armed (0,
                                           cleared when it fires); writing 1 to bit 2
                                           restarts the capture (reads 0)
0x004    TRACE_STATUS                 R    bit 0 capturing, bit 1 triggered, bit 2
                                           stopped after the post-trigger count, bit 3
                                           the record at ring offset 2,097,151 has
                                           been written since the restart
0x008    TRACE_TRIGGER                RW   bit 0 thread, 1 instruction class, 2 stall
                                           threshold, 3 bank conflict enabled; bits
                                           12:8 thread; bits 22:16 class mask (0)
0x00C    TRACE_STALL_THRESHOLD        RW   bits 15:0 stall cycles (0xFFFF)
0x010    TRACE_POST_COUNT             RW   bits 20:0 records after the trigger
                                           (1,048,576)
0x014    TRACE_WRITE_INDEX            R    bits 20:0 ring offset of the next record
                                           to be written (its index mod 2,097,152)
0x018    TRACE_TRIGGER_INDEX          R    bits 20:0 ring offset of the trigger record
0x01C    TRACE_LOST                   R    records lost
=======  ===========================  ===  =============================================

11.3 SDRAM controller and readout
---------------------------------

The SDRAM controller on clk_mem drives a 16-bit SDR SDRAM of 32 MB (4 banks of
8192 rows of 512 columns) at 100 MHz. Trace memory byte offset a is column
a[9:1], bank a[11:10] and row a[24:12], and a column holds byte a (even) in
DQ 15:8 and byte a + 1 in DQ 7:0. The mode register sets bursts of 8
sequential columns, so one burst moves one 16-byte record. DQM is held low.

The controller keeps one row open per bank and precharges a bank only for a
row miss or a refresh. It issues AUTO REFRESH every SDRAM_REFRESH_INTERVAL
cycles (780, 7.8 us), which keeps all 8192 rows within 64 ms. Refresh goes
first when it is due, then trace writes, then readout. Trace writes therefore
have strict priority over readout, and a burst in progress is never cut.

After its reset the controller waits 20,000 cycles (200 us) with NOP commands,
then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER,
and sets SDRAM_STATUS bit 0. The timing fields of SDRAM_TIMING are taken at
this initialization, and their reset values follow from the part figures in
the external timing budgets.

The host bridge reads trace memory by READ and READ_BLOCK at 0x8000_0000 plus
the byte offset. A request (address and word count) crosses to clk_mem by
handshake. The controller reads whole bursts into a readout FIFO towards
clk_usb and issues a burst only while the FIFO has room for it, so readout is
paced by the bridge and the USB FIFO. A READ_BLOCK asks for the rest of trace
memory, up to 65,535 words, when no trace write has been issued since the
previous request, so the FIFO fills beyond the block. A later READ or
READ_BLOCK continues that request if it starts at the next word and still no
trace write has been issued before its command frame was complete, and its
first word is then waiting. Any other read sends a request of its own, and the
words left of the earlier one are dropped. The bridge learns of trace writes
from the low bit of the write burst count. The 32-bit word at offset a holds byte a
in bits 31:24. A word beyond the end of the 32 MB aborts with code 3, a word
that does not arrive within BRIDGE_TIMEOUT aborts with code 4, and a word met
by a memory reset or read before the initialization has completed aborts with
code 5.

The SDRAM controller registers are given in the following table. They are
served on clk_core, and the counters are kept on clk_mem (section 8.1).

=======  ===========================  ===  =============================================
Offset   Name                         R/W  Contents
=======  ===========================  ===  =============================================
0x000    SDRAM_STATUS                 R    bit 0 initialized, bit 1 readout request open
0x004    SDRAM_REFRESH_INTERVAL       RW   bits 11:0 clk_mem cycles between refreshes
                                           (780)
0x008    SDRAM_TIMING                 RW   clk_mem cycles: bits 1:0 CAS latency, 2 or 3 (2),
                                           7:4 tRCD (3), 11:8 tRP (3), 15:12 tRAS (5),
                                           19:16 tRC (7), 23:20 tRFC (7), 27:24 tWR (2)
0x010    SDRAM_WRITE_BURSTS           R    records written
0x014    SDRAM_READ_BURSTS            R    readout bursts, those read ahead included
0x018    SDRAM_REFRESHES              R    AUTO REFRESH commands
0x01C    SDRAM_ACTIVATES              R    ACTIVE commands (row misses)
=======  ===========================  ===  =============================================

12. Unit interfaces
===================

The subsystem (hvc_subsystem) is the block that the ASIC carries. It contains
the coprocessor, the four engines with their clock gate cells and the four
path units, all on clk_core. Its ports are given in the following table, in
which p is a port and e an engine (0 to 3).

==========================  ===  =======  ==========================================
Port                        Dir  Width    Meaning
==========================  ===  =======  ==========================================
clock, reset                in   1        clk_core and the core reset
frame_*, store_*, tx_*      -    -        the core side of port p (section 12.5),
                                          each direction reversed
link_up[p]                  in   1        no effect inside the subsystem (the port's
                                          transmitter discards while the link is
                                          down, section 7.2)
register_select             in   17       bit 0 coprocessor, bits 1 to 4 engines 0
                                          to 3, 5 to 8 their instruction memories,
                                          9 to 12 their data memories, 13 to 16
                                          paths 0 to 3
register_write              in   1        shared by every slave (section 12.7)
register_address            in   16
register_write_data         in   32
register_ready              out  17       bits as register_select, except that a
register_read_data          out  17 x 32  memory answers on the bits of its engine,
register_error              out  17       so bits 5 to 12 stay low
trace_valid[p]              out  1        the rewriter of port p has finished a
                                          frame (one cycle, with the fields below)
trace_thread[p]             out  3        trace record bits 93:91 (section 11.1)
trace_action[p]             out  2        bits 90:89
trace_header_loaded[p]      out  9        bits 88:80
trace_header_released[p]    out  9        bits 79:71
trace_frame_length[p]       out  11       bits 70:60
trace_sequence[p]           out  16       bits 15:0
release_valid[e]            out  1        the coprocessor's release_valid,
release_buffer[e]           out  4        release_buffer and packet statistics
release_requests[e]         out  5        (section 12.2)
release_classes[e]          out  7
release_stalls[e]           out  16
release_conflicts[e]        out  8
release_interlocks[e]       out  8
attention_trap[e]           out  1        one cycle when a thread of engine e traps
attention_parity[e]         out  1        one cycle when that trap is an
                                          instruction parity error
attention_ecc               out  1        the coprocessor's attention_ecc
                                          (section 12.2)
==========================  ===  =======  ==========================================

12.1 Conventions
----------------

All unit ports between subsystem units are on clk_core. A valid and ready pair
transfers in a cycle where both are high. Vectors per engine or port are packed
arrays indexed by engine or port (for example ``logic [3:0][31:0] req_data``).
A window is named by a 4-bit buffer number {thread[2:0], buffer} within its
engine. Resets are active high and synchronous inside clk_core logic.

12.2 Coprocessor (hvc_coproc)
-----------------------------

The coprocessor ports are given in the following table (e is 0 to 3).

==========================  ===  =======  ==========================================
Port                        Dir  Width    Meaning
==========================  ===  =======  ==========================================
clock, reset                in   1        clk_core and its reset
engine_enable[e]            in   1        engine e clock enable; transfers only when high
request_valid[e]            in   1        a request from engine e (taken in any enabled
                                          cycle in which it is high)
request_thread[e]           in   3
request_code[e]             in   3        section 4.2
request_offset[e]           in   11       bit offset (EXTRACT, MODIFY), byte offset
                                          (INSERT, DELETE) in bits 7:0
request_size[e]             in   5        width - 1, or n - 1 in bits 2:0
request_value[e]            in   32
request_space[e]            out  8        registered: bit t set when thread t's queue
                                          has a free entry
response_valid[e]           out  1        held until an enabled cycle; taken then
response_thread[e]          out  3
response_data[e]            out  32
load_valid[e]               in   1        loader write of one window codeword
load_buffer[e]              in   4
load_word[e]                in   5        window codeword c
load_data[e]                in   64       byte 8c + i in bits 63 - 8i : 56 - 8i
load_ready[e]               out  1        the write is taken this cycle
load_done_valid[e]          in   1        set start 32, length, clear flags
load_done_buffer[e]         in   4
load_done_length[e]         in   9
release_valid[e]            out  1        a window released and drained (one cycle)
release_buffer[e]           out  4
release_start[e]            out  8
release_length[e]           out  9
release_status[e]           out  3        RELEASE status bits 2:0
release_action[e]           out  2        0 forward, 1 drop
read_valid[e]               in   1        rewriter read of one window codeword
read_buffer[e]              in   4
read_word[e]                in   5        window codeword
read_ready[e]               out  1        the read is taken this cycle
read_data_valid[e]          out  1        three cycles after the read was taken
read_data[e]                out  64       corrected data, byte order as load_data
read_error[e]               out  1        codeword was uncorrectable
release_requests[e]         out  5        packet statistics of the released window,
release_classes[e]          out  7        the trace record fields of section 11.1,
release_stalls[e]           out  16       valid with release_valid
release_conflicts[e]        out  8
release_interlocks[e]       out  8
header_depth                out  8        COPROC_HEADER_DEPTH, for the loaders
attention_ecc               out  1        high in the cycle after any uncorrectable codeword
slot_grant                  out  1        a slot is granted this cycle (observation
                                          only, for the port log of section 13.5)
slot_thread                 out  5        global thread of that slot
slot_empty                  out  1        this cycle makes an empty grant
register ports              -    -        section 12.7
==========================  ===  =======  ==========================================

12.3 Engine (hvc_engine)
------------------------

The engine ports are given in the following table.

==========================  ===  =======  ==========================================
Port                        Dir  Width    Meaning
==========================  ===  =======  ==========================================
clock, reset                in   1        clk_core and its reset
gated_clock                 in   1        clk_core from the engine's clock gate cell
engine_index                in   2        constant, returned by PKT.TID
clock_enable                in   1        from the engine's clock gate cell, for the
                                          flops on gated_clock
gate_enable                 in   1        the enable input of the engine's clock gate
                                          cell
gate_request                out  1        the engine may be gated (all threads waiting
                                          for a packet, nothing outstanding)
request_*, request_space,   -    -        the engine side of its coprocessor port
response_*
packet_valid                in   1        loader hands a window to a thread
packet_thread               in   3
packet_descriptor           in   32       section 5.3
register ports              -    -        section 12.7, covering control, status,
                                          instruction and data memory ranges
==========================  ===  =======  ==========================================

The thread pipeline, the register files, the thread state, the coprocessor
request register and the instruction and parity error counters run on
gated_clock. The register slave with ENGINE_GATED_CYCLES, the parity fill, the
instruction and data memories, the descriptor queues, gate_request and the
attention outputs run on clock. The host is therefore answered, and
descriptors are queued, while the gate is closed.

gated_clock is derived from clk_core by the gate cell, so both parts are on
one clock tree. A path between them is an ordinary single-cycle clk_core path
and has no synchronizer. Logic on clock that acts in step with the threads
(the fetch read, thread loads and stores, descriptor pops and the attention
pulses) must be qualified by gate_enable, not by clock_enable, because the ASIC
cell ties clock_enable high. ENGINE_GATED_CYCLES counts the cycles in which
gate_enable is low, so the two cell libraries give the same count.

The subsystem drives gate_enable high when gate_request is low or a
coprocessor response to the engine is valid. Host accesses do not change it.
A core reset clears gate_request in its first cycle and opens the gate from
its second, so it must last at least two cycles to reset the flops on
gated_clock.

12.4 Loader (hvc_loader) and rewriter (hvc_rewriter)
----------------------------------------------------

The loader reads the store's frame queue and writes windows. The rewriter reads
windows and the store and writes the transmit FIFO. The loader passes a
descriptor (store address, frame length, H') per frame to the rewriter through a
16-entry FIFO inside the path unit (hvc_path, one per port, containing both).
The rewriter returns each window to the loader with a one-cycle free strobe and
buffer number.

12.5 Port (hvc_port)
--------------------

The port's core-side interface is given in the following table.

==========================  ===  =======  ==========================================
Port                        Dir  Width    Meaning
==========================  ===  =======  ==========================================
frame_valid                 out  1        a complete accepted frame is waiting
frame_address               out  13       its first store word (32-bit words, ring)
frame_length                out  11       bytes without FCS
frame_take                  in   1        the loader takes it (one cycle)
store_read_valid[2]         in   1        0 loader, 1 rewriter
store_read_address[2]       in   13
store_read_ready[2]         out  1
store_read_data_valid[2]    out  1        one cycle after taken
store_read_data             out  32       byte 4a + i in bits 31 - 8i : 24 - 8i
store_free_valid            in   1        the oldest frame's space is freed
tx_valid                    in   1        a word for the transmit FIFO
tx_data                     in   32
tx_bytes                    in   3        valid bytes in this word, 1 to 4 (0 with
                                          tx_last aborts the frame)
tx_last                     in   1
tx_ready                    out  1
tx_free_bytes               out  13       registered room in the transmit FIFO
tx_cut                      out  1        one cycle when the transmit FIFO is reset
                                          from the transmit side (section 3.6)
link_up                     out  1
==========================  ===  =======  ==========================================

The rewriter aborts a frame that it has partly written to the transmit FIFO by
writing a word with tx_last set and tx_bytes = 0. The port takes the frame's
words back before publishing them, so it is never started, and the rewriter
counts it (PATH_DROP_ECC). While the transmit FIFO is not ready, tx_ready is low and
tx_free_bytes is 0.

Its pin-side ports are the RGMII receive and transmit signals and the PHY
interrupt pin of one port, the receive clock, clk_tx and clk_tx90, and their
resets and ready levels.

12.6 Cell library
-----------------

Two versions of rtl/cells (ASIC and FPGA) carry the same module names:
hvc_clock_gate (clock, enable, test_enable, gated_clock, clock_enable),
hvc_slow_divider (clock, reset, slow_clock, slow_phase), hvc_ram_sdp (simple
dual-port RAM with read latency 1, byte write mask, parameters WIDTH, DEPTH,
MASK_BITS, INIT_FILE) and hvc_sync (two-flop synchronizer). The ASIC version
produces the gated clock and ties the enable high. The FPGA version passes the
clock through and produces the enable. hvc_ram_sdp also has the parameter
INIT_PLUSARG, which names a plusarg whose file replaces the contents in
simulation, and STYLE, which the FPGA version passes to synthesis as the RAM
style ("block" keeps a small memory in EBR) and the ASIC version ignores.

The FPGA hvc_ram_sdp maps onto EBR, which leaves a read of the address written
in the same cycle undefined, so no unit may rely on the result of such a read.
In simulation the plusarg +ram_collision_check makes every such collision an
error. The interlock of section 4.4 keeps the coprocessor clear of it. A
thread's next request after a read-modify-write is granted no earlier than
7 cycles after it, so its bank read comes one cycle after the write-back. A
loader writes only a window that no thread holds, and the rewriter reads only
a released one.

12.7 Register ports
-------------------

Every unit has the same register slave ports on clk_core: register_select (one
cycle strobe), register_write, register_address (16 bits, offset within the
unit's range), register_write_data (32), and, from the unit,
register_ready (one cycle, 1 to 16 cycles after the strobe), register_read_data
(32) and register_error (unused offset). The inputs register_write,
register_address and register_write_data are valid with register_select and
held until register_ready.

13. Test files
==============

13.1 Stimulus
-------------

A stimulus file (tests/cases/NAME.stim) is read by both the reference model
and the testbench. Each line is a command, and # starts a comment. The commands
are given in the following table.

========================================  ==================================================
Line                                      Meaning
========================================  ==================================================
firmware NAME                             image build/firmware/NAME.*.hex in all engines
set header_depth H                        HEADER_DEPTH before traffic
frame PORT GAP FLAGS HEX                  one frame on PORT after GAP idle bytes (at least
                                          12); HEX is the frame without FCS; FLAGS is - or a
                                          comma list of: badfcs (FCS inverted), rxer (RX_ER
                                          in the middle), cut (the cable is pulled in this
                                          frame), maybe (may be lost to a reset),
                                          inject=single:CODEWORD:BIT or
                                          inject=double:CODEWORD:BIT:BIT
pull PORT FRAME BYTE DURATION_US          stop RXC of PORT after BYTE bytes of frame index
                                          FRAME of that port for DURATION_US microseconds;
                                          the next frame starts 200 us after it returns
reset DOMAIN PORT FRAME                   pulse DOMAIN (core, tx, mem, rx0 to rx3) when frame
                                          index FRAME of PORT starts; frames marked maybe
                                          may be lost
ppm PORT VALUE                            RXC of PORT runs VALUE ppm off 125 MHz
pause PORT FRAME QUANTA                   the PHY model sends a PAUSE with QUANTA before
                                          frame index FRAME of PORT
========================================  ==================================================

Frame indices count the frame lines of one port from 0. Lines that start with
``#@`` are testbench directives, such as host accesses at a frame start or a
PHY interrupt, which the model reads as comments. They are listed in
tb/scripts/top_case.py.

13.2 Expected output
--------------------

The reference model writes NAME.expect with these lines, in this order:

- ``egress PORT SEQ INDEX HEX``: the SEQ-th frame sent on PORT, made from
  ingress frame INDEX of that port, HEX as on the wire without preamble and FCS
  (padded to 60 bytes), in egress order per port,
- ``drop PORT INDEX REASON``: an ingress frame that does not leave, with the
  reason (fcs, runt, oversize, error, control, pause, clock_lost, program, ecc,
  range, length), and ``maybe PORT INDEX`` for frames marked maybe,
- ``trace PORT THREAD ACTION HLOAD HREL FLEN REQUESTS CLASSES SEQ``: the
  deterministic fields of the trace record (section 11.1) of each released
  packet in decimal, in frame order per port, which is the order in which the
  rewriter finishes the packets and the capture takes them (the interleaving
  of the ports in trace memory depends on timing and is not given),
- ``counter NAME VALUE``: every deterministic counter, named after its register
  in lower case with the unit index (for example ``port2.rx_drop_fcs``,
  ``coproc.slots``, ``path0.drop_program``).

The testbench compares egress frames in order per port, checks that every
ingress frame is either sent or matched by a drop line and its counter, and
compares the counters at the end. In a case with trace capture it reads the
written records back with READ_BLOCK, and the records of each port, in the
order of their ring indices, must equal the first trace lines of that port.

13.3 Coprocessor transaction files
----------------------------------

The coprocessor's own testbench and the reference model read transaction files
(tests/cases/coproc/NAME.ops). Each line is a command, and # starts a comment.
Numbers are decimal unless written with 0x. The commands are given in the
following table.

==============================================  ==============================================
Line                                            Meaning
==============================================  ==============================================
load ENGINE THREAD LENGTH HEX                   the loader fills the thread's next buffer with
                                                the LENGTH header bytes HEX and hands it over
inject ENGINE CODEWORD single BIT               arm COPROC_INJECT for the next load of ENGINE
inject ENGINE CODEWORD double BIT BIT
extract ENGINE THREAD OFFSET WIDTH              HV.EXT, bit offset and width 1 to 32
modify ENGINE THREAD OFFSET WIDTH VALUE         HV.MOD
insert ENGINE THREAD OFFSET N VALUE             HV.INS, byte offset, N 1 to 8
delete ENGINE THREAD OFFSET N                   HV.DEL
length ENGINE THREAD                            HV.LEN
release ENGINE THREAD ACTION                    HV.REL, ACTION 0 forward or 1 drop
wait CYCLES                                     idle cycles (timing only, ignored by the model)
==============================================  ==============================================

Requests of one thread are issued in file order, and a thread's requests after a
load follow that load. The expected output (NAME.ops.expect) holds, per thread
in program order, ``response ENGINE THREAD DATA`` for each EXTRACT, LENGTH and
RELEASE (DATA in hex), ``release ENGINE THREAD BUFFER START LENGTH STATUS ACTION
HEX`` for each release (HEX is the header from its start), and at the end
``counter NAME VALUE`` for coproc.requests, coproc.slots, coproc.ecc_corrected,
coproc.ecc_uncorrectable and coproc.range_errors.

13.4 Reference model commands
-----------------------------

The reference model (build/model/hvc_model) has these commands:

- ``hvc_model run NAME.stim -o NAME.expect``, the whole packet path,
- ``hvc_model ops NAME.ops -o NAME.ops.expect``, the coprocessor alone,
- ``hvc_model fcs HEX``, prints the four FCS bytes of a frame in wire order as
  eight hex digits,
- ``hvc_model ecc HEX``, prints the eight check bits of a 64-bit codeword (16
  hex digits, bit 63 first) as two hex digits,
- ``hvc_model cycle NAME.ports -o NAME.cycle``, the cycle-accurate issue of
  the coprocessor, driven by a port log (section 13.5).

It exits with status 1 and a message naming the file and line on any line it
cannot parse.

13.5 Coprocessor port log
-------------------------

The coprocessor's and the top-level testbenches log the events at the
coprocessor's ports, one line per event, and the reference model replays the
issue rules of section 4.4 on them cycle by cycle. CYCLE counts clk_core
cycles from the first cycle after the core reset, and numbers are decimal
except VALUE, which is eight hex digits. The lines are given in the following
table, and the lines of one cycle come in the order of the table.

==============================================  ==============================================
Line                                            Meaning
==============================================  ==============================================
CYCLE request ENGINE THREAD CODE OFFSET SIZE    the engine port takes a request (fields as in
VALUE                                           section 12.2)
CYCLE response ENGINE                           the engine takes a response
CYCLE handover ENGINE BUFFER LENGTH             load_done of a window
CYCLE load ENGINE BUFFER CODEWORD TAKEN         a loader write is offered; TAKEN is 1 when
                                                load_ready is high
CYCLE read ENGINE BUFFER CODEWORD TAKEN         a rewriter read is offered; TAKEN as above
CYCLE grant THREAD                              slot_grant with slot_thread
CYCLE empty                                     slot_empty
CYCLE release ENGINE BUFFER STALLS CONFLICTS    release_valid with its statistics
INTERLOCKS
end CYCLE                                       last cycle of the log
==============================================  ==============================================

The model takes the request, response, handover, load and read lines as its
inputs. It forms its own grants, empty grants, taken loader and rewriter
ports and release statistics, and stops with status 1 at the first logged
grant, empty grant, TAKEN value or release that differs from its own, naming
the cycle and both values. Its output (NAME.cycle) holds
``release ENGINE BUFFER STALLS CONFLICTS INTERLOCKS`` for each release in
grant order and, at the end, ``counter NAME VALUE`` for coproc.requests,
coproc.slots, coproc.bank_conflicts, coproc.interlock_stalls and
coproc.starved over the whole log. The testbenches compare these counters,
and the stall, bank conflict and interlock fields of every trace record, with
it.
