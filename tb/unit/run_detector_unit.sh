#!/bin/sh
# Builds and runs the detector testbench.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_backend}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet"
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_detector_vectors.py" vectors
verilator $FLAGS --top-module tb_detector_unit -Mdir obj_detector \
  "$ROOT/tb/unit/tb_detector_unit.sv" "$ROOT/rtl/detector.v" "$ROOT/rtl/clock_gate.v" "$ICG_MODEL"
./obj_detector/Vtb_detector_unit | tee detector.log | grep -E '^(PASS|FAIL|ERROR)' | head -20
grep -q '^PASS' detector.log
