#!/usr/bin/env bash
# Four-state simulation
set -euo pipefail

# Take the top, then sources and plusargs in any order
if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh TOP FILE... [+NAME=VALUE...]" >&2
  echo "       SIM_PARAMETERS='NAME=VALUE ...' sets parameters of the top, SIM_THREADS the threads" >&2
  exit 2
fi
top=$1
shift

# Set the top's parameters
parameters=()
for parameter in ${SIM_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done

# Run from unknown values, with no random start
threads=${SIM_THREADS:-4}
echo "simulate: poppy sim, top $top ${SIM_PARAMETERS:-}, $threads threads"
exec poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" --top "$top" "${parameters[@]}" "$@"
