#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks: bench, flow at full size, early sign-off
# ----------------------------------------------------------------------------
#
# Every step runs even when an earlier one fails, so that one landing shows
# every miss. A failing step passes only when its key stands in
# signoff/pending; signoff's own items are judged by signoff itself.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
open=0

pending_has() {
    grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local key=$1
    shift
    local log=$LOG_DIR/$key.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-28s pass %6ds\n' "$key" $((SECONDS - start))
    elif pending_has "$key"; then
        open=$((open + 1))
        printf '%-28s open %6ds  (listed in signoff/pending)\n' "$key" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf '%-28s FAIL %6ds\n' "$key" $((SECONDS - start))
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# A signoff run passes on PASS, OPEN or PARTIAL; its exit code says so.
signoff_run() {
    signoff run "$@"
}

# The mutant check takes about 20 minutes of mostly single-threaded
# simulation, so it runs beside the flow and is judged at the end.
background_pids=()
background_keys=()

step_background() {
    local key=$1
    shift
    step "$key" "$@" > "$LOG_DIR/$key.step" 2>&1 &
    background_pids+=($!)
    background_keys+=("$key")
}

collect_background() {
    local index
    for index in "${!background_pids[@]}"; do
        wait "${background_pids[$index]}"
        local key=${background_keys[$index]}
        cat "$LOG_DIR/$key.step"
        if grep -q "^$key  *FAIL" "$LOG_DIR/$key.step"; then
            failed=$((failed + 1))
        elif grep -q "^$key  *open" "$LOG_DIR/$key.step"; then
            open=$((open + 1))
        else
            passed=$((passed + 1))
        fi
    done
}

# ---- Configuration and lock -------------------------------------------------

step lock               signoff lock
step validate_top       signoff validate signoff/lcc_top.toml
step validate_part      signoff validate signoff/lcc_channel.toml

# ---- Model and bench --------------------------------------------------------

step model_test         make model-test
step model_check        make model-check
step_background bench_top \
                        signoff_run signoff/lcc_top.toml --only lock,design,bench,coverage,mutants \
                            --out build/ci/signoff_top_bench
step bench_part         signoff_run signoff/lcc_channel.toml --only lock,design,bench \
                            --out build/ci/signoff_part_bench

# ---- Partition flow ---------------------------------------------------------

step flow_part          make DESIGN=lcc_channel THREADS="$THREADS" routed
step slack_part         make DESIGN=lcc_channel check-slack
step floorplan_part     make DESIGN=lcc_channel check_floorplan
step targets_part       make DESIGN=lcc_channel check-targets
step early_part         make DESIGN=lcc_channel early
step handoff_part       make DESIGN=lcc_channel THREADS="$THREADS" handoff gds
step scan_part          make DESIGN=lcc_channel THREADS="$THREADS" scan-flush
step equiv_part         make DESIGN=lcc_channel equiv

# ---- Top flow ---------------------------------------------------------------

step flow_top           make DESIGN=lcc_top THREADS="$THREADS" routed
step slack_top          make DESIGN=lcc_top check-slack
step targets_top        make DESIGN=lcc_top check-targets
step early_top          make DESIGN=lcc_top early
step scan_top           make DESIGN=lcc_top THREADS="$THREADS" scan-flush
step verdict_path       make DESIGN=lcc_top check-verdict-path
step equiv_top          make DESIGN=lcc_top equiv

# Flat timing across the levels takes four sessions of about ten minutes
# each, so it runs in make signoff and not at every landing.

collect_background

echo "$passed passed, $failed failed, $open open"
test "$failed" -eq 0
