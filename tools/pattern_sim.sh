#!/usr/bin/env bash
# Pattern set simulation in Poppy
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: pattern_sim.sh sim|faults --netlist FILE --stil FILE --work DIR [--summary FILE] [--vectors DIR]
                      [--parts N] [--threads N] [--timeout SECONDS] [--faults FILE --detection FILE]
EOF
  exit 2
}

cd "$(dirname "$0")/.."

[ $# -gt 0 ] || usage
mode=$1
shift
case "$mode" in
  sim) label=pattern-sim ;;
  faults) label=pattern-faults ;;
  *) usage ;;
esac

netlist=
stil=
summary=
work=
vectors=
faults=
detection=
parts=4
threads=${THREADS:-4}
timeout=3600
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --netlist) netlist=$2 ;;
    --stil) stil=$2 ;;
    --summary) summary=$2 ;;
    --work) work=$2 ;;
    --vectors) vectors=$2 ;;
    --faults) faults=$2 ;;
    --detection) detection=$2 ;;
    --parts) parts=$2 ;;
    --threads) threads=$2 ;;
    --timeout) timeout=$2 ;;
    *) usage ;;
  esac
  shift 2
done

fail() {
  echo "$label: FAIL, $1"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$stil" ] && [ -n "$work" ] || usage
[ -n "$summary" ] || summary=$(dirname "$stil")/porlock_patterns_summary.txt
for count in "$parts" "$threads" "$timeout"; do
  [[ "$count" =~ ^[1-9][0-9]*$ ]] || fail "parts, threads and timeout must be whole numbers above 0, not $count"
done
for file in "$netlist" "$stil" "$summary"; do
  [ -f "$file" ] || fail "no file $file"
done
if [ "$mode" = faults ]; then
  [ -n "$faults" ] && [ -n "$detection" ] || usage
  [ -f "$faults" ] || fail "no fault list $faults"
  [ -f "$detection" ] || fail "no detection list $detection"
fi
start=$SECONDS
[ -n "$vectors" ] || vectors=$work/vectors
mkdir -p "$work" "$vectors"
work=$(cd "$work" && pwd)
echo "$label: $stil on $netlist, $parts parts, $threads threads, time limit $timeout s a run"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
read -r -a macro_views <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')"
macro_views=("${macro_views[@]/#/$srams/}")
macro_views=("${macro_views[@]/%/.v}")

# Run a step with its output labelled, and stop when it fails
step() {
  local what=$1
  shift
  if ! "$@" 2>&1 | sed -u "s/^/$label: /"; then
    fail "$what"
  fi
}

# Write the vector files once for each program and part count. The lock makes
# a second run wait until they are written.
exec 9> "$vectors/lock"
flock 9
step "no stamp of the program" python3 scripts/flow/stamp.py "$vectors/inputs.sha" "$stil" "$summary" \
  scripts/sim/stil_vectors.py --value "parts=$parts"
if [ ! -f "$vectors/parts.txt" ] || [ "$vectors/inputs.sha" -nt "$vectors/parts.txt" ]; then
  rm -f "$vectors/parts.txt" "$vectors"/part*.vec
  step "the program gave no vector files" python3 scripts/sim/stil_vectors.py vectors "$stil" --summary "$summary" \
    --parts "$parts" --out "$vectors"
else
  echo "$label: vector files in $vectors are up to date"
fi
flock -u 9
exec 9>&-

# List the sources of a run: the kit's cells and SRAMs, a netlist and the testbench
file_list() {
  printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${macro_views[@]}" "$1" tests/netlist/porlock_pattern_tb.sv > "$2"
}

# Run the testbench once: the log, the file list, the threads, the label of
# the lines shown as it runs (none if empty), then defines and plusargs. The
# status file gets the exit and the seconds, or timeout. Specify blocks are
# off because the kit's cells hold only zero delays, and FUNCTIONAL selects
# the behavioural model in the SRAM views.
simulate() {
  local log=$1
  local list=$2
  local run_threads=$3
  local shown=$4
  local started=$SECONDS
  local status
  shift 4
  set +e
  timeout --foreground --kill-after=30 "$timeout" poppy sim -f "$list" -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    --top porlock_pattern_tb --threads "$run_threads" --build-threads "$run_threads" --seed 1 "$@" \
    < /dev/null 2>&1 | tee "$log" | if [ -n "$shown" ]; then sed -u "s/^/$shown/"; else cat > /dev/null; fi
  status=${PIPESTATUS[0]}
  set -e
  if [ "$status" -eq 124 ] || { [ "$status" -eq 137 ] && [ $((SECONDS - started)) -ge "$timeout" ]; }; then
    status=timeout
  fi
  echo "$status $((SECONDS - started))" > "${log%.log}.status"
}

# Wait until fewer than the given number of runs are going
wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
    wait -n || true
  done
}

