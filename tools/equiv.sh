#!/bin/bash
# Usage: tools/equiv.sh LEVEL NETLIST STAGES "CLOCKS" "BLACKBOXES" "LIBRARIES" RTL...
# With EQUIV_GOLDEN set to a netlist, that netlist is the reference instead of the RTL, and
# STAGES may be "-" for no hints. EQUIV_WORK names the job's folder beside NETLIST.
set -euo pipefail

level=$1
netlist=$2
stages=$3
clocks=($4)
boxes=($5)
libraries=($6)
shift 6
sources=("$@")

# The checker refuses a path through a link, so the job runs in the resolved build folder.
root=$(pwd)
work=$(realpath -m "$(dirname "$netlist")")/${EQUIV_WORK:-equiv}
rm -rf "$work"
mkdir -p "$work/inputs"

# INPUTS
cp "$netlist" "$work/inputs/net.v"
hints=""
if [ "$stages" != "-" ]; then
  cp -r "$stages" "$work/inputs/stages"
  hints="hints: ['inputs/stages']"
fi
golden=inputs/ref.v
cells="coarse_cells: true"
compared=(inputs/net.v)
if [ -n "${EQUIV_GOLDEN:-}" ]; then
  cp "$EQUIV_GOLDEN" "$work/inputs/golden.v"
  golden=inputs/golden.v
  cells=""
  compared+=(inputs/golden.v)
fi
box_words=()
for box in "${boxes[@]}"; do
  box_words+=(--blackbox "$box")
done
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$(realpath "$library")")
done
# SCAN OUTPUTS
# A stitched netlist drives scan_out from its chains where the RTL ties it low, so with
# EQUIV_REMOVE_PORTS those outputs come off the reference and off the copy of the netlist.
remove=(${EQUIV_REMOVE_PORTS:-})
remove_words=()
for port in "${remove[@]}"; do
  remove_words+=(--remove-port "$port")
done
for file in "${compared[@]}"; do
  [ ${#remove[@]} -gt 0 ] || break
  python3 - "$work/$file" "$level" "${remove[@]}" <<'PY'
import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module {top} in {path}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"ports {ports} not all in the header of {top}")
body = text[header.end():]
for port in ports:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
text = text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body
open(path, "w").write(text)
PY
done

gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" "${remove_words[@]}" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "${sources[@]/#/$root/}" \
  > "$work/ref.log" 2>&1

# JOB
# The glitch and crossing rule is off: the top has three clocks, and at both levels the rule
# takes the SRAMs' chip enables for clocks. Scan enable is held low so that the stitched
# netlist of the flow compares in functional mode.
quoted() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "[${words[*]}]"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted $(for library in "${libraries[@]}"; do realpath "$library"; done))
mode: replace
golden_x: free
$cells
clock: $(quoted "${clocks[@]}")
control_rule: off
constants: {scan_en: 0}
$hints
threads: 4
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
