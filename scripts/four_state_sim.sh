#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/flow/1_synth.v}
bench=${FOUR_STATE_BENCH:-tb/four_state_tb.v}
defines=${FOUR_STATE_DEFINES:--DPATHS_REGISTER}
work=${FOUR_STATE_WORK:-build/checks/four_state}
mkdir -p "$work"
started=$SECONDS

fail() {
  echo "FAIL $1"
  echo "four-state check: failed"
  exit 1
}

# CELL MODELS
scripts/cell_models.sh > "$work/cell_models.log" 2>&1 || fail "cell_models see $work/cell_models.log"
test -f "$netlist" || fail "netlist $netlist is missing"
test -f "$bench" || fail "bench $bench is missing"

# COMPILE
if ! timeout 600 iverilog -g2005 $defines -o "$work/four_state.vvp" -s four_state_tb \
    build/checks/cells/asap7_cells.v tb/models/cells/ICGx1_ASAP7_75t_L.v \
    tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v "$netlist" "$bench" \
    > "$work/compile.log" 2>&1; then
  fail "compile Icarus could not build $netlist, see $work/compile.log"
fi
echo "PASS compile $netlist with the cell models and $bench${defines:+ ($defines)}, $((SECONDS - started)) s"

# SIMULATE
timeout 600 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^     ' "$work/sim.log"
test $status -eq 0 || fail "simulation exit status $status, see $work/sim.log"
grep -q '^four-state check: all passed' "$work/sim.log" || fail "summary not all passed, see $work/sim.log"
echo "four-state check: all passed in $((SECONDS - started)) s"
