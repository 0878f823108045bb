..
   ============================================================================
   bank_revision.rst
   Coprocessor revision with 72-bit banks
   ============================================================================

=====================================================
mardin-hvc header-vector subsystem: bank revision
=====================================================

1. Design
=========

The coprocessor of the current RTL keeps each window word as 128 data bits and
9 check bits (DR-13), so its slot datapath carries 1,024 bits through every
stage. The whole design does not route with that datapath (README, known issue
1). This revision returns the banks to the plan's 256 rows of 64 data bits and
8 check bits, two EBR each and 16 EBR in all, with a slot of eight 64-bit
words. Everything not named here stays as in the specification, and the
revision replaces sections 4.1, 4.3, 4.5, 4.6 and 6.1 and the affected rows of
sections 8.3, 10, 12.2 and 13.4 when it is built. Until then it describes no RTL.

The routing evidence for the change is in runs/full-size-routability.md,
section 9. The cost is the mid-header edit rate, which returns to the plan's
listed limit (section 5).

2. Windows
==========

Window byte b (0 to 255) is in window word w = b div 8 (0 to 31). Word w is
held in bank w mod 8 at row 4 x buffer_index + (w div 8), where buffer_index =
2 x (8e + t) + buffer (0 to 63), so a bank holds 256 rows. Any eight
consecutive words (taken modulo 32) lie in eight different banks. Word data
bit 63 is the most significant bit of window byte 8w and bit 0 the least
significant bit of byte 8w + 7.

After loading, the header starts at window byte 32, which is word 4, and the
loader writes words 4 upwards.

3. ECC
======

Each 64-bit word carries 8 check bits (extended Hamming, SECDED). Data bit k
(0 to 63) is placed at Hamming position p(k), the (k+1)-th integer from 3
upwards that is not a power of two, so the positions run from 3 to 71. Check
bit c (0 to 6) is the XOR of the data bits whose position has bit c set. Check
bit 7 is the XOR of all 64 data bits and check bits 0 to 6. The stored 72-bit
word is data in bits 63:0 and check bits 0 to 7 in bits 71:64.

On a read the syndrome s (7 bits, recomputed check bits 0 to 6 XOR stored) and
the overall parity q (XOR of all 72 stored bits) are formed:

- s = 0 and q = 0: no error.
- q = 1: single error at position s (s = 0 is check bit 7, a power of two is a
  check bit). It is corrected and counted. A position above 71 is treated as
  uncorrectable.
- s /= 0 and q = 0: uncorrectable, counted.

The poison pattern stays the freshly encoded check bits XOR 0x03 (check bits 0
and 1 inverted). The other rules of section 4.5 of the specification are
unchanged.

4. Slots
========

A slot reads and writes up to eight consecutive window words (64 bytes). An
INSERT or DELETE whose touched span starts at window byte a and has m bytes
covers ((a mod 8) + m + 7) div 8 words and takes one slot for every eight of
them or part thereof, so one, two or three slots. The number of slots for the
worst alignment is given in the following table (m is the shorter side plus
the length change). The header lengths are those of an INSERT, and a DELETE
needs a few bytes more.

===========  =====  =======================================
m            Slots  Headers that can need it
===========  =====  =======================================
1 to 57      1      every header
58 to 121    2      from 100 bytes
122 to 132   3      from 228 bytes
===========  =====  =======================================

For example, INSERT p = 12, n = 4 (a VLAN push) touches 16 bytes and takes one
slot, and INSERT p = 64, n = 4 into a 128-byte header touches 68 bytes and
takes two.

The slots of one edit are granted in consecutive cycles, and no other grant
comes between them. They run from the moving end: an edit whose bytes move up
(towards higher window bytes) starts with the lowest eight words of its span,
and one whose bytes move down starts with the highest eight. Each later slot
takes the next eight words, or the rest. A destination byte whose source lies
in the previous slot's words takes it from a carry register that holds the old
contents of the last n source bytes of that slot, so no slot reads a word that
an earlier slot of the same edit writes. The eligibility of the edit is
decided for its whole span at its first slot, as for every other request.

5. Rates
========

The requests that read fields take one slot each as before, so the ten-request
program keeps its load of 11 slots per packet (74 %). The five inserts of the
mid-header program (firmware/mid_edit.S) move the 64 front bytes of a 128-byte
header and touch 68 bytes each, so they take two slots each, while its five
deletes at offset 84 move the back and take one slot each at the alignment
they meet. That program then needs 16 slots per packet, 54.0 M slots per
second against 50 M (108 %). Ten edits that each take two slots would need
71 M (142 %). This is the limit that the plan lists for the move-based window
(DR-06), and it stays a listed limit with its measured rate.

The loader writes 16 words per packet for H = 128 and the rewriter reads up to
17, 54 M and 57 M a second for the four ports, which is more than one transfer
per cycle. The access unit therefore serves two loader writes and two rewriter
reads per cycle: loaders 0 and 1 share one write path and loaders 2 and 3 the
other, and the rewriters are paired in the same way. A path takes a word only
on a bank whose port the slot leaves free, and when both paths of a kind want
one bank, the path that lost the previous such tie goes first. Each path
carries at most 27 M words a second, 54 % of its cycles. The bank ports then
carry 14 % of their capacity for loader writes and rewriter reads, as in the
plan.

6. Registers and ports
======================

COPROC_INJECT keeps its offset. Its fields are given in the following table.

=========  ==================================================
Bits       Field
=========  ==================================================
0          armed
1          double
3:2        engine
15:8       first bit (0 to 71)
23:16      second bit (0 to 71)
28:24      window word (0 to 31)
=========  ==================================================

The loader and rewriter ports of the coprocessor change as given in the
following table. The other ports are unchanged.

==========================  ===  =======  ==========================================
Port                        Dir  Width    Meaning
==========================  ===  =======  ==========================================
load_word[e]                in   5        window word
load_data[e]                in   64       byte 8w + i in bits 63 - 8i : 56 - 8i
read_word[e]                in   5        window word
read_data[e]                out  64       corrected data
==========================  ===  =======  ==========================================

7. Resources
============

The banks take 16 EBR. The slot datapath, the bank registers, the ECC logic
and the loader and rewriter words are half as wide as in the current RTL. An
exploration netlist that only cleared half of the bank words and of the
write-back words (runs/full-size-routability.md, section 9) packed into
54,029 TRELLIS_COMB against 59,522, so the revision is expected to save at
least 5,500 LUTs. The scheduler, the thread state and the descriptor units are
unchanged, and section 9 of the run record shows them as the next cluster to
cut.

8. Scheduler and request port
=============================

The revision leaves two further cuts open, and neither has been built or
timed. The first is the scheduler. Granting the lowest eligible index in
place of the oldest let a narrowed exploration netlist route, while two
exact oldest-first arbiters with less wiring (a copy of the order in every
row, and a contest in two levels) did no better than the age matrix
(runs/full-size-routability.md, section 9). The order state itself, 496
flops each written from two of the 32 arrival strobes, is therefore what
must go. An arrival stamp per queue head, compared in a tree, keeps the
grant oldest-first with state that grows with the number of threads rather
than with its square, at the cost of the compare depth in the loop from
grant to eligibility and of a rule for stamps that wrap.

The second is the request port. An engine's request reaches the
coprocessor's descriptor units and interlock check in the cycle of the
push, so the distance between an engine and the coprocessor falls into that
cycle (about 7 ns on the routed exploration netlists). A register at the
coprocessor's request inputs removes it, and each thread's queue space must
then count the request in that register.
