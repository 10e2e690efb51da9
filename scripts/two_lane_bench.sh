#!/usr/bin/env bash
# Two-lane conflict bench

set -uo pipefail
cd "$(dirname "$0")/.."

work=${TWO_LANE_WORK:-build/two_lanes}
design=${TWO_LANE_DESIGN:-design.json}
bench=${TWO_LANE_BENCH:-tb/latur_sc_tb.sv}
runs_file=tests/cases/two_lane_runs.txt
build_seconds=${TWO_LANE_BUILD_SECONDS:-300}
run_seconds=${TWO_LANE_RUN_SECONDS:-60}
started=$SECONDS

fail() {
    echo "two lane bench: $*"
    echo "two lane bench: FAIL"
    exit 1
}

# Check the tools and the files
for tool in verilator python3 timeout make; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "no $design"
[ -f "$runs_file" ] || fail "no run list $runs_file, run python3 model/gen_two_lane_cases.py"
for file in "$bench" tests/two_lane/latur_sc_two_lane_tb.sv; do
    [ -f "$file" ] || fail "no bench file $file"
done
mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design") \
    || fail "cannot read the RTL file list from $design"
[ ${#sources[@]} -gt 0 ] || fail "$design lists no RTL files"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "no RTL file $file"
done
models=(sim/*.v)
[ -f "${models[0]}" ] || fail "no simulation models under sim/"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "cannot read the clock period from $design"

# Read the run list
names=()
options=()
while read -r name rest; do
    case "$name" in
        ''|'#'*) continue ;;
    esac
    [[ "$rest" == *+expect_conflicts=* ]] || fail "run of $name in $runs_file has no +expect_conflicts"
    [ -f "tests/cases/$name.in.hex" ] || fail "no case tests/cases/$name.in.hex"
    [ -f "tests/cases/$name.out.hex" ] || fail "no case tests/cases/$name.out.hex"
    names+=("$name")
    options+=("$rest")
done < "$runs_file"
[ ${#names[@]} -gt 0 ] || fail "$runs_file lists no run"

rm -rf "$work"
mkdir -p "$work"
echo "two lane bench: work folder $work, runs from $runs_file"

# Pass LANES to the DUT in a copy of the testbench
# The sign-off bench may not override a design parameter, so only this copy does.
instance='latur_sc #(.LANES(LANES)) dut ('
sed "s/^  latur_sc dut (\$/  $instance/" "$bench" > "$work/latur_sc_tb.sv"
[ "$(grep -c -F "$instance" "$work/latur_sc_tb.sv")" -eq 1 ] \
    || fail "cannot find the single DUT instance 'latur_sc dut (' in $bench"

# Build the RTL at two lanes
# Build with --assert, because without it Verilator ignores the RTL's skid, credit and gather assertions.
echo "two lane bench: building ${#sources[@]} RTL files at LANES=2 with Verilator on 4 threads"
timeout "$build_seconds" verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -GLANES=2 --top-module latur_sc_two_lane_tb --Mdir "$work/obj" -o two_lane_bench \
    "${models[@]}" "${sources[@]}" "$work/latur_sc_tb.sv" tests/two_lane/latur_sc_two_lane_tb.sv \
    > "$work/build.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "the build took longer than $build_seconds s, see $work/build.log"
elif [ $status -ne 0 ] || [ ! -x "$work/obj/two_lane_bench" ]; then
    grep -m 10 '%Error' "$work/build.log"
    fail "the build failed, see $work/build.log"
fi
echo "two lane bench: built in $((SECONDS - started)) s"

# Run each entry against the model's output
passed=0
failed=0
conflicts=0
for n in "${!names[@]}"; do
    name=${names[$n]}
    log="$work/run_$((n + 1))_$name.log"
    echo "two lane bench: run $((n + 1)) of ${#names[@]}: $name ${options[$n]%% +expect_*}"
    timeout "$run_seconds" "$work/obj/two_lane_bench" "+case=$name" ${options[$n]} "+period_ns=$period_ns" \
        > "$log" 2>&1
    status=$?
    grep -E '^(two lanes: [0-9c]|FIGURE pixels_per_lane_cycle|BENCH FAIL)' "$log" | head -n 24 | sed 's/^/    /'
    verdict=$(grep -v -E '^(- |two lanes: |CONFLICTS |FIGURE )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    seen=$(sed -n 's/^CONFLICTS \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "two lane bench: $name timed out after $run_seconds s, see $log"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$seen" ] \
         || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "two lane bench: $name failed (exit $status), see $log"
        failed=$((failed + 1))
    else
        echo "two lane bench: $name passed with $seen conflicting groups"
        passed=$((passed + 1))
        conflicts=$((conflicts + seen))
    fi
done

echo "two lane bench: $passed of ${#names[@]} runs passed, $conflicts conflicting groups checked, $((SECONDS - started)) s"
[ $failed -eq 0 ] || fail "$failed runs failed"
echo "two lane bench: PASS"
