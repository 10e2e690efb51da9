#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan shift: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

threads=${CHECK_THREADS:-3}
out=${SCAN_OUT:-build/latur_sc}
work=${SCAN_WORK:-$out/checks/scan_shift}

# Pick the database and netlist
# Without an argument, take the final database with its final.v, or else the placed database and a netlist written from it.
netlist=""
if [ $# -ge 1 ]; then
    database=$1
elif [ -f $out/final.odb ]; then
    database=$out/final.odb
    [ -f $out/final.v ] && netlist=$out/final.v
else
    database=$out/3_place.odb
fi
[ -f "$database" ] || fail "no database $database"
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty" ] || fail "no Liberty folder $liberty"

rm -rf "$work"
mkdir -p "$work"
echo "scan shift: database $database, work folder $work"

# Trace the chains and write the netlist
report=$(dirname "$database")/reports/scan_chains.txt
if [ -z "$netlist" ]; then
    netlist=$work/netlist.v
    write_netlist=$netlist
else
    write_netlist=""
fi
echo "scan shift: netlist $netlist"
SCAN_DATABASE=$database SCAN_CHAINS=$work/chains.txt SCAN_NETLIST=$write_netlist SCAN_REPORT=$report \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl 2>&1 | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain trace failed"
grep -q "scan trace: done" "$work/trace.log" || fail "the chain trace did not finish"

# Build the cell models from the typical Liberty of each flavour
{
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
            echo "read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group"
        done
    done
    echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
echo "scan shift: reading the cell functions from Liberty"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null || fail "yosys could not read the Liberty files"

# Give physical-only cells an empty module
grep -oE '^ *(TAPCELL|FILLER|FILLERxp5|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u | while read -r cell; do
    echo "module $cell(); endmodule"
done > "$work/physical.v"

# Compile the bench
echo "scan shift: compiling with Verilator on $threads threads"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --top-module scan_shift_bench -CFLAGS -O1 \
    --Mdir "$work/obj" -o scan_shift_bench \
    scripts/scan_shift.sv "$netlist" "$work/cells.v" "$work/physical.v" sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v \
    > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator could not build the bench"; }

# Shift
echo "scan shift: running"
"$work/obj/scan_shift_bench" +chains="$work/chains.txt" +verilator+rand+reset+2 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the bench failed"
grep -q "scan shift bench: PASS" "$work/run.log" || fail "the bench ended without its result"
echo "SCAN SHIFT PASS"
