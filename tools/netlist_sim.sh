#!/usr/bin/env bash
# Porlock netlist simulations in Poppy
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: netlist_sim.sh scan|mbist|xprop|capture [--netlist FILE] [--chains FILE] [--work DIR] [--threads N]
                      [--tests DIR] [--clk-period NS]
                      [--fault MACRO:BIT:VALUE] [--expect MACRO|none] [--patterns FILE] [--seed N]
                      [+PLUSARG ...]
EOF
  exit 2
}

cd "$(dirname "$0")/.."

[ $# -gt 0 ] || usage
test_name=$1
shift
case "$test_name" in
  scan) top=porlock_scan_shift_tb ;;
  mbist) top=porlock_mbist_tb ;;
  xprop) top=porlock_xprop_tb ;;
  capture) top=porlock_capture_tb ;;
  *) usage ;;
esac

netlist=build/porlock/place/porlock.v
tests=tests/netlist
chains=
work=
threads=${THREADS:-4}
fault=
expect=
patterns=
seed=1
clk_period=
plusargs=()
expect_args=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --clk-period) clk_period=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) usage ;;
  esac
done
if [ -n "$fault" ] && [ "$test_name" != mbist ] && [ "$test_name" != capture ]; then
  echo "$test_name-sim: --fault needs the mbist or capture run" >&2
  exit 2
fi
if [ -n "$clk_period" ]; then
  if [ "$test_name" != mbist ] && [ "$test_name" != xprop ]; then
    echo "$test_name-sim: --clk-period needs the mbist or xprop run" >&2
    exit 2
  fi
  [[ "$clk_period" =~ ^[0-9]+(\.[0-9]+)?$ ]] \
    || { echo "$test_name-sim: FAIL, clk period '$clk_period' is not a number of ns" >&2; exit 1; }
fi
[ -f "$netlist" ] || { echo "$test_name-sim: FAIL, no netlist $netlist" >&2; exit 1; }
[ -n "$work" ] || work=build/porlock/netsim/$test_name${fault:+_fault}
rm -rf "$work"
mkdir -p "$work"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
sram_core=$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Put a stuck bit into one macro: a read data bit for MBIST, a functional
# address bit for capture. The kit's SRAM core is renamed in a copy under the
# work folder, so that the fault model can take its name and wrap it.
defines=()
if [ -n "$fault" ]; then
  IFS=: read -r fault_macro fault_bit fault_value <<< "$fault"
  [ -n "$fault_macro" ] && [ -n "$fault_bit" ] && [ -n "$fault_value" ] || usage
  mkdir -p "$work/kit"
  sed 's/^module SRAM_1P_behavioral_bm_bist\b/module SRAM_1P_behavioral_bm_bist_kit/' "$sram_core" \
    > "$work/kit/sram_core_kit.v"
  grep -q '^module SRAM_1P_behavioral_bm_bist_kit\b' "$work/kit/sram_core_kit.v" \
    || { echo "$test_name-sim: FAIL, the kit's SRAM core was not renamed" >&2; exit 1; }
  sram_core="$work/kit/sram_core_kit.v $tests/porlock_sram_fault.sv"
  if [ "$test_name" = capture ]; then
    plusargs+=("+address_macro=$fault_macro" "+address_bit=$fault_bit" "+address_value=$fault_value")
    defines+=(-DPORLOCK_ADDRESS_FAULT)
  else
    plusargs+=("+stuck_macro=$fault_macro" "+stuck_bit=$fault_bit" "+stuck_value=$fault_value")
  fi
  [ -n "$expect" ] || expect=$fault_macro
fi
if [ -n "$expect" ] && [ "$expect" != none ]; then
  expect_args+=("+expect_fail=$expect")
fi

# Pass the clk period of the release or grade, which the testbench otherwise
# takes as 8.51 ns
parameters=()
if [ -n "$clk_period" ]; then
  parameters+=("-GCLK_PERIOD_NS=$clk_period")
  echo "$test_name-sim: clk at $clk_period ns"
fi

# Take the chains from the list beside the netlist, else from placement
if [ "$test_name" = scan ] || [ "$test_name" = capture ]; then
  if [ -z "$chains" ]; then
    chains=$(dirname "$netlist")/scan_chains.txt
    [ -f "$chains" ] || chains=build/porlock/place/scan_chains.txt
  fi
  echo "$test_name-sim: chains of $chains"
  python3 scripts/checks/scan_chains.py "$chains" | sed "s/^/$test_name-sim:   /"
fi
if [ "$test_name" = scan ]; then
  read -r -a lengths <<< "$(python3 scripts/checks/scan_chains.py --plusargs "$chains")"
  plusargs=("${plusargs[@]}" "${lengths[@]}")
fi

# Pass the list itself for the clocks of each chain, which set its shift count
if [ "$test_name" = scan ] || [ "$test_name" = capture ]; then
  plusargs+=("+chain_list=$chains")
fi

