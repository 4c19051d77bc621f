#!/usr/bin/env bash
# usage: scripts/sram_access_faults.sh
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/sram_access_faults
rm -rf "$work"
mkdir -p "$work/rtl"
started=$SECONDS
status=0

fail() {
  echo "FAIL $1"
  echo "SRAM access faults: failed"
  exit 1
}

# FAULTY RTL
# Copies under build only. Each fault is switched on by its plusarg, so that one build
# serves them all and the copy without a plusarg must still pass.
python3 - "$work/rtl" <<'EOF' || fail "the RTL copies could not be made"
import sys

def edit(name, old, new):
    text = open("rtl/" + name).read()
    if text.count(old) != 1:
        sys.exit("%s: the line to change was not found" % name)
    open(sys.argv[1] + "/" + name, "w").write(text.replace(old, new))

edit("sram_wrapper.v",
     "  wire                  macro_ce = request_ce & run & rst_n;\n",
     "  bit fault_freeze;\n"
     "  bit fault_reset;\n"
     "  initial fault_freeze = $test$plusargs(\"fault_freeze\");\n"
     "  initial fault_reset  = $test$plusargs(\"fault_reset\");\n"
     "  wire macro_ce = fault_freeze ? request_ce & rst_n\n"
     "                : fault_reset  ? request_ce & run | ~rst_n\n"
     "                : request_ce & run & rst_n;\n")
edit("tone_reader.v",
     "      bank_ce     <= issue ? read_select : 6'd0;\n",
     "      bank_ce     <= issue ? read_select : fault_count ? 6'b001000 : 6'd0;\n")
text = open(sys.argv[1] + "/tone_reader.v").read()
text = text.replace("  wire accept ", "  bit fault_count;\n"
                    "  initial fault_count = $test$plusargs(\"fault_count\");\n\n  wire accept ", 1)
open(sys.argv[1] + "/tone_reader.v", "w").write(text)
EOF

# BUILD
package=tb/sram_access.sv
read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a bench_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
bench_files=("${bench_files[@]/#$package/}")
rtl_files=("${rtl_files[@]/#rtl\/sram_wrapper.v/$work/rtl/sram_wrapper.v}")
rtl_files=("${rtl_files[@]/#rtl\/tone_reader.v/$work/rtl/tone_reader.v}")

build() {
  local folder=$1
  shift
  timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique "$@" \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module ranging_estimator_tb --Mdir "$folder" -o bench \
    "$package" tb/models/cells/ICGx1_ASAP7_75t_L.v tb/models/cells/NOR2xp33_ASAP7_75t_L.v tb/models/fakeram_256x128.v \
    tb/models/fakeram7_128x64.v "${rtl_files[@]}" ${bench_files[@]} > "$folder.log" 2>&1
}

build "$work/checks" -DSRAM_ACCESS_CHECKS || fail "build with the checks, see $work/checks.log"
# Without the define the models count nothing.
build "$work/plain" || fail "build without the checks, see $work/plain.log"
echo "PASS builds, $((SECONDS - started)) s"

# RUNS
# name, build, plusargs, the line that must appear ('' for a run that must pass)
expect() {
  local name=$1 folder=$2 args=$3 pattern=$4
  local log=$work/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$work/$folder/bench" +verilator+seed+1 +lanes=6 +period_ns=0.892857 $args > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ -z "$pattern" ]; then
    if [ "$last" = "BENCH PASS" ]; then
      echo "PASS $name: BENCH PASS"
    else
      echo "FAIL $name: expected BENCH PASS, see $log"
      status=1
    fi
  elif [ "$last" = "BENCH FAIL" ] && grep -q -E "$pattern" "$log"; then
    echo "PASS $name caught: $(grep -m 1 -E "$pattern" "$log")"
  else
    echo "FAIL $name not caught as expected, see $log"
    status=1
  fi
}

expect no_fault checks "+test=workload" ''
expect freeze checks "+test=pause_aimed +fault_freeze" 'enabled on an edge frozen by pause'
expect reset checks "+test=workload +fault_reset" 'enabled during the core reset'
expect count checks "+test=workload +fault_count" 'station_bank_3: [0-9]+ reads in the round'
expect models plain "+test=workload" 'counting models of station_bank_0'

[ $status -eq 0 ] || fail "runs"
echo "SRAM access faults: all caught in $((SECONDS - started)) s"
