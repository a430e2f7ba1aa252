#!/usr/bin/env bash
set -euo pipefail

TOP_NETLIST=${1:-build/wfvbc/1_synth.v}
BANK_NETLIST=${2:-build/wfvbc_bank/1_synth.v}
OUT=${3:-build/own_checks/fourstate}
CELLS=${ASAP7_CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
TIMEOUT=${FOURSTATE_TIMEOUT:-900}
PYTHON=${PYTHON:-python3}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for input in "$TOP_NETLIST" "$BANK_NETLIST" rtl/wfvbc_pkg.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x64.sv "$CELLS"; do
  [[ -e $input ]] || fail "missing input $input"
done
mkdir -p "$OUT"

# SOURCES
# Icarus 13 cannot elaborate the RTL ('inside' in the bank's pool stage, implicit casts in the
# ring node), so both levels are simulated as their synthesized netlists with the kit's cell
# models. The package is read only for the testbench's widths.
$PYTHON tests/fourstate/cell_models.py --cells "$CELLS" --out "$OUT/asap7_cells.v" || fail "cell models"

# BUILD
if ! iverilog -g2012 -o "$OUT/fourstate.vvp" -s wfvbc_fourstate_tb \
    rtl/wfvbc_pkg.sv "$TOP_NETLIST" "$BANK_NETLIST" tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv \
    "$OUT/asap7_cells.v" tests/fourstate/wfvbc_fourstate_tb.sv > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  fail "iverilog, see $OUT/build.log"
fi

# RUN
set +e
timeout "$TIMEOUT" vvp -n "$OUT/fourstate.vvp" > "$OUT/sim.log" 2>&1
status=$?
set -e
grep -v '^VCD' "$OUT/sim.log" | tail -30
if [[ $status -eq 124 ]]; then
  fail "time-out after $TIMEOUT s"
elif [[ $status -ne 0 ]]; then
  fail "vvp exited with $status"
fi
grep -q '^FOURSTATE PASS' "$OUT/sim.log" || fail "see $OUT/sim.log"
echo "FOURSTATE PASS: $TOP_NETLIST with $BANK_NETLIST"
