#!/usr/bin/env bash
# Porlock-SLD landing checks
set -euo pipefail

cd "$(dirname "$0")/.."

logs=build/ci
placed=build/porlock/place/porlock.def
release12_placed=build/porlock-12/place/porlock.def
release_placed=build/porlock-2/place/porlock.def
rm -rf "$logs"
mkdir -p "$logs"

# Run one check, keep its log and write its result
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.result"
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "$logs/$name.result"
    echo "   $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sources of release 1.2, the grade and release 2.0, which the lanes share
check eco_source make eco-source
check grade_source make grade-source
check release2_source make release2-source

# Tests of the project's own scripts and the formal proofs
lane_scripts() {
  check check_tests python3 scripts/checks/test_checks.py
  check capture_rule python3 scripts/test/test_capture_rule.py
  check antenna_test make antenna-strict-test
  check macro_clock_proof make formal
  check macro_clock_proof_eco make formal-eco
}

# Release 1.1 through placement. Releases 1.2 and 2.0 take their pins from
# this placement, so their layout lanes start once the placement is built.
lane_release1() {
  check signoff_function signoff run signoff/porlock.toml --only lock,design,bench -j 4
  check flow_to_placement make place
  lane_release12_layout &
  lane_release2_layout &
  check flow_checks make checks
  check equivalence make equivalence-place
  check signoff_early signoff run signoff/porlock.toml --early "$placed" -j 2
  check floorplan python3 scripts/checks/check_floorplan.py "$placed"
  wait
}

# Release 1.2 on the patched sources
lane_release12() {
  check eco_function signoff run signoff/porlock_12.toml --only lock,design,bench -j 4
  check eco_equivalence make eco-equivalence
}

# The 135 MHz grade on the same sources
lane_grade() {
  check grade_function signoff run signoff/porlock_135.toml --only lock,design,bench -j 4
}

# Release 1.2 through placement
lane_release12_layout() {
  check release12_to_placement make release12-place
  check release12_equivalence make release12-equivalence-place
  check release12_signoff_early signoff run signoff/porlock_12.toml --early "$release12_placed" -j 2
  check release12_floorplan python3 scripts/checks/check_floorplan.py "$release12_placed" \
    --settings flow/config.mk --settings flow/release_12.mk --signoff signoff/porlock_12.toml --configuration porlock-12
}

# Release 2.0 on RTL
lane_release2_rtl() {
  check release2_function signoff run signoff/porlock_2.toml --only lock,design,bench,coverage,mutants -j 4
  check release2_gate_test make gate-test
  check release2_gate_test_fault make gate-test-fault
}

# Release 2.0 through placement
lane_release2_layout() {
  check release2_to_placement make release2-place
  check release2_equivalence make release2-equivalence-place
  check release2_signoff_early signoff run signoff/porlock_2.toml --early "$release_placed" -j 2
  check release2_floorplan python3 scripts/checks/check_floorplan.py "$release_placed" \
    --settings flow/config.mk --settings flow/release_2.mk --signoff signoff/porlock_2.toml --configuration porlock-2
}

lane_scripts &
lane_release1 &
lane_release12 &
lane_grade &
lane_release2_rtl &
wait

# Tally the results, with the end of each failed check's log. A check that
# left no result, because its lane ended early, counts as failed.
passed=0
failed=0
failures=()
expected=$(grep -cE '^ *check [a-z0-9_]+ ' "$0")
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  read -r state seconds < "$result"
  if [[ $state == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $seconds s, last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
done

missing=$((expected - passed - failed))
if ((missing)); then
  failed=$((failed + missing))
  failures+=("$missing checks without a result")
fi
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee "$logs/summary"
((failed == 0))
