#!/bin/sh
# Builds and runs the leakage canceller testbench at the lane counts given (default 8).
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_backend}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
ARITHMETIC="$ROOT/rtl/coefficient_dot_product.v $ROOT/rtl/booth_encoder.v $ROOT/rtl/booth_rows.v \
  $ROOT/rtl/carry_save_tree.v"
FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet"
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_canceller_vectors.py" vectors

status=0
for lanes in ${@:-8}; do
  verilator $FLAGS -GLANES=$lanes --top-module tb_leakage_canceller_unit -Mdir obj_canceller_$lanes \
    "$ROOT/tb/unit/tb_leakage_canceller_unit.sv" "$ROOT/rtl/leakage_canceller.v" "$ROOT/rtl/sram_wrapper.v" \
    "$ROOT/tb/models/fakeram7_128x64.v" "$ROOT/rtl/clock_gate.v" "$ICG_MODEL" $ARITHMETIC
  ./obj_canceller_$lanes/Vtb_leakage_canceller_unit | tee canceller_$lanes.log | grep -E '^(PASS|FAIL|ERROR|FIGURE)' | head -20
  grep -q '^PASS' canceller_$lanes.log || status=1
done
exit $status
