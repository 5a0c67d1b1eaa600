#!/usr/bin/env bash
# Porlock RTL testbench in Poppy
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: rtl_sim.sh --design FILE --work DIR [--threads N] [--extra FILE ...] [--top MODULE ...] [+PLUSARG ...]
EOF
  exit 2
}

cd "$(dirname "$0")/.."

design=
work=
threads=${THREADS:-4}
extra=()
tops=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --extra) extra+=("$2"); shift 2 ;;
    --top) tops+=(--top "$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) usage ;;
  esac
done
[ -n "$design" ] && [ -n "$work" ] || usage
[ -f "$design" ] || { echo "rtl-sim: FAIL, no design description $design" >&2; exit 1; }
mkdir -p "$work"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog

# List the kit's models, the RTL and the bench of the design description. The
# cell models are a library, so only the cells that the RTL instantiates are
# built.
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  python3 - "$design" "$srams" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
for macro in design["macros"]:
    print(f"{sys.argv[2]}/{macro}.v")
for path in design["files"] + design["bench"]["files"]:
    print(path)
EOF
  for file in "${extra[@]}"; do
    echo "$file"
  done
} > "$work/files.f"

# Run the bench with the kit's behavioural SRAMs and without cell delays
log=$work/sim.log
echo "rtl-sim: $top of $design, $threads threads, log $log"
start=$SECONDS
set +e
poppy sim -f "$work/files.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top "$top" "${tops[@]}" --threads "$threads" \
  --build-threads "$threads" --seed 1 "${plusargs[@]}" > "$log" 2>&1
status=$?
set -e
echo "rtl-sim: simulator exit $status after $((SECONDS - start)) s"
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
  echo "rtl-sim: PASS"
  exit 0
fi
tail -20 "$log"
echo "rtl-sim: FAIL"
exit 1
