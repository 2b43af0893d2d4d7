#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Full build of both levels, sign-off and own checks
# ----------------------------------------------------------------------------
#
# Unlike the landing checks, nothing here is excused by signoff/pending: the
# run passes only when both levels give SIGNOFF PASS and every own check
# passes. Every step runs even when an earlier one fails.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/signoff_make
mkdir -p "$LOG_DIR"
SUMMARY=$LOG_DIR/summary.txt
: > "$SUMMARY"

step() {
    local key=$1
    shift
    local log=$LOG_DIR/$key.log
    local start=$SECONDS
    local result
    if "$@" > "$log" 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    printf '%-20s %-4s %6ds\n' "$key" "$result" $((SECONDS - start)) | tee -a "$SUMMARY"
    if [ "$result" = FAIL ]; then
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# A sign-off run passes only on SIGNOFF PASS. With RELEASE=1 the runs apply
# the release bars, and otherwise each renews its level's row of
# runs/signoff.csv, which is committed with the outcome.
if [ "${RELEASE:-0}" = 1 ]; then
    SIGNOFF_FLAG=--release
else
    SIGNOFF_FLAG=--record
fi

signoff_level() {
    signoff run "signoff/$1.toml" "$SIGNOFF_FLAG"
    local status=$?
    local verdict
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
              "build/signoff/$1/report.json" 2>/dev/null || echo none)
    echo "verdict: $verdict (exit $status)"
    test "$verdict" = PASS
}

# ---- Schedule -----------------------------------------------------------------
#
# The partition's sign-off needs only the partition, so it starts as soon as
# that is built. The top and the hand-off views are built beside it, and the
# own checks then run beside both sign-off runs, on OWN_THREADS threads where
# a check takes a count. The top's levels check needs the partition's own run
# to have passed on the same GDS, so the top is signed off once the
# partition's run has ended. The IR sum reads both runs' reports and comes
# last. Each step's thread count is fixed, so the builds repeat exactly,
# whatever runs beside them.

OWN_THREADS=${OWN_THREADS:-4}

# ---- Partition ---------------------------------------------------------------------

step build_partition  make DESIGN=lcc_channel THREADS="$THREADS" routed handoff gds

step signoff_partition signoff_level lcc_channel &
partition_pid=$!

# ---- Top and hand-off views ----------------------------------------------------------

step build_top        make DESIGN=lcc_top THREADS="$THREADS" routed gds build/flow/lcc_top/final.rcx.spef
step handoff_views    make handoff-views

# ---- Own checks, beside the sign-off runs --------------------------------------

own_checks() {
    step handoff_sdc      make check-handoff-sdc
    step slack_part       make DESIGN=lcc_channel check-slack
    step slack_top        make DESIGN=lcc_top check-slack
    step floorplan_part   make DESIGN=lcc_channel check_floorplan
    step targets_part     make DESIGN=lcc_channel check-targets
    step targets_top      make DESIGN=lcc_top check-targets
    step bumps_top        make DESIGN=lcc_top check_bumps
    step scan_part        make DESIGN=lcc_channel THREADS="$OWN_THREADS" scan-flush
    step scan_top         make DESIGN=lcc_top THREADS="$OWN_THREADS" scan-flush
    step verdict_path     make DESIGN=lcc_top check-verdict-path
    step equiv_part       make DESIGN=lcc_channel equiv
    step equiv_top        make DESIGN=lcc_top equiv
    step bench_4state     make DESIGN=lcc_top bench-4state
    step flat_timing      make -j2 THREADS=4 flat-timing
    step clock_tree       make -j2 THREADS=2 clock-tree
}
own_checks &
own_pid=$!

# ---- Top sign-off ---------------------------------------------------------------

wait "$partition_pid"
step signoff_top       signoff_level lcc_top
wait "$own_pid"

# ---- Checks over both sign-off runs ------------------------------------------------

step ir_sum           make check-ir-sum

failed=$(grep -c '^[a-z_0-9]* *FAIL ' "$SUMMARY")
echo "$failed failed" | tee -a "$SUMMARY"
test "$failed" -eq 0
