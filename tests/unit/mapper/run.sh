#!/bin/sh
# Mapper unit test
set -e
cd "$(dirname "$0")/../../.."
out=${MAPPER_BUILD:-build/unit/mapper}
mkdir -p "$out"

echo "generating vectors"
python3 tests/unit/mapper/make_vectors.py

echo "building bench in $out"
verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module latur_sc_mapper_tb -Mdir "$out" \
  tests/unit/mapper/latur_sc_mapper_tb.sv \
  rtl/latur_sc_mapper.sv rtl/latur_sc_dadda_tree.sv rtl/latur_sc_dadda_multiplier.sv \
  rtl/latur_sc_dadda_squarer.sv rtl/latur_sc_compressor_4_2.sv rtl/latur_sc_full_adder.sv \
  rtl/latur_sc_half_adder.sv rtl/latur_sc_prefix_adder.sv rtl/latur_sc_leading_zeros.sv \
  rtl/latur_sc_delay_line.sv rtl/latur_sc_recip_seed_rom.sv rtl/latur_sc_atan_base_rom.sv \
  rtl/latur_sc_atan_delta_rom.sv rtl/latur_sc_sqrt_seed_rom.sv rtl/latur_sc_sqrt_recip_rom.sv \
  >"$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for args in "+seed=1" "+stall +seed=2" "+stall +seed=3"; do
  echo "running $args"
  "$out/Vlatur_sc_mapper_tb" $args >"$out/run.log" 2>&1 || true
  cat "$out/run.log"
  if ! grep -q "^BENCH PASS" "$out/run.log" || grep -q "BENCH FAIL" "$out/run.log"; then status=1; fi
done
exit $status
