#!/usr/bin/env bash
# Four-state output check

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "four state: $*"
    echo "FOUR STATE FAIL"
    exit 1
}

case_name=${1:-reset_clean.b}
work=${FOUR_STATE_WORK:-build/latur_sc/checks/four_state}

for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "tests/cases/$case_name.in.hex" ] || fail "no case tests/cases/$case_name.in.hex"
[ -f "tests/cases/$case_name.out.hex" ] || fail "no case tests/cases/$case_name.out.hex"
rtl_dir=${FOUR_STATE_RTL:-rtl}
rtl=$(ls $rtl_dir/*.sv 2> /dev/null)
[ -n "$rtl" ] || fail "no RTL under $rtl_dir/"
models=$(ls sim/*.v 2> /dev/null)
[ -n "$models" ] || fail "no simulation models under sim/"

rm -rf "$work"
mkdir -p "$work"
echo "four state: case $case_name, work folder $work"

# Compile the RTL and the bench
# Pass -gsupported-assertions, because Icarus 13 otherwise stops at the concurrent assertions of the RTL. It then
# skips the assertions it cannot check.
echo "four state: compiling $(echo $rtl | wc -w) RTL files with Icarus"
iverilog -g2012 -gsupported-assertions -o "$work/bench.vvp" -s four_state_tb tests/four_state/four_state_tb.sv \
    $rtl $models > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "Icarus could not compile the bench"; }

# Run the bench
echo "four state: running"
vvp -n "$work/bench.vvp" +case="$case_name" 2>&1 | grep --line-buffered -v "Not enough words" | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the bench failed"
grep -q "four state bench: PASS" "$work/run.log" || fail "the bench ended without its result"
echo "FOUR STATE PASS"
