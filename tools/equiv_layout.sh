#!/usr/bin/env bash
# ============================================================================
# equiv_layout.sh : eqcheck of a routed netlist against its synthesis
# ============================================================================
# Usage: equiv_layout.sh TOP SYNTHESIZED_NETLIST ROUTED_NETLIST WORK_DIR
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

# Scan outputs become inner wires. The routed netlist's spare cells have no
# partner in synthesis: they are left out, and their outputs tied low, once
# every such output is seen to reach only scan data inputs, through buffers
# and delay cells, which scan_en = 0 deselects.
python3 - "$golden" "$netlist" "$work/in" <<'PY'
import re, sys
golden, routed, folder = sys.argv[1:]

def without_scan_out(text):
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
    body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
    return head + ";" + body

open(folder + "/ref.v", "w").write(without_scan_out(open(golden).read()))

text = without_scan_out(open(routed).read())
statements = re.split(r"(?<=;)\n", text)
instance = re.compile(r"\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)")
outputs = {"Q", "Y", "X", "L_HI", "L_LO"}
passing = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")

loads, drives, spare_nets, kept = {}, {}, set(), []
for statement in statements:
    match = instance.match(statement)
    if match is None:
        kept.append(statement)
        continue
    master, name = match.groups()
    pins = [(p, n.strip()) for p, n in pin.findall(statement)]
    if name.startswith("spare_"):
        spare_nets |= {n for p, n in pins if p in outputs}
        continue
    kept.append(statement)
    for p, n in pins:
        if p in outputs:
            drives.setdefault(n, []).append((master, name))
        else:
            loads.setdefault(n, []).append((master, name, p))

bad = []
for start in sorted(spare_nets):
    front, seen = [start], {start}
    while front:
        net = front.pop()
        for master, name, p in loads.get(net, []):
            if p == "SCD":
                continue
            if passing.match(master):
                for out in (n for n, users in drives.items() if (master, name) in users):
                    if out not in seen:
                        seen.add(out)
                        front.append(out)
                continue
            bad.append("%s reaches %s/%s" % (start, name, p))
if bad:
    sys.exit("spare outputs reach more than scan data inputs: " + ", ".join(bad[:5]))

body = "\n".join(kept)
end = body.rindex("endmodule")
used = set(loads) | {n for n in spare_nets if re.search(re.escape(n) + r"[\s\)]", body)}
ties = "".join("  assign %s = 1'b0;\n" % net for net in sorted(spare_nets & used))
open(folder + "/net.v", "w").write(body[:end] + ties + body[end:])
print("spare cells left out; %d of their output nets tied low" % len(spare_nets & used))
PY

# Register by register, with the tree's copies of clock gates paired to
# the gate that synthesis placed
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: strict
cloned_gates: allow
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
