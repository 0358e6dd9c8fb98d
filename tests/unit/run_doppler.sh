#!/usr/bin/env bash
# Doppler array unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/array/unit}
seed=${SEED:-1}
lane_counts=${LANE_COUNTS:-"1 2 3 4"}

sources=(
  rtl/clock_gate.sv
  rtl/sram_128x64.sv
  rtl/sram_64x28.sv
  rtl/doppler_lane.sv
  rtl/doppler_array.sv
  rtl/phasor_builder.sv
  rtl/detector.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram7_128x64.sv
  tb/models/fakeram7_64x28.sv
  tests/unit/doppler_array_tb.sv
)

cd "$root"
mkdir -p "$build"
passed=0
failed=0

# Write the reference vectors once for every lane count
echo "doppler: reference vectors, seed $seed"
if ! python3 tests/unit/doppler_reference.py --seed "$seed" --out "$build/vectors"; then
  echo "doppler: the reference script failed"
  echo "0 passed, 1 failed"
  exit 1
fi

for lanes in $lane_counts; do
  echo "doppler: LANES=$lanes, building the testbench"
  log="$build/lanes_$lanes.log"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
      -GLANES="$lanes" --top-module doppler_array_tb \
      -Mdir "$build/obj_$lanes" -o doppler_array_tb "${sources[@]}" > "$build/build_$lanes.log" 2>&1; then
    echo "doppler: LANES=$lanes does not build, see $build/build_$lanes.log"
    failed=$((failed + 1))
    continue
  fi

  echo "doppler: LANES=$lanes, running"
  "$build/obj_$lanes/doppler_array_tb" +vectors="$build/vectors" 2>&1 | tee "$log" | grep "doppler_array_tb:"
  if grep -q "doppler_array_tb: PASS" "$log" && ! grep -q -e "%Error" -e "%Fatal" "$log"; then
    echo "doppler: LANES=$lanes passed"
    passed=$((passed + 1))
  else
    echo "doppler: LANES=$lanes failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
