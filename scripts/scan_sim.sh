#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:?give the netlist or layout as NETLIST=FILE.v or FILE.def}
out=$(mkdir -p "${SCAN_DIR:-$project/build/scan}" && cd "${SCAN_DIR:-$project/build/scan}" && pwd)
simulate=${SIMULATE:-$project/tools/simulate.sh}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${SIM_THREADS:-4}
export SIM_THREADS=$threads

# Find the netlist
if [ ! -r "$netlist" ]; then
  echo "FAIL: no netlist at $netlist"
  echo "scan: 0 chains passed, 8 failed"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
echo "scan: netlist $netlist, work in $out"

# Trace the chains
NETLIST=$netlist SCAN_DIR=$out openroad -no_init -threads "$threads" -exit "$project/scripts/scan_chains.tcl" \
  > "$out/trace.log" 2>&1 || {
  grep -v '^\[INFO' "$out/trace.log" | tail -20
  echo "FAIL: the chain trace stopped, see $out/trace.log"
  echo "scan: 0 chains passed, 8 failed"
  exit 1
}
grep -E '^(scan|FAIL):' "$out/trace.log"
verilog=$(cat "$out/netlist.path")

# Build models of every standard cell from Liberty
# The function is the same at every corner, so the slow corner's files serve all thresholds.
liberty=$platform/lib/NLDM
reads=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group;"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || {
  tail -20 "$out/cells.log"
  echo "FAIL: the cell models were not built"
  exit 1
}
echo "scan: $(grep -c '^module' "$out/cells.v") cell models built from Liberty"

# Write clock gate models that the project does not have
# Liberty gives a clock gate as a state table, which the models above leave out.
: > "$out/written_cells.v"
for master in $(grep '^ICG' "$out/masters.txt" || true); do
  if [ -e "$project/tb/models/$master.sv" ]; then
    continue
  fi
  cat >> "$out/written_cells.v" <<EOF
module $master (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

EOF
  echo "scan: clock gate model written for $master"
done

# Write empty models of taps and fill, where the netlist keeps them
for master in $(cat "$out/physical.txt"); do
  printf 'module %s ();\nendmodule\n\n' "$master" >> "$out/written_cells.v"
  echo "scan: empty model written for $master"
done

# Check that every master has a model
models=("$out/cells.v" "$out/written_cells.v" "$project"/tb/models/*.sv)
missing=0
while read -r master; do
  [ -n "$master" ] || continue
  if ! grep -q -E "^module $master *[(#;]|^module $master\$" "${models[@]}"; then
    echo "FAIL: no simulation model for $master"
    missing=$((missing + 1))
  fi
done < <(cat "$out/masters.txt" "$out/physical.txt")
if [ "$missing" -gt 0 ]; then
  echo "scan: 0 chains passed, 8 failed"
  exit 1
fi
echo "scan: every master of the netlist has a model"

# Shift through every chain
mapfile -t plusargs < <(grep -v '^$' "$out/chains.args")
status=0
"$simulate" scan_shift_tb "${models[@]}" "$verilog" "$project/tests/scan/scan_shift_tb.sv" "${plusargs[@]}" \
  2>&1 | tee "$out/scan_sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
if ! grep -q '^scan: 8 chains passed, 0 failed' "$out/scan_sim.log"; then
  echo "FAIL: the simulation gave no passing summary"
  exit 1
fi
