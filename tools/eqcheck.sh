#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, in functional mode:
# tools/eqcheck.sh LEVEL FILELIST NETLIST FOLDER
# The scan outputs come off both designs and scan_en is held at 0.
set -euo pipefail
level=$1
file_list=$2
netlist=$3
folder=$4
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -n 1)")
  done
done
sources=()
while read -r line; do
  line=${line%%//*}
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  case "$line" in
    "") ;;
    /*) sources+=("$line") ;;
    *) sources+=("$root/$line") ;;
  esac
done < "$file_list"

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(dirname "$netlist")/synth_stages" "$work/in/stages"

lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# The netlist's scan outputs become inner wires.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"^(\s*)output(\s+\[[^]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
clocks=$(grep -Eho "create_clock -name [a-z_]+" "$root/constraints/$level.func.sdc" "$root/constraints/$level.shift.sdc" | awk '{print $3}' | sort -u | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files:"
  for lib in "${libs[@]}"; do echo "  - '$lib'"; done
} > "$work/job.yaml"
cat >> "$work/job.yaml" <<YAML
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "equivalence of $level: exit $status"
exit $status
