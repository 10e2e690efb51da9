#!/usr/bin/env bash
# Build and run the front end unit testbench for one and two lanes

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${FRONTEND_BUILD:-build/unit/frontend}
jobs=${FRONTEND_JOBS:-2}

sources=(
  rtl/latur_sc_stream_input.sv
  rtl/latur_sc_config_decoder.sv
  rtl/latur_sc_job_queue.sv
  rtl/latur_sc_tile_loader.sv
  rtl/latur_sc_start_position.sv
  rtl/latur_sc_job_control.sv
  rtl/latur_sc_walker.sv
  rtl/latur_sc_front_end.sv
  tests/unit/frontend/latur_sc_front_end_tb.sv
)

runs=(
  "+case=basic +seed=1"
  "+case=basic +seed=2 +gaps=0 +stall=0 +drain=100"
  "+case=malformed +seed=3"
  "+case=malformed +seed=4 +gaps=40 +stall=50 +drain=20"
  "+case=random +seed=5"
  "+case=random +seed=6 +gaps=30 +stall=40 +drain=30 +stall_long=300"
  "+case=burst +seed=7 +gaps=0 +stall=0 +drain=100"
  "+case=reset +seed=8 +resets=6"
  "+case=reset +seed=9 +resets=10 +gaps=20 +stall=30 +drain=40"
  "+case=reset +seed=10 +resets=8 +gaps=0 +verilator+rand+reset+2"
  "+case=queue +seed=11 +stall=60 +stall_long=400"
)

# Run on a synthesized netlist of latur_sc_front_end instead, given in
# FRONTEND_NETLIST, with the kit's cell models and every cell taken as RVT.
# The netlist mode skips the job record checks, which look inside the RTL.
lane_counts=(1 2)
defines=()
if [ -n "${FRONTEND_NETLIST:-}" ]; then
  mkdir -p "$build"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$FRONTEND_NETLIST" > "$build/netlist.v"
  sources=("$build/netlist.v" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
           tests/unit/frontend/latur_sc_front_end_tb.sv)
  lane_counts=(2)
  defines=(-DNETLIST)
  build="$build/netlist"
fi

failed=0
for lanes in "${lane_counts[@]}"; do
  echo "building the front end bench with LANES=$lanes"
  dir="$build/lanes$lanes"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes "${defines[@]}" \
      --top-module latur_sc_front_end_tb -Mdir "$dir" -o frontend_tb "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "FAIL: build with LANES=$lanes, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  for run in "${runs[@]}"; do
    echo "running LANES=$lanes $run"
    log="$dir/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    # shellcheck disable=SC2086
    timeout 120 "$dir/frontend_tb" $run +verilator+quiet > "$log" 2>&1
    grep -E "^  [0-9]|^BENCH" "$log" | tail -n 4 | sed 's/^/  /'
    if ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "FAIL: LANES=$lanes $run"
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "front end unit tests: $failed failed"
  exit 1
fi
echo "front end unit tests: all passed"
