#!/usr/bin/env bash
# Project checks beside sign-off

set -uo pipefail
cd "$(dirname "$0")/.."

# Pick the build, the release's unless OWN_CHECKS_OUT names the ECO's, and its final database when it exists
out=${OWN_CHECKS_OUT:-build/latur_sc}
database=${1:-}
if [ -z "$database" ]; then
    if [ -f $out/final.odb ]; then
        database=$out/final.odb
    else
        database=$out/3_place.odb
    fi
fi
logs=${CHECK_LOGS:-$out/checks}
export SCAN_OUT=$out FOUR_STATE_WORK=$logs/four_state
mkdir -p "$logs"
openroad_run="openroad -no_init -no_splash -exit"

passed=0
failed=0
failures=()

# Run one check, keeping its log and judging it by its exit status and its last line
run_check() {
    local name=$1
    local verdict=$2
    shift 2
    echo "== $name"
    "$@" 2>&1 | tee "$logs/$name.log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && grep -q "^$verdict PASS" "$logs/$name.log"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED (exit $status)"
    fi
}

echo "own checks: database $database, logs in $logs"
# When the default final.odb is taken, the scan check also takes the final.v beside it, so it gets no argument then.
if [ $# -ge 1 ]; then
    run_check scan_shift "SCAN SHIFT" scripts/scan_shift.sh "$database"
else
    run_check scan_shift "SCAN SHIFT" scripts/scan_shift.sh
fi
run_check four_state "FOUR STATE" scripts/four_state.sh
run_check two_lane_bench "two lane bench:" scripts/two_lane_bench.sh
run_check gather_latency "GATHER LATENCY" env GATHER_DATABASE="$database" $openroad_run scripts/gather_latency.tcl
run_check vt_share "VT SHARE" env VT_DATABASE="$database" $openroad_run scripts/vt_share.tcl
# The hand-off views just built go with the final database; on a placed database, the committed views are checked.
if [ $# -ge 1 ]; then
    run_check views "VIEWS" scripts/check_views.py views
else
    run_check views "VIEWS" scripts/check_views.py $out/views
fi

echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "own checks: failed ${failures[*]}"
    exit 1
fi
