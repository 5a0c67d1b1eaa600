#!/usr/bin/env bash
# Porlock-SLD landing checks
set -euo pipefail

cd "$(dirname "$0")/.."

logs=build/ci
placed=build/porlock/place/porlock.def
release_placed=build/porlock-2/place/porlock.def
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Run one check, keep its log and count the result
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

check check_tests python3 scripts/checks/test_checks.py
check capture_rule python3 scripts/test/test_capture_rule.py
check antenna_test make antenna-strict-test
check signoff_function signoff run signoff/porlock.toml --only lock,design,bench -j 6
check eco_tests python3 scripts/eco/test_eco.py
check eco_source make eco-source
check eco_function signoff run signoff/porlock_eco.toml --only lock,design,bench -j 6
check eco_equivalence make eco-equivalence
check macro_clock_proof make formal
check macro_clock_proof_eco make formal-eco
check flow_to_placement make place
check flow_checks make checks
check equivalence make equivalence-place
check floorplan python3 scripts/checks/check_floorplan.py "$placed"

# The 135 MHz grade, on the release 1.2 sources
check grade_source make grade-source
check grade_function signoff run signoff/porlock_135.toml --only lock,design,bench -j 6

# Release 2.0, whose pins follow the release 1.1 placement
check release2_source make release2-source
check release2_function signoff run signoff/porlock_2.toml --only lock,design,bench,coverage,mutants -j 6
check release2_to_placement make release2-place
check release2_equivalence make release2-equivalence-place
check release2_signoff_early signoff run signoff/porlock_2.toml --early "$release_placed" -j 4
check release2_gate_test make gate-test
check release2_gate_test_fault make gate-test-fault
check release2_floorplan python3 scripts/checks/check_floorplan.py "$release_placed" \
  --settings flow/config.mk --settings flow/release_2.mk --signoff signoff/porlock_2.toml

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee "$logs/summary"
((failed == 0))
