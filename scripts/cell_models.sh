#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/cells
models=$work/asap7_cells.v
mkdir -p "$work"

# MODELS FROM LIBERTY
# Written aside and moved into place, since another check may be compiling the old file.
export CELL_MODELS=$work/asap7_cells.$$.v
if ! yosys -q -l "$work/cell_models.log" -c scripts/cell_models.tcl > /dev/null 2>&1; then
  rm -f "$CELL_MODELS"
  echo "FAIL cell_models yosys could not write the models, see $work/cell_models.log"
  exit 1
fi
mv "$CELL_MODELS" "$models"
CELL_MODELS=$models
echo "PASS cell_models $(grep -c '^module' "$CELL_MODELS") modules in $CELL_MODELS"

# SPOT CHECKS
if ! iverilog -g2005 -o "$work/cell_models_tb.vvp" -s cell_models_tb "$CELL_MODELS" \
    tb/models/cells/ICGx1_ASAP7_75t_L.v tb/cell_models_tb.v > "$work/compile.log" 2>&1; then
  echo "FAIL cell_spot_checks the spot-check bench does not compile, see $work/compile.log"
  exit 1
fi
timeout 60 vvp -n "$work/cell_models_tb.vvp" > "$work/spot_checks.log" 2>&1
grep -E '^(PASS|FAIL) |^cell models:' "$work/spot_checks.log"
grep -q '^cell models: all passed' "$work/spot_checks.log" && ! grep -q '^FAIL ' "$work/spot_checks.log"
