#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# Usage: equiv.sh TOP NETLIST WORK_DIR STAGES_DIR RTL_FILES..
set -euo pipefail
top=$1 netlist=$2 work=$3 stages=$4
shift 4

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
stages=$(readlink -f "$stages")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# The netlist's scan outputs become inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
