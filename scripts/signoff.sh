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

# ---- Build --------------------------------------------------------------------

# Both levels before the ECO, then the ECO on the routed partition and the
# top re-timed with it, and the hand-off views of all four
step build_partition  make DESIGN=lcc_channel THREADS="$THREADS" routed handoff gds
step build_top        make DESIGN=lcc_top THREADS="$THREADS" routed gds build/flow/lcc_top/final.rcx.spef
step build_eco        make DESIGN=lcc_channel ECO_THREADS="$THREADS" eco-partition eco-gds eco-handoff eco-top
step handoff_views    make handoff-views

# ---- Sign-off -----------------------------------------------------------------

# The configurations before the ECO keep the verdict of the closure run, so
# the ECO's are run here. The top's levels check needs the partition's own
# run to have passed on the same GDS, so the partition is signed off first.
step signoff_partition signoff_level lcc_channel_eco
step signoff_top       signoff_level lcc_top_eco

# ---- Own checks ---------------------------------------------------------------

# The ECO build
step eco_count        make DESIGN=lcc_channel eco-count
step eco_equiv        make DESIGN=lcc_channel ECO_THREADS="$THREADS" eco-equiv
step eco_slack_part   make DESIGN=lcc_channel eco-check-slack
step eco_slack_top    make DESIGN=lcc_channel eco-top-slack
step eco_scan_part    make DESIGN=lcc_channel ECO_THREADS="$THREADS" THREADS="$THREADS" eco-scan-flush
step eco_ir_sum       make DESIGN=lcc_channel eco-ir-sum
step eco_flat_timing  make DESIGN=lcc_channel THREADS=4 eco-flat-timing

# The layouts before the ECO, on which the ECO stands
step slack_part       make DESIGN=lcc_channel check-slack
step slack_top        make DESIGN=lcc_top check-slack
step floorplan_part   make DESIGN=lcc_channel check_floorplan
step targets_part     make DESIGN=lcc_channel check-targets
step targets_top      make DESIGN=lcc_top check-targets
step bumps_top        make DESIGN=lcc_top check_bumps
step scan_part        make DESIGN=lcc_channel THREADS="$THREADS" scan-flush
step scan_top         make DESIGN=lcc_top THREADS="$THREADS" scan-flush
step verdict_path     make DESIGN=lcc_top check-verdict-path
step equiv_part       make DESIGN=lcc_channel equiv
step equiv_top        make DESIGN=lcc_top equiv
step bench_4state     make DESIGN=lcc_top bench-4state
step flat_timing      make -j2 THREADS=4 flat-timing
step clock_tree       make -j4 THREADS=2 clock-tree

failed=$(grep -c '^[a-z_0-9]* *FAIL ' "$SUMMARY")
echo "$failed failed" | tee -a "$SUMMARY"
test "$failed" -eq 0
