#!/usr/bin/env bash
# Two-state testbench build and run
set -euo pipefail

# Take the build folder and the top, then sources and plusargs in any order
if [ $# -lt 3 ]; then
  echo "usage: tools/bench.sh DIR TOP FILE... [+NAME=VALUE...]" >&2
  echo "       SIM_PARAMETERS='NAME=VALUE ...' sets parameters of the top, SIM_THREADS the build threads" >&2
  exit 2
fi
dir=$1
top=$2
shift 2
sources=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) sources+=("$argument") ;;
  esac
done

# Set the top's parameters
parameters=()
for parameter in ${SIM_PARAMETERS:-}; do
  parameters+=("-G$parameter")
done

# Build through the simulator's Verilator front end
threads=${SIM_THREADS:-3}
mkdir -p "$dir"
echo "bench: poppy verilate, top $top ${SIM_PARAMETERS:-}, $threads build threads, in $dir"
if ! poppy verilate --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j "$threads" \
    --top-module "$top" "${parameters[@]}" -Mdir "$dir" -o "$top" "${sources[@]}" > "$dir/build.log" 2>&1; then
  tail -n 30 "$dir/build.log" >&2
  echo "bench: the build failed, see $dir/build.log" >&2
  exit 1
fi

# Run without a seed of its own, so a run repeats exactly
echo "bench: running ${plusargs[*]}"
exec "$dir/$top" "${plusargs[@]}"
