#!/bin/bash
# Equivalence of a placed netlist with the RTL: eqcheck.sh WORK NETLIST STAGES FILES..
set -euo pipefail

work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
sources=$(realpath "$@")
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
    done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top sicd "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources

# Netlist copy without the scan outputs, whose nets stay as wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$stages" "$work/in/stages"

x_policy=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    x_policy=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: sicd
verilog_design2_top: sicd
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $x_policy
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
