#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Build and check the Murphi window protocol models
# ============================================================================

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal}
threads=${RUMUR_THREADS:-$(nproc)}
broken_threads=${BROKEN_THREADS:-1}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
    echo "run_models: $*" >&2
    exit 1
}

command -v rumur >/dev/null || fail "rumur not found (apt package rumur)"
command -v cc >/dev/null    || fail "cc not found"
mkdir -p "$out" || fail "cannot create $out"

# ----------------------------------------------------------------------------
# Build and run one model
# ----------------------------------------------------------------------------

# run_model MODEL THREADS DIR: leaves DIR/NAME.log and sets run_rc, run_time
run_model() {
    local model=$1 nthreads=$2 dir=$3
    local name
    name=$(basename "$model" .m)

    rumur --threads "$nthreads" --deadlock-detection stuttering \
          --pack-state off --set-capacity 20000000000 \
          "$model" --output "$dir/$name.c" > "$dir/$name.rumur.log" 2>&1 \
        || fail "$name: rumur failed, see $dir/$name.rumur.log"
    cc -std=c11 -O2 -mcx16 "$dir/$name.c" -o "$dir/$name" -lpthread \
        > "$dir/$name.cc.log" 2>&1 \
        || fail "$name: cc failed, see $dir/$name.cc.log"

    local start end
    start=$(date +%s%N)
    timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
    run_rc=$?
    end=$(date +%s%N)
    run_time=$(( (end - start) / 1000000 ))
}

# ----------------------------------------------------------------------------
# Normal run: every model must pass
# ----------------------------------------------------------------------------

check_pass() {
    local model=$1
    local name states
    name=$(basename "$model" .m)
    [ -f "$model" ] || fail "$name: $model not found"

    run_model "$model" "$threads" "$out"
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | awk '{print $1}')

    if [ "$run_rc" -eq 124 ]; then
        fail "$name: timed out after $limit s"
    fi
    if [ "$run_rc" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        sed -n '/error trace for the error/,+2p' "$out/$name.log" >&2
        fail "$name: FAILED (exit $run_rc), see $out/$name.log"
    fi
    [ -n "$states" ] || fail "$name: no state count in $out/$name.log"

    printf '%-28s %10s states %5d.%03d s  No error found\n' \
        "$name" "$states" $((run_time / 1000)) $((run_time % 1000))
}

# ----------------------------------------------------------------------------
# Broken copies: every one must fail with its own message
# ----------------------------------------------------------------------------

# make_copy NAME SOURCE SED_EXPRESSION: writes $out/broken/NAME.m
make_copy() {
    local name=$1 source=$2 expression=$3
    sed -e "$expression" "$here/$source" > "$out/broken/$name.m" || fail "$name: sed failed"
    if cmp -s "$out/broken/$name.m" "$here/$source"; then
        fail "$name: the edit no longer matches $source"
    fi
}

# check_fail NAME MESSAGE [THREADS]: one thread gives the shortest trace
check_fail() {
    local name=$1 message=$2 nthreads=${3:-$broken_threads}
    local log=$out/broken/$name.log
    run_model "$out/broken/$name.m" "$nthreads" "$out/broken"

    if [ "$run_rc" -eq 124 ]; then
        fail "$name: timed out after $limit s"
    fi
    if [ "$run_rc" -eq 0 ] || grep -q 'No error found' "$log"; then
        fail "$name: passed, but the broken copy must fail"
    fi
    if ! grep -q "$message" "$log"; then
        sed -n '/error trace for the error/,+2p' "$log" >&2
        fail "$name: failed, but not with \"$message\""
    fi

    local found states
    found=$(sed -n '/error trace for the error/,+2p' "$log" \
        | sed -n '3{s/.*invariant "\(.*\)" failed/\1/;s/.*: //;p}')
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | awk '{print $1}')
    printf '%-36s fails as expected: %s (%s states, %d.%03d s)\n' "$name" "$found" "$states" \
        $((run_time / 1000)) $((run_time % 1000))
}

