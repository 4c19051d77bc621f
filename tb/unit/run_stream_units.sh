#!/bin/sh
# Builds and runs the unit testbenches of the tone stream units.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_stream}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_stream_vectors.py" vectors

ARITHMETIC="$ROOT/rtl/phasor_digits.v $ROOT/rtl/phasor_dot_product.v $ROOT/rtl/booth_encoder.v \
  $ROOT/rtl/booth_rows.v $ROOT/rtl/carry_save_tree.v $ROOT/rtl/quarter_wave_table.v"
COMMON="$ARITHMETIC $ROOT/rtl/clock_gate.v $ICG_MODEL"
FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

verilator $FLAGS --top-module tb_correlator_lane_unit -Mdir obj_correlator_lane \
  "$ROOT/tb/unit/tb_correlator_lane_unit.sv" "$ROOT/rtl/correlator_lane.v" $COMMON
verilator $FLAGS --top-module tb_residual_updater_unit -Mdir obj_residual_updater \
  "$ROOT/tb/unit/tb_residual_updater_unit.sv" "$ROOT/rtl/residual_updater.v" $COMMON
verilator $FLAGS --top-module tb_tone_reader_unit -Mdir obj_tone_reader \
  "$ROOT/tb/unit/tb_tone_reader_unit.sv" "$ROOT/rtl/tone_reader.v" "$ROOT/rtl/residual_updater.v" \
  "$ROOT/rtl/sram_wrapper.v" "$ROOT/tb/models/fakeram_256x128.v" $COMMON

status=0
for unit in correlator_lane residual_updater tone_reader; do
  ./obj_$unit/Vtb_${unit}_unit +verilator+rand+reset+2 +verilator+seed+5 | tee $unit.log | grep -E '^(PASS|FAIL|ERROR)' | head -20
  grep -q '^PASS' $unit.log || status=1
done
exit $status
