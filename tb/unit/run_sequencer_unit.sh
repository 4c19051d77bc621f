#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_control/sequencer}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
mkdir -p "$OUT"
cd "$OUT"

FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

status=0
for lanes in 6 8 10; do
  python3 "$ROOT/tb/unit/gen_sequencer_vectors.py" --lanes $lanes --out vectors_$lanes
  verilator $FLAGS -GLANES=$lanes --top-module tb_sequencer_unit -Mdir obj_$lanes \
    "$ROOT/tb/unit/tb_sequencer_unit.sv" "$ROOT/rtl/sequencer.v" "$ROOT/rtl/synchronizer_noreset.v" \
    "$ROOT/rtl/clock_gate.v" "$ICG_MODEL"
  ./obj_$lanes/Vtb_sequencer_unit +vectors=vectors_$lanes +verilator+rand+reset+2 \
    +verilator+seed+5 | tee run_$lanes.log
  grep -q ': [0-9]* passed, 0 failed' run_$lanes.log || status=1
done
exit $status
