#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_control/sequencer}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
mkdir -p "$OUT"
cd "$OUT"

FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

# The sequencer before the handshake mend used the synchronizer with a reset
SOURCES="$RTL_DIR/sequencer.v $RTL_DIR/synchronizer_noreset.v $RTL_DIR/clock_gate.v"
if [ -f "$RTL_DIR/synchronizer.v" ]; then
  SOURCES="$SOURCES $RTL_DIR/synchronizer.v"
fi

status=0
for lanes in 6 8 10; do
  python3 "$ROOT/tb/unit/gen_sequencer_vectors.py" --lanes $lanes --out vectors_$lanes
  verilator $FLAGS -GLANES=$lanes --top-module tb_sequencer_unit -Mdir obj_$lanes \
    "$ROOT/tb/unit/tb_sequencer_unit.sv" $SOURCES "$ICG_MODEL"
  ./obj_$lanes/Vtb_sequencer_unit +vectors=vectors_$lanes +verilator+rand+reset+2 \
    +verilator+seed+5 | tee run_$lanes.log
  grep -q '^sequencer LANES=[0-9]*: [0-9]* passed, 0 failed$' run_$lanes.log || status=1
done
exit $status