# Give the verdict of a report, or a FAIL line when it gives none
finish() {
  local status=0
  "$@" 2>&1 | tee "$work/verdict.txt" || status=$?
  if ! grep -q "^$label: \(PASS\|FAIL\)," "$work/verdict.txt"; then
    echo "$label: FAIL, no verdict from the report"
    status=1
  fi
  exit "$status"
}

trap 'kill $(jobs -p) 2> /dev/null; exit 143' INT TERM

# Simulate every part at once, as far as the threads go
if [ "$mode" = sim ]; then
  rm -f "$work"/part*.log "$work"/part*.status
  file_list "$netlist" "$work/files.f"
  part_threads=$((threads / parts > 0 ? threads / parts : 1))
  while read -r number vector_file first last periods compared; do
    [[ "$number" =~ ^[0-9]+$ ]] || continue
    wait_for_slot $((threads / part_threads))
    echo "$label: part $number: patterns $first to $last, $periods periods, $compared bits to compare, threads $part_threads"
    simulate "$work/part$number.log" "$work/files.f" "$part_threads" "$label: part $number: " \
      "+vectors=$vector_file" &
  done < "$vectors/parts.txt"
  wait
  finish python3 scripts/sim/stil_vectors.py results --parts "$vectors/parts.txt" --runs "$work" --label "$label" \
    --threads "$threads" --seconds $((SECONDS - start))
fi

# List the runs of every fault, then write each fault's site
plan=$work/plan.txt
step "no fault plan" python3 scripts/sim/stil_vectors.py plan --faults "$faults" --detection "$detection" \
  --parts "$vectors/parts.txt" --out "$plan"
while read -r kind number unit instance pin value verdict first; do
  [ "$kind" = fault ] || continue
  folder=$work/fault$number
  rm -rf "$folder"
  mkdir -p "$folder"
  if python3 scripts/sim/stil_vectors.py fault --netlist "$netlist" --cells "$cells/sg13g2_stdcell.v" \
    --instance "$instance" --pin "$pin" --value "$value" --out "$folder" > "$folder/site.log" 2>&1; then
    file_list "$(awk '$1 == "netlist" { print $2 }' "$folder/fault.txt")" "$folder/files.f"
    [ "$first" = 0 ] || verdict="$verdict in pattern $first"
    echo "$label: fault $number, $unit, $verdict: $(tail -n 1 "$folder/site.log")"
  else
    rm -f "$folder/porlock_pattern_fault.svh"
    echo "$label: fault $number: no fault site, $(tail -n 1 "$folder/site.log")"
  fi
done < "$plan"

# Run each fault on its parts, one thread a run. A run that stops at the first
# detecting pattern must see its first mismatch there.
total=$(grep -c '^task ' "$plan" || true)
count=0
while read -r kind number part vector_file stop; do
  [ "$kind" = task ] || continue
  count=$((count + 1))
  folder=$work/fault$number
  [ -f "$folder/porlock_pattern_fault.svh" ] || continue
  expect=()
  [ "$stop" -eq 0 ] || expect=("+stop_pattern=$stop" "+expect_first=$stop")
  wait_for_slot "$threads"
  echo "$label: run $count of $total: fault $number, part $part${expect:+, up to pattern $stop}"
  (
    simulate "$folder/part$part.log" "$folder/files.f" 1 "" -DPORLOCK_PATTERN_FAULT -I "$folder" \
      "+vectors=$vector_file" "${expect[@]}"
    verdict=$(grep -h '^PATTERN \(PASS\|FAIL\)' "$folder/part$part.log" | tail -n 1)
    read -r status seconds < "$folder/part$part.status"
    echo "$label: fault $number, part $part: ${verdict:-no verdict}, exit $status, $seconds s"
  ) &
done < "$plan"
wait
finish python3 scripts/sim/stil_vectors.py fault-results --plan "$plan" --runs "$work" --label "$label" \
  --threads "$threads" --seconds $((SECONDS - start))
