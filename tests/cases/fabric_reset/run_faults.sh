#!/bin/bash
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: tests/cases/fabric_reset/run_faults.sh NETLIST OUT_DIR, from the repository root" >&2
  exit 2
fi
netlist=$1
out_dir=$2
jobs=${JOBS:-4}
check=${FABRIC_RESET_CHECK:-scripts/check_fabric_reset.py}
cases=tests/cases/fabric_reset
if [ ! -f "$netlist" ]; then
  echo "fabric reset faults: no netlist $netlist"
  exit 1
fi
mkdir -p "$out_dir"
rm -rf "$out_dir"/{good,small,small_openroad,flow,inputs}

# Verdicts that fail on each fault, and no others
declare -A expected=(
  [pin_extra_load]="pin_loads"
  [pin_no_gate]="pin_loads gate_inputs"
  [pin_no_sync]="pin_loads"
  [gate_from_stage1]="stage1_loads gate_inputs"
  [gate_from_other_flop]="gate_inputs"
  [stage1_extra_load]="stage1_loads"
  [stage1_two_scan_loads]="stage1_loads"
  [config_pin_enable]="pin_loads config_cones"
  [config_bus_reset]="config_cones"
  [config_missing_group]="config_flops"
  [config_short]="config_flops"
  [no_port]="port pin_loads gate_inputs config_cones"
  [no_sync]="instances pin_loads stage1_loads gate_inputs"
  [no_gate]="instances pin_loads stage1_loads gate_inputs"
  [gate_not_nor2]="instances pin_loads stage1_loads gate_inputs"
  [unknown_cell]="netlist"
  [truncated]="netlist"
  [before_mend]="instances pin_loads stage1_loads gate_inputs config_cones"
  [missing]="netlist"
  [directory]="netlist"
  [binary]="netlist"
)

# GOOD NETLISTS
# The small netlists stand for the synthesis and the scan stages, the second also as
# OpenROAD writes it. The flow's netlist is the one given.
mkdir -p "$out_dir/good"
python3 $cases/small_netlist.py "$out_dir/good/small.v"
python3 $cases/small_netlist.py --scan "$out_dir/good/small_scan.v"
python3 $cases/small_netlist.py --scan --bracket-escapes "$out_dir/good/small_escaped.v"
INPUT_NETLIST=$out_dir/good/small_scan.v OUTPUT_NETLIST=$out_dir/good/small_openroad.v \
  openroad -exit -no_init $cases/rewrite_netlist.tcl > "$out_dir/good/small_openroad.log" 2>&1 \
  || echo "openroad could not write the small netlist again (see $out_dir/good/small_openroad.log)"
ln -sf "$(realpath "$netlist")" "$out_dir/good/flow.v"

# FAULTS
for base in small small_openroad flow; do
  python3 $cases/plant_faults.py "$out_dir/good/$base.v" "$out_dir/$base" > /dev/null \
    || echo "faults not planted in $base"
done

mkdir -p "$out_dir/inputs"
tests/cases/fabric_reset/synth_before_mend.sh "$out_dir/before_mend_synthesis" \
  && ln -sf "$(realpath "$out_dir/before_mend_synthesis/flow/1_synth.v")" "$out_dir/inputs/before_mend.v"
mkdir -p "$out_dir/inputs/directory.v"
head -c 4096 /dev/zero | tr "\\0" "\\377" > "$out_dir/inputs/binary.v"

# CHECKS
# Every fault is listed, planted or not, so that one missing from a folder fails below.
# The second scan input load is planted wherever the netlist has scan flops.
scan_bases=small_openroad
grep -q '\.SI(' "$netlist" && scan_bases="$scan_bases flow"
{
  for name in small small_scan small_escaped small_openroad flow; do echo "good/$name"; done
  for base in small small_openroad flow; do
    for fault in "${!expected[@]}"; do
      case $fault in before_mend|missing|directory|binary) continue ;; esac
      [ "$fault" = stage1_two_scan_loads ] && [[ " $scan_bases " != *" $base "* ]] && continue
      echo "$base/$fault"
    done
  done
  for name in before_mend missing directory binary; do echo "inputs/$name"; done
} | sort > "$out_dir/cases.txt"

xargs -P "$jobs" -I{} sh -c \
  "python3 '$check' '$out_dir/{}.v' > '$out_dir/{}.txt' 2>&1; echo \$? > '$out_dir/{}.status'" \
  < "$out_dir/cases.txt"

# VERDICTS
passes=0
failures=0
while read -r name; do
  fault=${name#*/}
  status=$(cat "$out_dir/$name.status" 2>/dev/null || echo none)
  failed=$(awk '$1 == "FAIL" {print $2}' "$out_dir/$name.txt" 2>/dev/null | sort | xargs)
  if [ "${name%%/*}" = good ]; then
    want=""
  else
    want=$(printf '%s\n' ${expected[$fault]} | sort | xargs)
  fi
  if [ -z "$want" ] && [ "$status" = 0 ] && [ -z "$failed" ]; then
    printf 'PASS %-36s %s\n' "$name" "$(grep '^PASS config_flops' "$out_dir/$name.txt" | cut -c21-)"
    passes=$((passes + 1))
  elif [ -n "$want" ] && [ "$status" = 1 ] && [ "$failed" = "$want" ]; then
    printf 'PASS %-36s fails %s\n' "$name" "$failed"
    passes=$((passes + 1))
  else
    printf 'FAIL %-36s exit %s, fails [%s], expected [%s] (see %s)\n' \
      "$name" "$status" "$failed" "$want" "$out_dir/$name.txt"
    failures=$((failures + 1))
  fi
done < "$out_dir/cases.txt"

echo "fabric reset faults: $passes passed, $failures failed"
test "$failures" -eq 0
