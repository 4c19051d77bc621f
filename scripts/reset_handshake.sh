#!/usr/bin/env bash
# usage: scripts/reset_handshake.sh [RTL_FOLDER]
# Files of RTL_FOLDER replace the design's files of the same name, and its other Verilog
# files are added. tests/cases/reset_handshake/rtl_74a9620 holds the register file and
# sequencer before commit 3a3c3d6, on which every run must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_folder=${1:-rtl}
rtl_folder=${rtl_folder%/}
work=build/reset_handshake
started=$SECONDS

fail() {
  echo "FAIL $1"
  echo "reset handshake: failed"
  exit 1
}

[ -d "$rtl_folder" ] || fail "no RTL folder $rtl_folder"
command -v verilator > /dev/null || fail "verilator not found"
tag=$(basename "$rtl_folder")
[ "$rtl_folder" = rtl ] && tag=head
mkdir -p "$work/$tag"

# SOURCES
rtl_files=$(python3 - "$rtl_folder" <<'EOF'
import glob, json, os, sys
folder = sys.argv[1]
files = []
for name in json.load(open("design.json"))["files"]:
    local = os.path.join(folder, os.path.basename(name))
    files.append(local if os.path.isfile(local) else name)
for extra in sorted(glob.glob(os.path.join(folder, "*.v"))):
    if os.path.basename(extra) not in {os.path.basename(name) for name in files}:
        files.append(extra)
print(" ".join(files))
EOF
) || fail "design.json could not be read"
read -r -a rtl_files <<< "$rtl_files"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done

# BUILD
log=$work/$tag/build.log
if ! timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DSRAM_ACCESS_CHECKS --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module reset_handshake_tb --Mdir "$work/$tag/obj" -o bench \
    tb/sram_access.sv tb/models/cells/*.v tb/models/fakeram*.v "${rtl_files[@]}" \
    tb/beat_source.sv tb/result_sink.sv tb/reset_handshake_tb.sv > "$log" 2>&1; then
  fail "build, see $log"
fi
echo "PASS build of $rtl_folder, $((SECONDS - started)) s"

# RUNS
# The rated pair and the ends of the allowed ranges. Sign-off adds +period_ns last.
runs=(
  "+clk_ps=892.857 +hclk_ps=2500"
  "+clk_ps=1785.714 +hclk_ps=2500"
  "+clk_ps=892.857 +hclk_ps=4000"
  "+clk_ps=1785.714 +hclk_ps=4000"
)
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$tag/$name.log
  run_started=$SECONDS
  timeout 120 "$work/$tag/obj/bench" $run +period_ns=0.892857 > "$log" 2>&1
  code=$?
  grep -E '^(sweep clk|started|fabric|rounds run)' "$log"
  grep '^ERROR' "$log" | head -5
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error' "$log"; then
    echo "PASS $name, $((SECONDS - run_started)) s, see $log"
  else
    echo "FAIL $name (exit $code, last line '$last'), see $log"
    status=1
  fi
done

[ $status -eq 0 ] || fail "runs"
echo "reset handshake: all passed in $((SECONDS - started)) s"
