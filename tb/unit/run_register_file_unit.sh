#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_control/register_file}
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_register_file_vectors.py" --out vectors

FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

verilator $FLAGS --top-module tb_register_file_unit -Mdir obj \
  "$ROOT/tb/unit/tb_register_file_unit.sv" "$ROOT/rtl/register_file.v" \
  "$ROOT/rtl/synchronizer_noreset.v" "$ROOT/tb/models/cells/NOR2xp33_ASAP7_75t_L.v"

./obj/Vtb_register_file_unit +vectors=vectors +verilator+rand+reset+2 +verilator+seed+5 | tee run.log
grep -q ': [0-9]* passed, 0 failed' run.log
