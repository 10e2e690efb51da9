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

for tool in yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "tests/cases/$case_name.in.hex" ] || fail "no case tests/cases/$case_name.in.hex"
[ -f "tests/cases/$case_name.out.hex" ] || fail "no case tests/cases/$case_name.out.hex"
rtl=$(ls rtl/*.sv 2> /dev/null | tr "\n" " ")
[ -n "$rtl" ] || fail "no RTL under rtl/"

rm -rf "$work"
mkdir -p "$work"
echo "four state: case $case_name, work folder $work"

# Elaborate the RTL into plain Verilog
# Icarus 13 misreads members of a one-element packed array of structs and drops part-assignments to nested packed
# fields, both of which the RTL uses, so it simulates the design as Yosys elaborates it. Elaboration fills unreachable
# branches with x, which would read as unknown state, so those constants become 0. The RTL itself assigns no x.
{
    echo "read_verilog -lib sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v"
    echo "read_slang --top latur_sc $rtl"
    echo "hierarchy -top latur_sc"
    echo "proc"
    echo "bwmuxmap"
    echo "chformal -remove"
    echo "setundef -zero"
    echo "opt_clean"
    echo "write_verilog -noattr $work/latur_sc_elaborated.v"
} > "$work/elaborate.ys"
echo "four state: elaborating the RTL"
yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null || { tail -20 "$work/elaborate.log"; fail "Yosys could not elaborate the RTL"; }

# Compile and run the bench
echo "four state: compiling with Icarus"
iverilog -g2012 -o "$work/bench.vvp" -s four_state_tb tests/four_state/four_state_tb.sv \
    "$work/latur_sc_elaborated.v" sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "Icarus could not compile the bench"; }
echo "four state: running"
vvp -n "$work/bench.vvp" +case="$case_name" 2>&1 | grep --line-buffered -v "Not enough words" | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the bench failed"
grep -q "four state bench: PASS" "$work/run.log" || fail "the bench ended without its result"
echo "FOUR STATE PASS"
