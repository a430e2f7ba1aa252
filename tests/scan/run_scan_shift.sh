#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 NETLIST CHAIN_FILE FLOW_VARS WORK_DIR" >&2
  exit 2
fi
netlist=$1
chains=$2
vars=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

for tool in yosys verilator; do
  command -v "$tool" >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found" >&2; exit 1; }
done
for file in "$netlist" "$chains" "$vars"; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAIL: $file is missing or empty" >&2; exit 1; }
done
mkdir -p "$work"

# CELL MODELS
# Built from the slow Liberty files. Timing plays no part in a zero-delay
# shift, so one corner serves.
libs=$(sed -n 's/^set env(WC_NLDM_LIB_FILES) "\(.*\)"$/\1/p' "$vars" | sed "s|\$::env(FLOW_HOME)|$FLOW_HOME|g")
[ -n "$libs" ] || { echo "SCAN SHIFT FAIL: no WC_NLDM_LIB_FILES in $vars" >&2; exit 1; }
script=""
for lib in $libs; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${script} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# CHAIN LENGTHS
lengths=$(awk '{count[$1]++} END {for (chain = 0; chain in count; chain++) printf "%s%d", (chain ? "," : ""), count[chain]}' "$chains")
[ "$(echo "$lengths" | tr ',' '\n' | wc -l)" -eq 6 ] || { echo "SCAN SHIFT FAIL: expected 6 chains in $chains" >&2; exit 1; }

# BUILD AND RUN
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -Mdir "$work/obj" -j 4 \
  "$work/cells.v" "$here/clock_gate_models.v" \
  "$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$netlist" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }

timeout 600 "$work/obj/Vscan_shift_tb" "+lengths=$lengths" | tee "$work/run.log"
grep -qx "SCAN SHIFT PASS" "$work/run.log" && ! grep -q "SCAN SHIFT FAIL" "$work/run.log"
