#!/bin/sh
# Builds and runs the path search testbench at the lane counts given (default 8).
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_backend}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
ARITHMETIC="$ROOT/rtl/coefficient_dot_product.v $ROOT/rtl/booth_encoder.v $ROOT/rtl/booth_rows.v \
  $ROOT/rtl/carry_save_tree.v"
FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet"

status=0
for lanes in ${@:-8}; do
  mkdir -p "$OUT/path_search_$lanes"
  cd "$OUT/path_search_$lanes"
  python3 "$ROOT/tb/unit/gen_path_search_vectors.py" $lanes vectors
  verilator $FLAGS -GLANES=$lanes --top-module tb_path_search_unit -Mdir obj \
    "$ROOT/tb/unit/tb_path_search_unit.sv" "$ROOT/rtl/path_search.v" "$ROOT/rtl/kernel_table.v" \
    "$ROOT/rtl/leakage_canceller.v" "$ROOT/rtl/sram_wrapper.v" "$ROOT/tb/models/fakeram7_128x64.v" \
    "$ROOT/rtl/clock_gate.v" "$ICG_MODEL" $ARITHMETIC
  ./obj/Vtb_path_search_unit | tee path_search.log | grep -E '^(PASS|FAIL|ERROR|FIGURE)' | head -20
  grep -q '^PASS' path_search.log || status=1
done
exit $status
