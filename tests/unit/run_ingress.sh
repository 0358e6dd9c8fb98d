#!/usr/bin/env bash
# Ingress port and FIFO unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ingress/unit}
seeds=${SEEDS:-"1 2 3 4 5 6"}

sources=(
  rtl/sync_cell.sv
  rtl/reset_sync.sv
  rtl/clock_gate.sv
  rtl/ingress_port.sv
  rtl/ingress_fifo.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tests/unit/ingress_tb.sv
)

cd "$root"
mkdir -p "$build"
passed=0
failed=0

echo "ingress: building ingress_tb"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module ingress_tb -Mdir "$build/obj" -o ingress_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "ingress: ingress_tb does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Random clock periods and phases from each seed, the last seed with short resets
last=${seeds##* }
for seed in $seeds; do
  log="$build/ingress_tb_$seed.log"
  extra=()
  if [ "$seed" = "$last" ]; then
    extra=(+short_resets)
  fi
  echo "ingress: running seed $seed ${extra[*]}"
  "$build/obj/ingress_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "${extra[@]}" > "$log" 2>&1
  if grep -q "ingress_tb: PASS" "$log" && ! grep -q -e "%Error" -e "%Fatal" "$log"; then
    echo "ingress: seed $seed passed"
    passed=$((passed + 1))
  else
    echo "ingress: seed $seed failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
