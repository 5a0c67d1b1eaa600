#!/usr/bin/env bash
# Stuck-at ATPG on the capture view
set -euo pipefail

usage() {
  echo "usage: atpg.sh --view VIEW.bench --work DIR [--quaigh EXE] [--time-limit S] [--memory-limit GB] [--seed N]" >&2
  echo "               [--keep-patterns]" >&2
  echo "       atpg.sh --prove LIST [--quaigh EXE]" >&2
  exit 2
}

view=
work=
quaigh=quaigh
time_limit=1800
memory_limit=20
seed=1
keep=no
prove=
while [ $# -gt 0 ]; do
  case "$1" in
    --view) view=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --quaigh) quaigh=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    --memory-limit) memory_limit=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --keep-patterns) keep=yes; shift ;;
    --prove) prove=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Compare each pair of views of LIST, a good and a faulty one, with the
# tool's SAT-based equivalence check, and print equal or different for each
if [ -n "$prove" ]; then
  [ -f "$prove" ] || { echo "atpg: FAIL, no list $prove" >&2; exit 1; }
  command -v "$quaigh" > /dev/null || { echo "atpg: FAIL, no quaigh at $quaigh" >&2; exit 1; }
  while read -r good faulty; do
    answer=$("$quaigh" check-equivalence "$good" "$faulty" 2>&1 || true)
    case "$answer" in
      *"Networks are equivalent"*) echo "equal $faulty" ;;
      *"Networks are not equivalent"*) echo "different $faulty" ;;
      *) echo "atpg: FAIL, no answer for $faulty: $(echo "$answer" | tail -1)" >&2; exit 1 ;;
    esac
  done < "$prove"
  exit 0
fi
[ -n "$view" ] && [ -n "$work" ] || usage
[ -f "$view" ] || { echo "atpg: FAIL, no view $view" >&2; exit 1; }
command -v "$quaigh" > /dev/null || { echo "atpg: FAIL, no quaigh at $quaigh" >&2; exit 1; }
mkdir -p "$work"
log=$work/atpg.log
run=$work/run.txt
rm -f "$log" "$run" "$work/patterns.test"

version=$("$quaigh" --version)
echo "atpg: $version on $view, limits $time_limit s and $memory_limit GB"
{
  echo "tool $version"
  echo "view $(realpath "$view")"
  echo "seed $seed"
  echo "time_limit $time_limit"
  echo "memory_limit $memory_limit"
} > "$run"

# Run the tool under a memory cap. It keeps one detection flag per fault for
# every pattern, so the view of this block needed about 17 GB.
start=$(date +%s)
(
  ulimit -v $((memory_limit * 1024 * 1024))
  exec "$quaigh" atpg "$view" -o "$work/patterns.test" --seed "$seed"
) > "$log" 2>&1 &
pid=$!

# Stop the tool once every fault is classified, unless the patterns are kept.
# It then compacts the patterns by a greedy cover, which took longer than the
# search itself on the whole view and changes no fault class.
stopped=no
status=0
peak=0
while kill -0 "$pid" 2> /dev/null; do
  now=$(date +%s)
  resident=$(awk '/^VmHWM/ { print $2 }' "/proc/$pid/status" 2> /dev/null || true)
  if [ -n "$resident" ] && [ "$resident" -gt "$peak" ]; then
    peak=$resident
  fi
  if [ "$keep" = no ] && grep -q "patterns total, detecting" "$log"; then
    kill "$pid"
    stopped=yes
    break
  fi
  if [ $((now - start)) -gt "$time_limit" ]; then
    kill "$pid"
    if [ "$keep" = yes ]; then
      echo "atpg: FAIL, no pattern file within $time_limit s" >&2
    else
      echo "atpg: FAIL, no classification within $time_limit s" >&2
    fi
    wait "$pid" || true
    exit 1
  fi
  sleep 5
  printf 'atpg: %d s\r' $((now - start))
done
wait "$pid" || status=$?
elapsed=$(( $(date +%s) - start ))
echo
if [ "$stopped" = no ] && [ "$status" -ne 0 ]; then
  tail -c 2000 "$log" | tr '\r' '\n' | tail -5 >&2
  echo "atpg: FAIL, quaigh exited $status after $elapsed s" >&2
  exit 1
fi
if [ "$keep" = yes ] && { [ "$status" -ne 0 ] || [ ! -s "$work/patterns.test" ]; }; then
  echo "atpg: FAIL, no pattern file after $elapsed s" >&2
  exit 1
fi
echo "elapsed $elapsed" >> "$run"
echo "peak_memory_mb $((peak / 1024))" >> "$run"
echo "compaction $([ "$stopped" = yes ] && echo skipped || echo run)" >> "$run"
echo "atpg: faults classified in $elapsed s, peak $((peak / 1024)) MB, log $log"
