# Window protocol model check

Two Murphi models check the header window protocol of the coprocessor.
`formal/ownership.m` models the messages between loader, threads, coprocessor
and rewriter. `formal/pipeline.m` models the coprocessor read-modify-write
pipeline cycle by cycle. Both run with rumur 2025.02.02 on the 15-core build
machine through `formal/run_models.sh`. The design modelled is that of
"Header-vector subsystem prototype: architecture", sections 5 and 6, and of
the mardin-hvc header-vector subsystem specification, sections 4.4 and 6.

## 1. Ownership model

Every agent is a set of rules, and every message travels on an explicit
channel. A channel that carries at most one message per buffer (bank writes,
release notices, frees) is an array indexed by buffer. The handoff queue and
the request FIFO of each thread are ordered queues, and the response channel
holds one message. A message that arrives on a full channel or in a state
that does not expect it is an assertion failure. The model contents are given
in the following table.

| Item | Modelled as |
|---|---|
| Engine | 1 engine, 2 threads, 2 buffers per thread |
| Window | 2 words, each holding (frame number, version) |
| Frames | 8 per run, so every buffer is used twice; up to 4 in flight |
| Loader | frame k to thread k mod 2, buffer (k div 2) mod 2; all writes posted at once, landing in any order; handoff after the last landed write, in frame order |
| Thread | packet wait, then one extract or modify (any word) or none, then release with forward or drop; blocks on extract and on release |
| Coprocessor | per-thread 2-entry FIFO, word interlock on same-thread write-backs, release drain rule, write-back at any later step |
| Rewriter | drains in rotation, reads every word of a forwarded frame, frees a dropped frame without output |
| Stale data | a freed window is undefined, so any read of it fails |

The checks are listed in the following table.

| Property | Check |
|---|---|
| Ownership | loader writes land only in LOADING; write-backs only in OWNED or RELEASING; rewriter reads only RELEASED; requests accepted only for the owned buffer; no write-back in flight on a RELEASED buffer (invariant) |
| Data | every extract and every rewriter read returns the frame's own data at the version of its last modify |
| Order | the rewriter's frame is the next one in ingress order; a dropped frame is never sent; sent plus dropped equals resolved (invariant) |
| Deadlock | rumur stuttering deadlock check |
| Every frame leaves | bounded counter: every rule moves a frame forward and the run holds 8 frames, so the graph is acyclic up to the end-of-run rule; that rule asserts that all 8 frames were sent or dropped and restarts. With no deadlock every run reaches it |

The model leaves out: more than one data request per packet (the same-thread
interlock is in the pipeline model), insert and delete (start and length are
in the pipeline model), the sticky error flag and ECC, more than one engine,
and all timing. The 8-cycle bank wait bound is replaced by free landing
order, which covers any delay.

## 2. Pipeline model

One clock rule advances every stage at once. Before it, thread 0 chooses the
request it issues in the cycle (or none). The clock rule takes the choice of
thread 1 as a parameter. The state holds the windows and the start and length
registers, the request FIFOs with a descriptor register (start and length the
entry was mapped with, and a valid bit) for each entry, the six stage
registers RD, EC, AL, OP, EN and WB (which are the interlock table), and a
sequential reference window per buffer. The model contents are given in the
following table.

