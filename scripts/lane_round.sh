#!/usr/bin/env bash
# usage: scripts/lane_round.sh [LANES] [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-8}
shift || true
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload)
work=build/lanes_$lanes
mkdir -p "$work"
started=$SECONDS

fail() {
  echo "FAIL $1"
  echo "round at $lanes lanes: failed"
  exit 1
}

# CASES
# Only the results depend on the lane count, so the beats and registers are those of
# tests/cases.
python3 tests/cases/gen_cases.py --out "$work/cases" --lanes "$lanes" > "$work/cases.log" 2>&1 \
  || fail "gen_cases, see $work/cases.log"
python3 tests/cases/check_cases.py "$work/cases" --lanes "$lanes" > "$work/check_cases.log" 2>&1 \
  || fail "check_cases, see $work/check_cases.log"
echo "PASS cases for $lanes lanes in $work/cases"

# BENCH
# The testbench never overrides the design's parameters, so a copy of it sets LANES.
bench_top=tb/ranging_estimator_tb.sv
sed "s/^  ranging_estimator dut (/  ranging_estimator #(.LANES($lanes)) dut (/" "$bench_top" \
  > "$work/ranging_estimator_tb.sv"
grep -q "ranging_estimator #(.LANES($lanes)) dut (" "$work/ranging_estimator_tb.sv" \
  || fail "no dut instance found in $bench_top"

# The package that the SRAM models use goes ahead of them.
package=tb/sram_access.sv
read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a bench_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
bench_files=("${bench_files[@]/#$bench_top/$work/ranging_estimator_tb.sv}")
bench_files=("${bench_files[@]/#$package/}")

if ! timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DSRAM_ACCESS_CHECKS --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module ranging_estimator_tb --Mdir "$work/obj" -o bench \
    "$package" tb/models/cells/ICGx1_ASAP7_75t_L.v tb/models/cells/NOR2xp33_ASAP7_75t_L.v tb/models/fakeram_256x128.v \
    tb/models/fakeram7_128x64.v "${rtl_files[@]}" ${bench_files[@]} > "$work/build.log" 2>&1; then
  fail "build, see $work/build.log"
fi
echo "PASS build at LANES = $lanes, $((SECONDS - started)) s"

# RUNS
status=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  timeout 600 "$work/obj/bench" +verilator+seed+1 "+test=$test" "+lanes=$lanes" "+cases=$work/cases" \
    +period_ns=0.892857 > "$log" 2>&1
  grep -E '^(ERROR|FIGURE|SRAM accesses)' "$log" | head -20
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $test, see $log"
  else
    echo "FAIL $test, see $log"
    status=1
  fi
done

[ $status -eq 0 ] || fail "runs"
echo "round at $lanes lanes: all passed in $((SECONDS - started)) s"