check_broken() {
    mkdir -p "$out/broken" || fail "cannot create $out/broken"

    make_copy ownership_no_drain ownership.m \
        '/& !busy(t) & isundefined(response\[t\].kind)/d'
    make_copy ownership_early_handoff ownership.m \
        '/& loader_landed\[slot_thread(k)\]\[slot_buf(k)\] = WORDS/d'
    make_copy ownership_handoff_order ownership.m \
        '/& k = loader_handoff/d'

    # busy one cycle shorter: next grant 6 cycles after a one-slot read-modify-write
    make_copy pipeline_busy_short pipeline.m \
        's/  return exists stage: Stage do/  return exists stage: AD..EN do/'
    # release eligible while busy, with and without the drain assertion; and
    # every other request eligible while busy
    make_copy pipeline_release_while_busy pipeline.m \
        's/^  return !busy(t);/  return !busy(t) | item_kind(queue[t][0].item) = RELEASE;/'
    make_copy pipeline_release_while_busy_data pipeline.m \
        's/^  return !busy(t);/  return !busy(t) | item_kind(queue[t][0].item) = RELEASE;/
         /assert !rewrite_in_flight(g)/d'
    make_copy pipeline_no_interlock pipeline.m \
        's/^  return !busy(t);/  return !busy(t) | item_kind(queue[t][0].item) != RELEASE;/'
    # second slot reads the boundary word from the bank, or takes its new value
    make_copy pipeline_boundary_from_bank pipeline.m \
        's/^        if isundefined(boundary) then undefine incoming; else incoming := boundary; endif;/        bank_read(t, b, word, read_use, incoming); read_mask[word] := true;/'
    make_copy pipeline_boundary_new pipeline.m \
        's/^            if isundefined(value) then undefine boundary; else boundary := value; endif;/            boundary := slot.data[w];/'
    # reservation in the second slot of an edit, freed-cycle priority dropped
    make_copy pipeline_reserve_in_second_slot pipeline.m \
        's/^    reserving := !second_cycle & exists/    reserving := exists/'
    make_copy pipeline_no_freed_priority pipeline.m \
        '/^  if freed_now(p) then return true; endif;/d
         /^  if freed_now(q) then return false; endif;/d'
    # both read paths take one bank
    make_copy pipeline_no_path_tie pipeline.m \
        's/^    tie := able\[REWRITER_0\]/    tie := false \& able[REWRITER_0]/'
    # loader write blocked by the slot granted three cycles earlier, not four
    make_copy pipeline_loader_lane pipeline.m \
        '/^function slot_writes_bank/,/^end;/ s/pipe\[MV\]/pipe[EC]/g'
    # start and length registers loaded two cycles after the grant
    make_copy pipeline_registers_late pipeline.m \
        '/-- start and length of the slot granted in this cycle/,/^    endif;/ s/pipe\[AD\]/pipe[EC]/g'
    # description not cleared when its head leaves the queue
    make_copy pipeline_description_kept pipeline.m \
        '/^      undefine described_start\[g\];/d
         /^      undefine described_length\[g\];/d'

    check_fail ownership_no_drain               'a released buffer has no write-back in flight'
    check_fail ownership_early_handoff          'loader write lands outside LOADING'
    check_fail ownership_handoff_order          'handoff out of buffer alternation'
    check_fail pipeline_busy_short              'release granted while a read-modify-write'
    check_fail pipeline_release_while_busy      'release granted while a read-modify-write'
    check_fail pipeline_release_while_busy_data 'rewriter reads a word other than its final version\|write-back lands in a window'
    check_fail pipeline_no_interlock            'slot reads a word other than its latest write\|read of a row in the cycle'
    check_fail pipeline_boundary_from_bank      'slot reads a word that the other slot\|bank read port used twice'
    check_fail pipeline_boundary_new            'second slot takes a boundary word other than the old one'
    check_fail pipeline_reserve_in_second_slot  'a reserved port is not taken in the cycle freed for it'
    # its shortest trace lies too deep for one thread within the time limit
    check_fail pipeline_no_freed_priority       'a reserved port is not taken in the cycle freed for it' "$threads"
    check_fail pipeline_no_path_tie             'bank read port used twice in one cycle'
    check_fail pipeline_loader_lane             'bank write port used twice in one cycle'
    check_fail pipeline_registers_late          'request described with a start and length that are not final'
    check_fail pipeline_description_kept        'request described with a start and length that are not final'
}

# ----------------------------------------------------------------------------
# Variants that hold: a rule with a cycle to spare
# ----------------------------------------------------------------------------

check_variants() {
    mkdir -p "$out/broken" || fail "cannot create $out/broken"

    # busy one cycle shorter without the drain assertion: data and lanes hold
    make_copy pipeline_busy_short_data pipeline.m \
        's/  return exists stage: Stage do/  return exists stage: AD..EN do/
         /assert !rewrite_in_flight(g)/d'
    # start and length registers loaded one cycle after the grant
    make_copy pipeline_registers_one_late pipeline.m \
        '/-- start and length of the slot granted in this cycle/,/^    endif;/ s/pipe\[AD\]/pipe[RD]/g'

    check_pass "$out/broken/pipeline_busy_short_data.m"
    check_pass "$out/broken/pipeline_registers_one_late.m"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

echo "$(rumur --version 2>&1 | head -n 1), $threads threads, limit $limit s"

if [ "${1:-}" = "--broken" ]; then
    check_broken
    echo "every broken copy fails"
    exit 0
fi
if [ "${1:-}" = "--variants" ]; then
    check_variants
    echo "every variant holds"
    exit 0
fi

if [ $# -eq 0 ]; then
    set -- "$here/ownership.m" "$here/pipeline.m"
fi
for model in "$@"; do
    check_pass "$model"
done
echo "all models pass"
