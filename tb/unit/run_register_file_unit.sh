#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/unit_control/register_file}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
mkdir -p "$OUT"
cd "$OUT"

python3 "$ROOT/tb/unit/gen_register_file_vectors.py" --out vectors

FLAGS="--binary --timing -j 4 -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique"

verilator $FLAGS --top-module tb_register_file_unit -Mdir obj \
  "$ROOT/tb/unit/tb_register_file_unit.sv" "$RTL_DIR/register_file.v" \
  "$RTL_DIR/synchronizer_noreset.v" "$ROOT/tb/models/cells/NOR2xp33_ASAP7_75t_L.v"

./obj/Vtb_register_file_unit +vectors=vectors +verilator+rand+reset+2 +verilator+seed+5 | tee run.log
grep -q '^register_file: [0-9]* passed, 0 failed$' run.log
