#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_control/ingest}
ICG_MODEL=${ICG_MODEL:-$ROOT/tb/models/cells/ICGx1_ASAP7_75t_L.v}
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_ingest_vectors.py" --out vectors

FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

verilator $FLAGS --top-module tb_ingest_unit -Mdir obj \
  "$ROOT/tb/unit/tb_ingest_unit.sv" "$ROOT/rtl/ingest.v" "$ROOT/rtl/clock_gate.v" "$ICG_MODEL"

./obj/Vtb_ingest_unit +vectors=vectors +verilator+rand+reset+2 +verilator+seed+5 | tee run.log
grep -q ': [0-9]* passed, 0 failed' run.log
