#!/usr/bin/env bash
# Control path unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl/unit}
seeds=${SEEDS:-"1 2 3"}

common=(
  rtl/clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
)

declare -A sources
sources[symbol_store_tb]="rtl/symbol_store.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv"
sources[report_port_tb]="rtl/report_port.sv"
sources[control_tb]="rtl/packet_parser.sv rtl/track_controller.sv rtl/report_port.sv"

cd "$root"
mkdir -p "$build"
passed=0
failed=0

for bench in symbol_store_tb report_port_tb control_tb; do
  echo "control: building $bench"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$build/obj_$bench" -o "$bench" \
      "${common[@]}" ${sources[$bench]} "tests/unit/$bench.sv" > "$build/build_$bench.log" 2>&1; then
    echo "control: $bench does not build, see $build/build_$bench.log"
    failed=$((failed + 1))
    continue
  fi

  # Run each seed and look for the pass line
  for seed in $seeds; do
    log="$build/${bench}_$seed.log"
    echo "control: running $bench with seed $seed"
    "$build/obj_$bench/$bench" +seed="$seed" > "$log" 2>&1
    if grep -q "$bench: PASS" "$log" && ! grep -q -e "%Error" -e "%Fatal" "$log"; then
      echo "control: $bench seed $seed passed"
      passed=$((passed + 1))
    else
      echo "control: $bench seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
