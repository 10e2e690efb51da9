#!/bin/sh
# Build and run the back end unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit/backend}
mkdir -p "$work"

echo "building the back end unit testbench in $work"
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module latur_sc_backend_tb -Mdir "$work/obj" -o backend_tb \
  "$root/sim/fakeram_256x64.v" \
  "$root/rtl/latur_sc_skid_buffer.sv" \
  "$root/rtl/latur_sc_address_stage.sv" \
  "$root/rtl/latur_sc_write_queue.sv" \
  "$root/rtl/latur_sc_sram.sv" \
  "$root/rtl/latur_sc_tile_buffer.sv" \
  "$root/rtl/latur_sc_gather.sv" \
  "$root/rtl/latur_sc_interpolator.sv" \
  "$root/rtl/latur_sc_output_packer.sv" \
  "$root/tests/unit/backend/latur_sc_backend_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}

failed=0
for args in "+seed=1 +far=60 +loader_gap=0 +require_forced=1" "+seed=2 +backpressure=60 +far=70 +loader_gap=0 +require_forced=1" "+seed=3 +backpressure=0 +bubble=0 +loader_gap=0 +far=60 +require_forced=1" "+seed=4 +bubble=60 +jobs=30" "+seed=5 +far=0 +jobs=20"; do
  echo "run $args"
  "$work/obj/backend_tb" $args > "$work/run.log" 2>&1 || true
  grep "jobs,\|forced write\|UNIT" "$work/run.log" || true
  if ! grep -q "^UNIT PASS" "$work/run.log" || grep -q "ERROR\|%Error\|Assertion failed" "$work/run.log"; then
    failed=$((failed + 1))
    grep -m 20 "ERROR\|Assertion\|%Error" "$work/run.log" || true
  fi
done
echo "$failed runs failed"
[ "$failed" -eq 0 ]
