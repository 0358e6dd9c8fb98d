#!/usr/bin/env bash
# SRAM corner view generator

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/sram_views_test}
cases=$root/tests/cases/sram_views
generator=$root/scripts/sram_views.py
failed=0

rm -rf "$work"
mkdir -p "$work"

# Write the five macros' views from the kit
echo "sram views: kit views"
if python3 "$generator" --out "$work/kit" > "$work/kit.log" 2>&1 \
    && [ "$(grep -l 'by scripts/sram_views.py' "$work"/kit/*.lib | wc -l)" -eq 15 ]; then
  echo "sram views: kit views PASS"
else
  echo "sram views: kit views FAIL, log $work/kit.log"
  failed=$((failed + 1))
fi

# Expect a stop on each bad input
expect_stop() {
  local name=$1 message=$2
  shift 2
  echo "sram views: $name"
  if python3 "$generator" "$@" --out "$work/$name" > "$work/$name.log" 2>&1; then
    echo "sram views: $name FAIL, the generator accepted it"
    failed=$((failed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "sram views: $name PASS, stopped with: $(grep FAIL "$work/$name.log")"
  else
    echo "sram views: $name FAIL, stopped for another reason, log $work/$name.log"
    failed=$((failed + 1))
  fi
}

expect_stop unknown_table "cannot scale timing type recovery_rising" --macro "$cases/recovery_macro.lib"
expect_stop factor_outside "the delay factor at SS is 3.000, outside" --kit "$cases/kit_outside"

echo "sram views: $failed failed"
test "$failed" -eq 0
