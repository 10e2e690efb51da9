#!/usr/bin/env bash
# Forced write probe

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${PROBE_BUILD:-build/probe}
mkdir -p "$build"

# Take sources, the workload entry and the clock period from design.json
mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  plusargs="$*"
else
  plusargs=$(python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if "workload" in p))')
fi

# Add the macro and clock-gate models
for model in sim/*.v; do
  sources+=("$model")
done

# Build the probe top around the bench
echo "probe: building with Verilator from ${#sources[@]} design files"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module latur_sc_probe_tb --Mdir "$build/obj" -o latur_sc_probe_tb \
     "${sources[@]}" tb/latur_sc_tb.sv tb/latur_sc_probe_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "probe: build failed, see $build/build.log"
  exit 1
fi

# Run one entry and keep the bench's verdict
echo "probe: running $plusargs"
"$build/obj/latur_sc_probe_tb" $plusargs "+period_ns=$period_ns" > "$build/run.log" 2>&1
code=$?
grep -E '^(FIGURE |probe: )' "$build/run.log"
verdict=$(grep -v -E '^(FIGURE |probe: |tile [0-9]+: |- )' "$build/run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || ! grep -q '^FIGURE forced_write_cycles_per_tile' "$build/run.log"; then
  echo "probe: FAIL, see $build/run.log"
  exit 1
fi
echo "probe: PASS"
