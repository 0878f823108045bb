# Line-rate run: ten edits near header byte 64

This record concerns the first coprocessor, which is replaced by the revised
design of the specification, section 4. The case rate_mid_edit sends the
128-byte frames of rate_ten_request back to back on all four ports through the
mid_edit program, which makes five 4-byte inserts at header byte 64, five
4-byte deletes at byte 84 and a release per packet. With 128-bit words each
edit takes one slot (11 slots per packet), and with 64-bit words the four
front inserts touch nine words and take two slots each (15 slots per packet).

## 1. Runs

The case was run after `make firmware refmodel` with `taskset -c 0-3 bash
tb/run_top.sh --rate --jobs 2` at commit ecf509e (128-bit banks, the case
added to tb/scripts/make_top_cases.py) and with `bash tb/run_top.sh --rate
--jobs 2` at commit ebc9018 (64-bit banks). Both used Verilator 5.046
(`--binary --timing`) and tests/cases/top/rate_mid_edit.stim, 1709 frames per
port (2.02 ms at line rate), with rate_ten_request beside it on the same
build.

## 2. Results

Both runs passed, with every frame sent in order and equal to the reference
model's. The egress rates per port are given in the following table.

| Port | 128-bit frames/s | Of line rate | From frame 16 | 64-bit frames/s | Of line rate | 64-bit ingress frames/s |
|------|------------------|--------------|---------------|-----------------|--------------|-------------------------|
| 0    | 843,807          | 99.9 %       | 844,595       | 576,622         | 68.3 %       | 624,077                 |
| 1    | 843,823          | 99.9 %       | 844,595       | 576,561         | 68.3 %       | 623,494                 |
| 2    | 844,057          | 99.9 %       | 844,595       | 576,588         | 68.3 %       | 625,716                 |
| 3    | 844,030          | 99.9 %       | 844,595       | 576,393         | 68.2 %       | 625,482                 |

The coprocessor counters at the end of each run are given in the following
table, with the figure per packet in parentheses. The testbench compares the
request and slot counts with the reference model.

| Counter                 | 128-bit banks (ecf509e) | 64-bit banks (ebc9018) | Model                |
|-------------------------|-------------------------|------------------------|----------------------|
| COPROC_REQUESTS         | 75,196 (11.00)          | 75,196 (11.00)         | 75,196               |
| COPROC_SLOTS            | 75,196 (11.00)          | 102,540 (15.00)        | 75,196 and 102,540   |
| COPROC_BANK_CONFLICTS   | 201,671 (29.5)          | 464,822 (68.0)         | timing, not modelled |
| COPROC_INTERLOCK_STALLS | 80,759 (11.8)           | 93,535 (13.7)          | timing, not modelled |

## 3. Cause

With 128-bit banks the shortfall is one step of 1.29 to 1.89 us at the start
of the traffic. A build that printed each egress frame's time showed frame 8
of each port 1.1 to 1.8 us late and every frame from frame 14 on leaving
1184 ns after the one before it, which is line rate. A 6 ms run gave the same
step (844,330 to 844,414 frames/s). The edits touch 43 words per packet over
all eight banks, and the loader and rewriter waited about five times as often
as under rate_ten_request (42,666 bank conflicts on the same build).

With 64-bit banks the store's PAUSE held ingress to about 624,000 frames/s,
and no frame was lost. The 102,540 slots are grants in 69 % of the 148,100
clk_core cycles, and the slot count alone would allow 50 M / 15 = 3.33 M
packets/s (98.7 % of line rate). A two-slot edit uses all eight banks in both
of its cycles, so the loader and rewriter wait until their 8-cycle limit and
mask a bank, which holds the next wide slot back. This is the limit that the
plan lists for the move-based window (DR-06), and the README lists it as a
known issue.

## 4. Not run

The 64-byte and 1518-byte cases were not run at line rate. The step at frame 8
was measured with a build that is not committed, and the causes were read from
the counters, not traced in waveforms. No netlist or hardware rate was
measured.
