#!/bin/bash
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: tests/cases/spares/run_faults.sh DATABASE OUT_DIR, from the repository root" >&2
  exit 2
fi
database=$1
out_dir=$2
sessions=${SESSIONS:-4}
mkdir -p "$out_dir"

# Verdicts that each fault must fail
declare -A expected=(
  [unfixed]="fixed"
  [moved]="places"
  [resized]="masters"
  [functional_input]="tied_inputs gate_nets"
  [missing]="groups"
  [missing_group]="groups"
  [output_load]="open_outputs gate_nets"
  [tie_leak]="tie_nets"
  [floating_input]="tied_inputs"
  [wrong_clock]="flop_clocks"
  [touchable]="dont_touch"
  [unpowered]="supplies"
)

# DAMAGED COPIES
printf '%s\n' "${!expected[@]}" | xargs -P "$sessions" -I{} sh -c \
  "SPARE_FAULT={} INPUT_ODB='$database' BROKEN_ODB='$out_dir/{}.odb' \
    openroad -exit -no_init -threads 1 tests/cases/spares/break_spares.tcl > '$out_dir/{}.break.log' 2>&1"

# CHECKS
printf '%s\n' clean "${!expected[@]}" | xargs -P "$sessions" -I{} sh -c \
  "odb='$out_dir/{}.odb'; [ {} = clean ] && odb='$database';
   FINAL_ODB=\$odb /usr/bin/time -f '%e s wall, %M kB peak' -o '$out_dir/{}.time' \
     openroad -exit -no_init -threads 1 scripts/check_spares.tcl > '$out_dir/{}.txt' 2>&1;
   echo \$? > '$out_dir/{}.status'"

# VERDICTS
failures=0
if [ "$(cat "$out_dir/clean.status")" = 0 ]; then
  echo "PASS clean            $(tail -n 1 "$out_dir/clean.txt"), $(tail -n 1 "$out_dir/clean.time")"
else
  echo "FAIL clean            check fails on $database"
  failures=$((failures + 1))
fi
for fault in $(printf '%s\n' "${!expected[@]}" | sort); do
  missed=""
  for name in ${expected[$fault]}; do
    grep -q "^FAIL $name " "$out_dir/$fault.txt" 2>/dev/null || missed="$missed $name"
  done
  if [ ! -f "$out_dir/$fault.odb" ]; then
    printf 'FAIL %-16s not planted (see %s)\n' "$fault" "$out_dir/$fault.break.log"
    failures=$((failures + 1))
  elif [ "$(cat "$out_dir/$fault.status")" = 1 ] && [ -z "$missed" ]; then
    printf 'PASS %-16s fails %s, %s\n' "$fault" "${expected[$fault]}" "$(tail -n 1 "$out_dir/$fault.time")"
  else
    printf 'FAIL %-16s not caught:%s (see %s)\n' "$fault" "${missed:- exit status}" "$out_dir/$fault.txt"
    failures=$((failures + 1))
  fi
done
exit $((failures ? 1 : 0))
