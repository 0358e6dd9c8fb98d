#!/usr/bin/env bash
# Despreader and IDFT unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
seeds=${SEEDS:-"1 2 3"}

sources=(
  rtl/clock_gate.sv
  rtl/sram_256x32.sv
  rtl/regfile_128x64.sv
  rtl/despreader.sv
  rtl/idft.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram7_256x32.sv
  tb/models/fakeregfile_128x64.sv
  tests/unit/front_tb.sv
)

cd "$root"
mkdir -p "$build"
passed=0
failed=0

echo "front: building front_tb"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module front_tb -Mdir "$build/obj" -o front_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "front: front_tb does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Start each seed from random register contents
for seed in $seeds; do
  log="$build/front_tb_$seed.log"
  echo "front: running seed $seed"
  "$build/obj/front_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  if grep -q "front_tb: PASS" "$log" && ! grep -q -e "%Error" -e "%Fatal" "$log"; then
    echo "front: seed $seed passed"
    passed=$((passed + 1))
  else
    echo "front: seed $seed failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
