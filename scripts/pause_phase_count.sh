#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/pause_phases
seed=${SEED:-11}
mkdir -p "$work"
started=$SECONDS

fail() {
  echo "FAIL $1"
  echo "pause phases: failed"
  exit 1
}

# BUILD
# RTL only, since the probe reads the sequencer by name, with the bench's defines (the SRAM
# models count accesses only with SRAM_ACCESS_CHECKS). Without optimization the build
# takes about a minute instead of six, and the run half a minute.
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
models = ["tb/models/cells/ICGx1_ASAP7_75t_L.v", "tb/models/cells/NOR2xp33_ASAP7_75t_L.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_128x64.v"]
defines = ["-D" + name for name in design["bench"].get("defines", [])]
print(" ".join(defines + design["files"] + models + design["bench"]["files"] + ["tb/pause_phase_probe.sv"]))
') || fail "sources design.json could not be read"
# shellcheck disable=SC2086
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module pause_phase_probe -Mdir "$work/obj" -o bench $sources > "$work/build.log" 2>&1 \
  || fail "build Verilator could not build the probe, see $work/build.log"
echo "PASS build $((SECONDS - started)) s"

# RUN
# The phase of each pause goes to the log as PAUSE_AT lines, for the freeze check's --phases
timeout 600 "$work/obj/bench" +test=pause_random +seed="$seed" +lanes=6 +period_ns=0.892857 \
  +phase_list > "$work/sim.log" 2>&1
status=$?
grep -E '^(round|PAUSE_|ERROR|[0-9]+ random pauses)' "$work/sim.log"
test $status -eq 0 || fail "run exit status $status, see $work/sim.log"
grep -q '^PAUSE_PHASES ' "$work/sim.log" || fail "counts no PAUSE_PHASES line, see $work/sim.log"
grep -q '^BENCH PASS' "$work/sim.log" && ! grep -q '^BENCH FAIL' "$work/sim.log" \
  || fail "bench see $work/sim.log"
echo "pause phases: all passed in $((SECONDS - started)) s"
