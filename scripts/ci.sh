#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

verdict() {
  local report=$1
  local expected=$2
  test -f "$report" && grep -q "\"verdict\": \"$expected\"" "$report"
}

# TOOLS
step tools scripts/install_tools.sh

# MODEL AND CASES
step cases python3 tests/cases/check_cases.py
step cases_paths python3 tests/cases/check_cases.py tests/cases/paths

# SIGN-OFF OF THE SOURCES
step signoff_sources signoff run signoff/ranging_estimator.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_sources

# UNIT TESTBENCHES
step units make units

# RESET AND START HANDSHAKE
step reset_handshake make reset-handshake

# FLOW THROUGH GLOBAL PLACEMENT
step flow make THREADS="$threads" ci-place

# EARLY SIGN-OFF ON THE PLACED DATABASE
step signoff_early signoff run signoff/ranging_estimator.toml -j "$threads" \
  --early build/flow/3_place.odb --out build/signoff/ci_early

# FLOORPLAN AND SCAN TARGETS
step floorplan_targets make check-floorplan
step spare_cells env FINAL_ODB=build/flow/3_place.odb openroad -exit -no_init scripts/check_spares.tcl

# FABRIC RESET ON THE SYNTHESIS NETLIST
step fabric_reset make check-fabric-reset FABRIC_RESET_NETLIST=build/flow/1_synth.v

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
