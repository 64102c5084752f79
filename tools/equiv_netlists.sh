#!/usr/bin/env bash
# ============================================================================
# equiv_netlists.sh : eqcheck of two netlists, register by register
# ============================================================================
# Usage: equiv_netlists.sh TOP GOLDEN_NETLIST NETLIST WORK_DIR
set -euo pipefail
top=$1 golden=$2 netlist=$3 work=$4

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# The scan outputs of both netlists become inner wires
for pair in "$golden:ref.v" "$netlist:net.v"; do
  python3 - "${pair%%:*}" "$work/in/${pair##*:}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
done

# Layout keeps every register, so the two compare register by register
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: strict
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
