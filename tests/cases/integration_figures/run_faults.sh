#!/bin/bash
set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: tests/cases/integration_figures/run_faults.sh CHECKOUT CHECKS_LOG PIN_TABLE OUT_DIR, from the repository root" >&2
  exit 2
fi
checkout=$(cd "$1" && pwd) || exit 2
checks_log=$2
pin_table=$3
out_dir=$4
design=ranging_estimator
mkdir -p "$out_dir"

# Everything that scripts/integration_figures.py reads from a checkout and its build
inputs=(
  design.json signoff/$design.limits.toml constraints/$design.sdc
  build/flow/7_eco.odb build/flow/logs/7_eco.log build/flow/reports/scan_chains.txt
  build/flow/views/${design}_slow.lib build/flow/views/${design}_fast.lib
  build/signoff/$design/report.json build/signoff/$design/ir/VDD.log build/signoff/$design/power/instances.tsv
  build/checks/views/abstract_liberty.log build/checks/views/netlist_func.log build/checks/views/layout.log
  build/checks/views/liberty_figures.txt build/checks/clock_tree/arrivals.txt
  build/checks/broadcast_pause/summary.tsv
)

# Messages that each fault must give
declare -A expected=(
  [liberty_group_missing]="pause at slow: no setup arc"
  [liberty_stray_group]="port groups in no row: spare_port"
  [liberty_time_unit]="not in ps"
  [lef_pins_line]="no line matches '^PASS lef_pins"
  [stale_arrivals]="arrivals.txt is older than"
  [arrivals_other_run]="does not give the logged hclk"
  [report_other_database]="report.json was made on another"
  [instances_no_macro]="lists no SRAM macro"
  [chain_length]="differ from scan_chains.txt"
  [checks_log_summary]="has no summary of clock_tree"
  [supply_table_missing]="lacks the pin table or the supply table"
)

# SHADOW CHECKOUTS
# A tree of links to the real inputs, in which a fault replaces one link by an edited copy
shadow() {
  local tree=$out_dir/$1
  rm -rf "$tree"
  mkdir -p "$tree"
  ln -s "$checkout/.git" "$tree/.git"
  for file in "${inputs[@]}"; do
    mkdir -p "$tree/$(dirname "$file")"
    ln -s "$checkout/$file" "$tree/$file"
  done
  cp "$checks_log" "$tree/checks.log"
  cp "$pin_table" "$tree/pin_table.rst"
}

edit() {
  local tree=$out_dir/$1 file=$2
  shift 2
  sed "$@" "$tree/$file" > "$tree/$file.new" && rm -f "$tree/$file" && mv "$tree/$file.new" "$tree/$file"
}

plant() {
  local tree=$out_dir/$1
  case $1 in
    liberty_group_missing) edit "$1" build/checks/views/liberty_figures.txt -e '/^  pause  /d' ;;
    liberty_stray_group) edit "$1" build/checks/views/liberty_figures.txt -e '$a\  spare_port   clk   setup_rising       1.0      2.0' ;;
    liberty_time_unit) edit "$1" build/flow/views/${design}_slow.lib -e 's/time_unit\( *\): "1ps"/time_unit\1: "1ns"/' ;;
    lef_pins_line) edit "$1" build/checks/views/abstract_liberty.log -e '/^PASS lef_pins /d' ;;
    stale_arrivals)
      edit "$1" build/checks/clock_tree/arrivals.txt -e ''
      touch -d 2000-01-01 "$tree/build/checks/clock_tree/arrivals.txt" ;;
    arrivals_other_run) edit "$1" build/checks/clock_tree/arrivals.txt -e '/^hclk /d' ;;
    report_other_database) edit "$1" build/signoff/$design/report.json \
      -e 's|"build/flow/7_eco.odb": "[0-9a-f]*"|"build/flow/7_eco.odb": "0000"|' ;;
    instances_no_macro) edit "$1" build/signoff/$design/power/instances.tsv -e '/\tfakeram/d' ;;
    chain_length) edit "$1" build/flow/reports/scan_chains.txt \
      -e 's/^# chain 7 clock hclk flops \([0-9]*\)$/# chain 7 clock hclk flops 1\1/' ;;
    checks_log_summary) edit "$1" checks.log -e '/^clock tree: /d' ;;
    supply_table_missing) edit "$1" pin_table.rst -e '/^``VDD``\|^``VSS``/d' ;;
  esac
}

run() {
  local tree=$out_dir/$1
  python3 scripts/integration_figures.py "$tree" --checks-log "$tree/checks.log" --pin-table "$tree/pin_table.rst" \
    > "$out_dir/$1.txt" 2> "$out_dir/$1.err"
  echo $? > "$out_dir/$1.status"
}

# VERDICTS
failures=0
shadow clean
run clean
if [ "$(cat "$out_dir/clean.status")" = 0 ]; then
  echo "PASS clean                  $(wc -l < "$out_dir/clean.txt") figures"
else
  echo "FAIL clean                  generator fails on $checkout (see $out_dir/clean.err)"
  failures=$((failures + 1))
fi
for fault in $(printf '%s\n' "${!expected[@]}" | sort); do
  shadow "$fault"
  plant "$fault"
  run "$fault"
  if [ "$(cat "$out_dir/$fault.status")" != 0 ] && grep -qF -- "${expected[$fault]}" "$out_dir/$fault.err"; then
    printf 'PASS %-22s fails: %s\n' "$fault" "${expected[$fault]}"
  else
    printf 'FAIL %-22s not caught, status %s (see %s)\n' "$fault" "$(cat "$out_dir/$fault.status")" "$out_dir/$fault.err"
    failures=$((failures + 1))
  fi
done
exit $((failures ? 1 : 0))
