# ============================================================================
# head_strip.S
# Delete the whole header so that only the payload leaves
# ============================================================================

    .include "hvc.inc"
    hvc_config

    .text
    .globl  _start
_start:
    pkt.tid tp

# ----------------------------------------------------------------------------
# Thread constants
# ----------------------------------------------------------------------------

    andi    s1, tp, 1                   # delete from the back
    andi    s2, tp, 2                   # push three bytes first
    li      s3, 8
    li      s4, 0x00C0FFEE              # pushed bytes C0 FF EE
    li      s5, 0x1FF                   # length field of HV.LEN

# ----------------------------------------------------------------------------
# Packet loop
# ----------------------------------------------------------------------------

# Even threads delete from the front, which moves the start to the end of the
# header, and odd threads from the back, which keeps it. Threads 2, 3, 6 and 7
# push three bytes at the front first, so the header is no longer a multiple
# of 8 bytes and the start leaves the word boundary. Every header is empty at
# its release.
packet:
    pkt.wait a0
    srli    a1, a0, 16
    beqz    s2, strip
    hv.ins  x0, s4, 3
    addi    a1, a1, 3

strip:
    beqz    a1, check
    bltu    a1, s3, single
    li      t0, 0
    beqz    s1, eight
    addi    t0, a1, -8
eight:
    hv.del  t0, 8
    addi    a1, a1, -8
    j       strip

single:
    li      t0, 0
    beqz    s1, one
    addi    t0, a1, -1
one:
    hv.del  t0, 1
    addi    a1, a1, -1
    j       strip

# A header that is not empty here is dropped, so a lost delete shows as a
# missing frame rather than a changed one.
check:
    hv.len  a2
    and     a2, a2, s5
    li      t1, ACTION_FORWARD
    beqz    a2, release
    li      t1, ACTION_DROP
release:
    hv.rel  a3, t1
    j       packet