# Name every scan flop for the capture testbench, which reads and loads them
# by chain position
if [ "$test_name" = capture ]; then
  if ! python3 scripts/sim/scan_flops.py "$chains" "$work/porlock_capture_flops.svh" --netlist "$netlist" \
    --observe "$work/porlock_capture_observe.svh" --cell-verilog "$cells/sg13g2_stdcell.v" \
    > "$work/scan_flops.log"; then
    cat "$work/scan_flops.log"
    echo "capture-sim: FAIL, no flop list" >&2
    exit 1
  fi
  sed 's/^/capture-sim: /' "$work/scan_flops.log"
fi

macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
{
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  for file in $sram_core; do
    echo "$file"
  done
  for macro in $macros; do
    echo "$srams/$macro.v"
  done
  echo "$netlist"
  echo "$tests/$top.sv"
} > "$work/files.f"

# Run the testbench once, with a log of its own, and pass on its verdict.
# The kit's cells carry zero-delay specify blocks, so the netlist runs with
# them off. The behavioural SRAM models need FUNCTIONAL.
simulate() {
  local log=$work/$1.log
  local status
  local verdict
  shift
  echo "$test_name-sim: $top on $netlist, $threads threads, log $log"
  start=$SECONDS
  set +e
  poppy sim -f "$work/files.f" -DFUNCTIONAL "${defines[@]}" -nospecify --timescale 1ns/1ps -I "$tests" \
    -I "$work" --top "$top" "${parameters[@]}" --threads "$threads" --build-threads "$threads" --seed 1 \
    "${plusargs[@]}" "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  set -e
  echo "$test_name-sim: simulator exit $status after $((SECONDS - start)) s"
  verdict=$(grep -E '^[A-Z ]+ (PASS|FAIL)' "$log" | tail -n 1 || true)
  [ "$status" -eq 0 ] && [[ "$verdict" == *PASS* ]]
}

if [ "$test_name" != capture ]; then
  if simulate sim "${expect_args[@]}"; then
    echo "$test_name-sim: PASS"
    exit 0
  fi
  echo "$test_name-sim: FAIL"
  exit 1
fi

# Check that the capture of every scan flop reaches scan_out, then build the
# loaded states from the netlist and let the testbench add the expected bits
# and masks, unless a pattern file is given
failures=()
if [ -z "$patterns" ]; then
  simulate observe -DPORLOCK_CAPTURE_OBSERVE +mode=observe || failures+=("observe")
  liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  if ! python3 scripts/sim/capture_plan.py "$netlist" "$chains" "$liberty" "$work/capture_plan.txt" --seed "$seed"; then
    echo "capture-sim: FAIL, no pattern plan" >&2
    exit 1
  fi
  if ! simulate generate +mode=generate "+patterns=$work/capture_plan.txt" "+output=$work/capture_patterns.txt"; then
    echo "capture-sim: FAIL, patterns not generated" >&2
    exit 1
  fi
  patterns=$work/capture_patterns.txt
fi
[ -f "$patterns" ] || { echo "capture-sim: FAIL, no pattern file $patterns" >&2; exit 1; }

# A fault run applies the file once, in its order
if [ -n "$fault" ]; then
  if simulate apply_file +mode=apply "+patterns=$patterns" +order=file "${expect_args[@]}"; then
    echo "capture-sim: PASS"
    exit 0
  fi
  echo "capture-sim: FAIL"
  exit 1
fi

# Apply the file in its order, reversed, shuffled and its last pattern alone,
# each from an unknown start, and compare the unloads where they are not masked
for order in file reverse shuffle:7 last; do
  name=${order%%:*}
  rm -f "$work/results_$name.txt"
  simulate "apply_$name" +mode=apply "+patterns=$patterns" "+order=$order" "+results=$work/results_$name.txt" \
    || failures+=("apply_$name")
done
last=$(awk '$1 == "pattern" { number = $2 } END { print number }' "$patterns")
if [ ! -s "$work/results_file.txt" ] || [ ! -s "$work/results_reverse.txt" ] || [ ! -s "$work/results_shuffle.txt" ] \
   || [ ! -s "$work/results_last.txt" ]; then
  failures+=("unload results missing")
else
  if ! cmp -s <(sort "$work/results_file.txt") <(sort "$work/results_reverse.txt"); then
    failures+=("reversed unloads differ from the file order")
  fi
  if ! cmp -s <(sort "$work/results_file.txt") <(sort "$work/results_shuffle.txt"); then
    failures+=("shuffled unloads differ from the file order")
  fi
  if ! cmp -s <(grep "^pattern $last " "$work/results_file.txt" | sort) <(sort "$work/results_last.txt"); then
    failures+=("pattern $last alone unloads differently")
  fi
  echo "capture-sim: $(wc -l < "$work/results_file.txt") unloaded chains compared between the file order, the reversed order, a shuffle with seed 7 and pattern $last alone"
fi
if [ ${#failures[@]} -eq 0 ]; then
  echo "capture-sim: PASS"
  exit 0
fi
echo "capture-sim: failed: $(IFS=,; echo "${failures[*]}")"
echo "capture-sim: FAIL"
exit 1