| Item | Modelled as |
|---|---|
| Threads | 2, each with 2 buffers; thread 0 issues up to 3 requests, thread 1 up to 2 |
| Window | 4 words, start 1, length 2, header words 1 and 2, headroom and tail undefined |
| Requests | extract or modify at header offset 0 or 1; insert of one word at offset 0 or 1 (the words in front move down, start moves down); delete of the word at offset 0 or 1 (the words in front move up, start moves up); release |
| Issue | any cycle (a superset of the barrel's one issue per thread every eighth cycle); entry visible at the end of the issue cycle; FIFO full from the registered count |
| Select | oldest valid eligible head; equal ages by thread number |
| Descriptor | recomputed every cycle from the registered start and length; cleared in the cycle in which an insert or delete of the thread is granted |
| Interlock | a head is ineligible while its read words meet the write mask of a same-thread, same-buffer slot in RD to EN |
| Drain rule | a release is ineligible while any read-modify-write of its thread is in RD to WB |
| Bank | read in RD (old data if WB writes the word in the same cycle), write at the end of WB |
| Responses | extract data at the end of OP; release response and buffer switch at the end of the release grant cycle |
| Rewriter | reads the whole header in the cycle after the release grant, the earliest possible read |

The rewriter reads at the earliest cycle, and any later write to a released
buffer fails an assertion, so a later read time needs no separate check. Words
outside the header are dropped from the state. The checks are listed in the
following table.

| Property | Check |
|---|---|
| Ownership | no write-back lands in a released buffer; the rewriter reads only released buffers; requests accepted only for the owned buffer |
| Data | every extract returns the sequential value; header, start and length seen by the rewriter, and of every buffer still owned at the end, equal the sequential result; no request reads a word outside the header or headroom not yet written |
| Order | requests of one thread are granted in program order; queue ranks stay distinct (invariant) |
| Deadlock | rumur stuttering deadlock check |
| Completion | each step other than an idle cycle moves a request forward, so with no deadlock every run ends with both programs complete (end-of-run rule, which restarts) |

The model leaves out: a third request of thread 1, header offsets above 1,
moves of the back side, edits that need a second slot, bit and byte fields
(whole words only), ECC and the sticky flag, and bank masking by a waiting
loader or rewriter port in the default run. Masking only delays a grant, and
free issue timing already gives each thread every grant timing that masking
could cause. It is kept as the constant `MASK_THREADS` and was run with
masking on both threads (section 4 above).

## 3. Commands

Both models run with one command, outside CI:

    make -C formal model           # formal/run_models.sh
    make -C formal model-broken    # formal/run_models.sh --broken

For each model the script runs:

    rumur --threads 15 --deadlock-detection stuttering --pack-state off \
          --set-capacity 20000000000 formal/pipeline.m --output build/formal/pipeline.c
    cc -std=c11 -O2 -mcx16 build/formal/pipeline.c -o build/formal/pipeline -lpthread
    timeout 300 build/formal/pipeline

It exits non-zero when rumur or cc is missing, a model does not translate or
compile, the checker reports an error or a deadlock, the run exceeds 300 s,
or the log lacks "No error found" and the state count. The broken copies run
with `--threads 1`, so the breadth-first search returns the shortest trace.

## 4. Results

The results are given in the following table. The machine was shared with
synthesis and place-and-route jobs (load average 9 to 26 on 15 cores), so run
times vary by up to a factor of two between runs: pipeline.m took between 78 s
and 108 s, and the masking run between 167 s and 264 s, which is why masking
is not in the default run. The one-off rows were run with

    FORMAL_BUILD=build/formal/variants formal/run_models.sh \
        build/formal/variants/pipeline_masking.m build/formal/variants/pipeline_drain_before_wb.m

on copies made with sed (`MASK_THREADS : 2`, and `exists s: RD..EN` in
`rmw_in_flight`).

| Model | States | Time | Result |
|---|---|---|---|
| ownership.m | 3,221,905 | 10.9 s | No error found |
| pipeline.m | 20,370,522 | 78.3 s | No error found |
| pipeline.m, `MASK_THREADS : 2` (one-off) | 23,850,590 | 264.0 s | No error found |
| pipeline.m, drain over RD to EN only (one-off) | 20,333,640 | 140.6 s | No error found |

The last row releases one cycle earlier (at g+6 after a modify granted at g,
while its write is in WB). It passes because the rewriter's first read is in
the cycle after the release grant, after the write has landed.

The first sizes did not finish within the limit, as shown in the following
table.

| Model | First size | Outcome | Final size |
|---|---|---|---|
| ownership.m | 2 requests per packet, frame numbers mod 8 without end, liveness property | killed after 23 min at 614 M states | 1 request per packet, 8 frames per run with an end-of-run rule, no liveness property, word symmetry |
| pipeline.m | 3 + 3 requests, offsets 0 to 3, masking, one rule per cycle with 588 instances | 12.5 M states at 300 s (guard evaluation dominated) | choice of thread 0 as its own rule, offsets 0 and 1, 3 + 2 requests, no masking |
| pipeline.m | 3 + 3 requests after the split | 240 M states at 25 min, not finished | 3 + 2 requests |

## 5. Broken copies

`run_models.sh --broken` makes each copy below with one sed edit, runs it and
requires the stated failure. Every copy fails as required. The results are
given in the following table.

| Copy | Edit | First failure | States |
|---|---|---|---|
| ownership_no_drain | drop the drain rule from the release grant | a released buffer has no write-back in flight | 291 |
| ownership_early_handoff | hand off without waiting for the writes to land | loader write lands outside LOADING | 11 |
| ownership_handoff_order | hand off any landed frame, not the next one | handoff out of buffer alternation | 120 |
| pipeline_no_drain | drop the drain rule from eligibility | header word differs from the sequential result | 82,117 |
| pipeline_no_interlock | make every valid head eligible | read of a word that holds no header data | 174,225 |
| pipeline_no_descriptor | keep the descriptor valid after an insert or delete | read of a word that holds no header data | 85,988 |
| pipeline_push_no_descriptor | the same, plus an assumption allowing only insert, modify and release | header word differs from the sequential result | 807,467 |

The shortest ownership trace without the drain rule is a modify and a release
back to back:

    Rule "thread takes packet", t: 0 fired.
    Rule "thread issues modify", w: WordId_0, t: 0 fired.
    Rule "thread issues release", a: FORWARD, t: 0 fired.
    Rule "coprocessor grants modify", t: 0 fired.
    Rule "coprocessor grants release", t: 0 fired.
    invariant "a released buffer has no write-back in flight" failed

In the pipeline model without the drain rule, thread 1 issues a modify of
header word 0 in cycle 2 and a release in cycle 3. The modify is granted in
cycle 4 and the release in cycle 5, and in cycle 6 the rewriter reads value 1
where the sequential result is 2 (design review case DR-07). Without the
descriptor rule, an insert at offset 0 is granted in cycle 4 and the modify
of offset 0 queued behind it in cycle 5, still mapped with start 1. The buffer
ends with header words 4 2 against the sequential 5 1 (design review case
DR-08). Each trace is described as a directed test in `tests/cases/formal/`,
as listed in the following table.

| Test case | Counterexample |
|---|---|
| release_after_posted_modify.txt | ownership_no_drain, pipeline_no_drain |
| modify_after_push.txt | pipeline_push_no_descriptor |
| extract_after_pop.txt | pipeline_no_descriptor |
| extract_after_push.txt | pipeline_no_interlock |
| handoff_before_landing.txt | ownership_early_handoff |
| handoff_order.txt | ownership_handoff_order |

The run script itself fails on a broken copy:

    $ formal/run_models.sh build/formal/broken/pipeline_no_drain.m; echo "exit $?"
    Rumur version v2025.02.02-1, 15 threads, limit 300 s
    The following is the error trace for the error:

            Assertion failed: build/formal/broken/pipeline_no_drain.m:353.7-105: header word differs from the sequential result
    run_models: pipeline_no_drain: FAILED (exit 1), see /work/main/build/formal/pipeline_no_drain.log
    exit 1

A model with a syntax error stops the script at the rumur step with exit
status 1.

## 6. Handoff order

The first run of the ownership model failed with "handoff out of buffer
alternation". Frames 0 and 2 both go to thread 0 (buffers 0 and 1). The
writes of frame 2 landed before those of frame 0, the loader handed frame 2
off first, and thread 0, which takes its buffers in strict alternation,
received buffer 1. The loader now hands frames off in frame order, each after
its own last landed write. With 8 threads per engine the two frames of one
thread are 8 frames apart, so in the full subsystem the case needs a loader
write held back while seven other frames load, which the 8-cycle masking
bound prevents. handoff_order.txt therefore tests it at the loader alone and
as an assertion in a stress run.

## 7. Decisions made for the models

The models fix the following points. Where the mardin-hvc header-vector
subsystem specification already states a point, the section is given.

1. The loader hands frames to the threads in frame order, each handoff after
   the last landed write of its frame (section 6.1 gives the second half). A
   loader that overlaps the writes of consecutive frames must keep the order.
2. The release response is returned in the cycle in which the release is
   granted, after the drain, and carries the final sticky flags. The thread
   waits for it, as for an extract, before its next packet wait (section 5.1),
   so a thread has at most one response outstanding and requests need no
   buffer tag. The per-thread buffer pointer of the coprocessor toggles when
   the release takes effect.
3. A release takes effect at the end of its grant cycle, and the rewriter's
   first read of that buffer is presented no earlier than the next cycle.
4. The model also keeps a valid descriptor for the entry behind the head, so
   one thread can be granted in consecutive cycles. Section 4.4 makes a
   descriptor valid one cycle after its request became head, which allows a
   subset of these timings and is covered. In both, an insert or delete
   granted in cycle g invalidates the descriptors of the thread, so its next
   request is granted at g+2 at the earliest.
5. A request issued in cycle c enters the FIFO at the end of c and can be
   granted from c+2. The FIFO full flag is the registered count.
6. Equal-age heads (issued in the same cycle) are granted in thread order.
7. The interlock compares words of the same thread and buffer only
   (section 4.4).
8. The drain rule counts every read-modify-write of the thread in RD to WB
   (section 4.4), including a delete whose write mask is empty. A drain over
   RD to EN only, one cycle shorter, also passes (section 4 above) and may be chosen
   instead.
9. No request reads a word outside the header as mapped at its grant, so
   headroom and tail words need no initialization by the loader. Section 4.5
   reads a headroom word that a push extends into as zero, which agrees.

## 8. Not checked

The following was not run: the third request of thread 1 in the pipeline
model (240 M states without finishing), the pipeline model with header
offsets above 1 or multi-slot edits, and any model of ECC, the sticky error
flag or the double-error poison pattern. Liveness rests on the acyclic-graph
argument and the deadlock check, not on a rumur liveness property.

## 9. Revised coprocessor

Both models were run again for the revised coprocessor (128-bit words in bank
order, per-thread busy interlock, round-robin grant, empty grants for starved
ports) on commit e209185, which carries the revised specification. The RTL of
this revision does not exist yet: rtl/coproc/ at that commit is still the
64-bit coprocessor with word masks and an oldest-first grant, so these runs
check the specification, not a design. `formal/pipeline.m` was rewritten and
`formal/ownership.m` changed in one rule. Both passed before the RTL of the
revision was begun. One rule of the pipeline model was changed afterwards,
because the model had counted a tie that a freed cycle decides for the order
of later ties, where the specification leaves that order unchanged; both
models were run again with it (section 9.2). All runs used rumur 2025.02.02 on
the 15-core build machine, load average 0 to 5.

### 9.1 Models

`ownership.m` keeps its messages, sizes and checks. Its coprocessor now grants
a request only when the thread has no write-back in flight and a release only
when the thread is idle, where it compared words before. The model has one
data request per packet, so both rules reach the same 3,221,905 states. The
loader rules (handoff after the last landed write, in frame order) and the
buffer alternation did not change.

`pipeline.m` has one clock rule, which takes the engine port's request of the
cycle and whether the engine takes the oldest response, and one rule before
it that starts outside accesses and rewriter frames. The model contents are
given in the following table.

| Item | Modelled as |
|---|---|
| Threads | 2 threads of one engine (one describer), 2 buffers each, 2 requests per thread and run, one request per engine port and cycle, any cycle |
| Window | 2 lanes, 2-byte words, 4-word (8-byte) ring, loaded start 2 and length 6, contents as a version per word, words outside the header undefined |
| Requests | extract of bytes 1 and 2, modify of byte 0, insert and delete of 1 byte at offset 3, release. The insert takes two slots on the loaded header (words 0 to 2, moving down), the delete moves the back in one slot, or after an insert the front in two slots (moving up) |
| Issue | IN, Q, two-entry queue, request_space counting IN and Q, describer (DS, DC) in round robin, start and length registers loaded at the first slot's grant and switched at a release grant, busy, registered eligibility, round-robin grant, second slot forced in the next cycle |
| Pipeline | AD (bank read), RD, EC, MV (boundary merge, responses), EN, WB (bank write at the end of the cycle), boundary register filled by the first slot's read |
| Ports | loader 0 (write path), rewriter 0 (read path 0) reading each released window word by word from any cycle after the release grant, rewriter 1 (read path 1) reading two consecutive words of an outside window. One outside access (loader 0 or rewriter 1) per run, started while a slot is in flight |
| Lanes | rewriter read taken in x unless the slot granted in x-1 reads its bank, loader write taken in x (lands at the end of x+2) unless the slot granted in x-4 writes its bank, read path tie, starvation after 2 cycles (8 in the design), empty grant and round-robin reservation, freed-cycle priority |

The checks are listed in the following table.

| Property | Check |
|---|---|
| Data | every slot read sees the latest version of each header word; the second slot's boundary word is the version before the edit; no slot reads a word that the other slot of its edit writes; every rewriter read sees the final version; owned windows and registers equal the sequential result at the end of a run |
| Order | requests of a thread granted in program order; every request described with the final start and length |
| Ownership | slots read and write only owned windows; the rewriter reads only released windows; a release is granted only with no read-modify-write of its thread in AD to WB |
| Lanes | one read and one write per bank and cycle; no read of a row in the cycle in which its write lands; queue and response buffer never overrun |
| Bounded waits | an eligible thread is granted within 8 cycles; a starved rewriter is taken within 6 and a loader within 9 cycles of waiting; a reserved port is taken in the cycle freed for it |
| Deadlock | rumur stuttering deadlock check; every run ends in the end-of-run rule |

The bounds follow from the rules: an eligible thread waits for at most T-1
other grants with their second slots and T runs of empty grants of at most P
cycles each, 2(T-1) + TP, and a starved port is reserved within P empty
grants and taken one (rewriter) or four (loader) cycles later, S+P+1 and
S+P+4. At full size (T = 32, P = 8, S = 8) this is 318, 17 and 20 cycles. The
run-length argument needs S of at least 4. At S = 2 the model checks the
same formula, and it holds there with one outside access per run.

### 9.2 Commands and results

    make model                       # both models, formal/run_models.sh
    make -C formal model-broken      # broken copies, each must fail
    make -C formal model-variants    # copies that must hold

The results are given in the following table.

| Model | States | Time | Result |
|---|---|---|---|
| ownership.m | 3,221,905 | 5.4 to 6.5 s | No error found |
| pipeline.m, first version (freed-cycle tie counted) | 33,348,509 | 79 to 88 s | No error found |
| pipeline.m, tie order as specified | 33,351,929 | 85.9 s | No error found |
| pipeline.m, busy one cycle shorter, no drain assertion (variant) | 32,313,481 | 81.6 s | No error found |
| pipeline.m, registers loaded one cycle late (variant) | 33,348,509 | 87.0 s | No error found |

To find the largest waits that the model reaches, copies with each bound
lowered were run. The eligible thread waits at most 4 cycles (bound 8), a
rewriter 5 (bound 6) and a loader 4 (bound 9).

The model was cut down twice and then widened until every broken copy
failed, as shown in the following table.

| Size | Outcome |
|---|---|
| 3 + 2 requests, three ports each with one single-word outside access | 124 M states at 600 s, not finished |
| 2 + 2 requests, two outside accesses | 42 M states, 196 s |
| 2 + 2 requests, one single-word outside access, starvation after 3 cycles | 9.6 M states, 41 s, but no port can be starved in a second-slot cycle, so pipeline_reserve_in_second_slot passes |
| starvation after 2 cycles, rewriter 1 reading two words | 11.8 M states, 30 s, but a reserved rewriter never meets the other read path in a tie, so pipeline_no_freed_priority passes |
| final: rewriter 0 starts each frame in any cycle after the release grant | 33.3 M states, 84 s |

### 9.3 Broken copies

`run_models.sh --broken` makes each copy with one sed edit and requires the
stated failure. The copies run on one thread, so the breadth-first search
gives the shortest trace, except pipeline_no_freed_priority, whose shortest
trace lies beyond 300 s on one thread and which runs on all 15. The whole
set takes about 10 minutes. Cycles below count from the first clock of the
trace, g is the first grant of the request named.

| Copy | Rule removed | First failure | Trace |
|---|---|---|---|
| ownership_no_drain | release only when idle | a released buffer has no write-back in flight | modify and release granted back to back |
| ownership_early_handoff | handoff after the last landed write | loader write lands outside LOADING | as in section 5 |
| ownership_handoff_order | handoffs in frame order | handoff out of buffer alternation | as in section 5 |
| pipeline_busy_short | busy to the end of WB (next grant at g+6) | release granted while a read-modify-write of its window is in flight | modify granted in 4, release in 10 as its write lands |
| pipeline_release_while_busy | release only when idle | the same | modify granted in 4, release in 7 |
| pipeline_release_while_busy_data | the same, drain assertion removed | rewriter reads a word other than its final version | release in 7, rewriter reads word 1 in 8, two cycles before the modify's write |
| pipeline_no_interlock | busy for every other request | slot reads a word other than its latest write | modify in 4, extract in 7 reads word 1 in 8 |
| pipeline_boundary_from_bank | boundary word from the register | slot reads a word that the other slot of its edit writes | insert slots in 4 and 5, second slot reads word 1 in 6 |
| pipeline_boundary_new | register holds the old boundary word | second slot takes a boundary word other than the old one | as above |
| pipeline_reserve_in_second_slot | no reservation in a second-slot cycle | a reserved port is not taken in the cycle freed for it | two two-slot inserts in 4 to 7, rewriter 1 reserved in 7, blocked by the second slot's read in 8 |
| pipeline_no_freed_priority | freed-cycle priority | the same | rewriter 1 reserved in 13, rewriter 0 wins the tie on bank 0 in 14 |
| pipeline_no_path_tie | read path tie | bank read port used twice in one cycle | release in 4, both rewriters take bank 1 in 5 |
| pipeline_loader_lane | loader blocked by the slot of x-4 | bank write port used twice in one cycle | modify in 4, loader write taken in 8 lands with it in 10 |
| pipeline_registers_late | registers loaded at the grant (loaded two cycles late) | request described with a start and length that are not final | delete in 4, extract described in 6 with length 6, granted in 11 |
| pipeline_description_kept | description cleared when its head leaves | the same | delete in 4, extract issued in 9 granted in 11 with the delete's description |

With the check on the second slot's reads removed, pipeline_boundary_from_bank
fails with "bank read port used twice in one cycle": rewriter 1 reads bank 1
in the second slot's read cycle, as in design review case DR-23.

Two removals hold. With busy one cycle shorter and the drain assertion
removed, every data, lane and ownership check passes, because the next read
comes in g+7, after the write that lands at the end of g+6. With the start
and length registers loaded one cycle late, the model reaches the same states,
because the head that follows a grant is described in g+2 at the earliest.
These two are run by `--variants`.

### 9.4 Test descriptions

Each counterexample is a directed test description in `tests/cases/formal/`.
release_after_posted_modify, extract_after_push, modify_after_push and
extract_after_pop are kept with new origins and cycles. Their earlier
counterexamples no longer exist in the revised design: the word interlock and
the descriptor that an insert or delete invalidated are gone, and the busy
interlock holds the next request of a thread until g+7, so the extract and
modify that the earlier model granted in g+1 or g+2 now wait until g+7 and
fail only if the description or the registers are wrong. The two handoff
cases still apply and now refer to the starvation bound where they referred
to bank masking. interlock_length, two_slot_boundary, starved_in_second_slot,
reserved_rewriter_tie, path_tie and loader_lane are new. None was dropped.

### 9.5 What the writer had to decide

Section 4.4 of the specification was modelled as written, and the points
below were open or wrong there.

1. Busy to the end of WB is one cycle longer than data needs (section 9.3).
   The model keeps it, so that the drain rule holds as stated.
2. The start and length registers have one cycle to spare (section 9.3).
3. The describer may pick a head that is in DC, since that head is not yet
   described. With one active thread in an engine this happens for every
   request, and the second description completes in the head's grant cycle.
   The model drops it with the head; the RTL must clear the description when
   the head leaves the queue (pipeline_description_kept shows the fault).
   The specification now keeps a head in DC from being picked again.
4. request_space must count requests in IN and Q. The section does not say
   so, and a thread issuing in consecutive cycles at the engine port would
   overrun its queue.
5. A starved port can be taken in the cycle that makes its empty grant. The
   model ends the reservation at once, and the empty grant is wasted.
6. A reserved loader's freed cycle is taken to be x+4.
7. Whether a tie decided by a reservation counts for the tie register was not
   stated. The first version counted it; the specification now leaves the
   order of later ties unchanged, and the model follows it.
8. release_start and release_length must come from the release's
   description, because the registers switch at the release grant.
9. "Waits for at most 31 other grants, their second slots and the empty
   grants" does not bound the empty grants. The bound of section 9.1 does,
   for S of at least 4.
10. The starvation limit is 2 instead of 8, and the pointers reset to thread 1
    (grant and describer), the last port (reservation) and path 0 first
    (tie).

### 9.6 Not checked

The revised RTL, which did not exist when the models were first run. In the models: ECC and the flags,
LENGTH, bit fields and other edit sizes and offsets, more than two requests
per thread or two threads, a second engine, two ports on one path, the
second port taken after a lost tie, handovers into a thread's current buffer,
and the statistics. The round-robin order is checked only by the port log
replay. The full-size bounds of section 9.1 are derived, not model-checked.
