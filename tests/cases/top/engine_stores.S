# ============================================================================
# engine_stores.S
# Store widths and byte lanes, and stores that trap
# ============================================================================

    .include "hvc.inc"
    hvc_config

    .text
    .globl  _start
_start:
    pkt.tid tp
    srli    t0, tp, 3
    li      t1, 3
    beq     t0, t1, refused

# ----------------------------------------------------------------------------
# Thread constants
# ----------------------------------------------------------------------------

    andi    t0, tp, 7                   # 16 bytes of data memory per thread
    slli    t0, t0, 4
    li      s0, 0x10100
    add     s0, s0, t0
    li      s1, 112                     # header bytes 14 to 17
    li      s2, 144                     # bytes 18 to 21
    li      s3, 176
    li      s4, 208
    li      s5, 240                     # bytes 30 to 33
    li      s6, 0x5AA55AA5              # background word

# ----------------------------------------------------------------------------
# Packet loop
# ----------------------------------------------------------------------------

# Header bytes 14 to 17 are stored into four words with every store width
# and byte lane, and the words read back are written over bytes 18 to 33.
# A store that writes the wrong lanes, or spares the wrong ones, changes the
# frame.
packet:
    pkt.wait a0
    hv.ext  a1, s1, 32

    # word 0, one byte store per lane in reverse order
    sb      a1, 3(s0)
    srli    t0, a1, 8
    sb      t0, 2(s0)
    srli    t0, a1, 16
    sb      t0, 1(s0)
    srli    t0, a1, 24
    sb      t0, 0(s0)

    # word 1, one byte into lane 1 of the background
    sw      s6, 4(s0)
    sb      a1, 5(s0)

    # word 2, the upper half over the background
    sw      s6, 8(s0)
    sh      a1, 10(s0)

    # word 3, the lower half over the field
    sw      a1, 12(s0)
    srli    t0, a1, 16
    sh      t0, 12(s0)

    lw      a2, 0(s0)
    lw      a3, 4(s0)
    lw      a4, 8(s0)
    lw      a5, 12(s0)
    hv.mod  s2, a2, 32
    hv.mod  s3, a3, 32
    hv.mod  s4, a4, 32
    hv.mod  s5, a5, 32
    hv.rel  a6, x0
    j       packet

# ----------------------------------------------------------------------------
# Refused stores
# ----------------------------------------------------------------------------

# Thread t of engine 3 jumps to 0x200 + 8t, where a store that must trap is
# followed by a jump to itself. ENGINE_PCt then reads 0x200 + 8t, and a store
# taken as legal leaves the thread spinning at 0x204 + 8t instead.
refused:
    andi    t0, tp, 7
    slli    t0, t0, 3
    addi    t0, t0, 0x200
    li      s0, 0x10100
    li      s1, 0x10F00
    li      t2, 0x11223344
    jr      t0

    .org    0x200
    .insn   s 0x23, 3, t2, 0(s0)        # funct3 011 to 111
    j       .
    .insn   s 0x23, 4, t2, 0(s0)
    j       .
    .insn   s 0x23, 5, t2, 0(s0)
    j       .
    .insn   s 0x23, 6, t2, 0(s0)
    j       .
    .insn   s 0x23, 7, t2, 0(s0)
    j       .
    sh      t2, 1(s0)                   # misaligned half
    j       .
    sw      t2, 2(s0)                   # misaligned word
    j       .
    sw      t2, 0x100(s1)               # 0x0001_1000, above the data memory
    j       .
