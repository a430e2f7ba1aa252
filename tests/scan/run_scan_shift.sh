#!/usr/bin/env bash
set -euo pipefail

# With a bank netlist and its chain file, the netlist is the top and its
# chains 0 to 23 run through the four banks.
if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 NETLIST CHAIN_FILE FLOW_VARS WORK_DIR [BANK_NETLIST BANK_CHAIN_FILE]" >&2
  exit 2
fi
netlist=$1
chains=$2
vars=$3
work=$4
bank_netlist=${5:-}
bank_chains=${6:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

for tool in yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" "$vars" ${bank_netlist:+"$bank_netlist" "$bank_chains"}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# CELL MODELS
# Built from the slow Liberty files. Timing plays no part in a zero-delay
# shift, so one corner serves.
libs=$(sed -n 's/^set env(WC_NLDM_LIB_FILES) "\(.*\)"$/\1/p' "$vars" | sed "s|\$::env(FLOW_HOME)|$FLOW_HOME|g")
[ -n "$libs" ] || fail "no WC_NLDM_LIB_FILES in $vars"
script=""
for lib in $libs; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${script} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models, see $work/cells.log"

# CHAIN LENGTHS
# Flop count of each chain from FIRST to LAST, comma separated. Any other
# chain number or an unparsed line fails.
chain_lengths() {
  awk -v first="$2" -v last="$3" '
    NF != 2 || $1 !~ /^[0-9]+$/ || $1 < first || $1 > last {
      bad = NR
      exit
    }
    { count[$1]++ }
    END {
      if (bad) {
        printf "line %d is not a chain from %d to %d\n", bad, first, last > "/dev/stderr"
        exit 1
      }
      for (chain = first; chain <= last; chain++) {
        if (!(chain in count)) {
          printf "chain %d has no flops\n", chain > "/dev/stderr"
          exit 1
        }
        printf "%s%d", (chain > first ? "," : ""), count[chain]
      }
    }' "$1"
}

if [ -z "$bank_netlist" ]; then
  lengths=$(chain_lengths "$chains" 0 5) || fail "expected 6 chains in $chains"
  top_module=scan_shift_tb
  sources=("$netlist" "$here/scan_shift_tb.sv")
  run_args=("+lengths=$lengths")
else
  bank_lengths=$(chain_lengths "$bank_chains" 0 5) || fail "expected 6 chains in $bank_chains"
  own_lengths=$(chain_lengths "$chains" 24 31) || fail "expected chains 24 to 31 in $chains"
  lengths="$bank_lengths,$bank_lengths,$bank_lengths,$bank_lengths,$own_lengths"

  # Chains that SCAN_CHAIN_CLOCKS puts on ring_clk, as a hex mask
  plan=$(sed -n 's/^set env(SCAN_CHAIN_CLOCKS) "\(.*\)"$/\1/p' "$vars")
  [ -n "$plan" ] || fail "no SCAN_CHAIN_CLOCKS in $vars"
  ring_mask=0
  for entry in $plan; do
    [[ $entry =~ ^([0-9]+)(-([0-9]+))?:(clk|ring_clk)$ ]] || fail "SCAN_CHAIN_CLOCKS entry '$entry' not understood"
    if [ "${BASH_REMATCH[4]}" = ring_clk ]; then
      for ((chain = BASH_REMATCH[1]; chain <= ${BASH_REMATCH[3]:-${BASH_REMATCH[1]}}; chain++)); do
        ring_mask=$((ring_mask | 1 << chain))
      done
    fi
  done

  top_module=scan_shift_top_tb
  sources=("$bank_netlist" "$netlist" "$here/scan_shift_top_tb.sv")
  run_args=("+lengths=$lengths" "+ring_chains=$(printf '%x' "$ring_mask")")
fi

# BUILD AND RUN
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top_module" \
  -Mdir "$work/obj" -j 4 \
  "$work/cells.v" "$here/clock_gate_models.v" \
  "$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram_256x64.sv" \
  "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }

timeout 600 "$work/obj/V$top_module" "${run_args[@]}" | tee "$work/run.log" \
  || fail "simulation stopped with status $?"
grep -qx "SCAN SHIFT PASS" "$work/run.log" && ! grep -q "SCAN SHIFT FAIL" "$work/run.log"
