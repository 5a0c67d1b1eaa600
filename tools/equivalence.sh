#!/usr/bin/env bash
# Porlock equivalence check
set -euo pipefail

usage() {
  echo "usage: equivalence.sh --netlist FILE --sources FILE --work DIR --clocks 'A B' [--stages DIR] [--const NAME=0] [--remove-port NAME]" >&2
  exit 2
}

netlist= sources= work= clocks= stages=
constants=()
removed=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --const) constants+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$netlist" ] && [ -n "$sources" ] && [ -n "$work" ] && [ -n "$clocks" ] || usage
for file in "$netlist" "$sources" "$STDCELL_SLOW_LIB" $SRAM_SLOW_LIBS; do
  [ -f "$file" ] || { echo "equivalence: missing $file" >&2; exit 1; }
done

# The checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=(--lib "$STDCELL_SLOW_LIB")
lib_list="'$STDCELL_SLOW_LIB'"
for lib in $SRAM_SLOW_LIBS; do
  lib_args+=(--lib "$lib")
  lib_list="$lib_list, '$lib'"
done

# Write the reference from the RTL
echo "equivalence: writing the reference of $TOP"
ref_args=()
for port in "${removed[@]}"; do
  ref_args+=(--remove-port "$port")
done
mapfile -t rtl < "$sources"
gatesyn ref --top "$TOP" "${lib_args[@]}" "${ref_args[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 1; }

# Copy the netlist, with the removed outputs made inner wires
python3 - "$netlist" "$work/in/net.v" "${removed[@]}" <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: output {port} not found in {source}")
open(target, "w").write(text)
PYTHON

# An x in the RTL lets any value pass only where the RTL leaves the value open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so x is taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | head -10 >&2
fi

clock_list=$(printf "'%s', " $clocks)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  # Several clocks: glitches on clocks and resets are left to the crossing checks
  echo "control_rule: off"
  if [ ${#constants[@]} -gt 0 ]; then
    echo "constants: {$(IFS=,; echo "${constants[*]}" | sed 's/=/: /g; s/,/, /g')}"
  fi
  if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    echo "hints: ['in/stages']"
  fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIVALENCE_WALL:-1800}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# Only exit 0 is a proof
echo "equivalence: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
grep -h "Verdict" check.log || tail -5 check.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
