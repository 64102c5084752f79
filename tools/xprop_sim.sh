#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh : control outputs after reset in four-state simulation
# ============================================================================
# Usage: xprop_sim.sh OUT_DIR [NETLIST]; the RTL runs without a netlist
set -euo pipefail
out=$1
netlist=${2:-}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${SIM_THREADS:-4}
memories=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The netlist runs on the kit's cell models with their timing off, the RTL
# on the project's clock gate model
if [[ -n $netlist ]]; then
  name=netlist
  design=(-nospecify "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${memories[@]}" "$netlist")
else
  name=rtl
  read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  design=(tb/cells/*.sv "${memories[@]}" "${files[@]}")
fi

log=$out/$name.log
status=0
timeout 1800 poppy sim -DFUNCTIONAL --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps \
  --top xprop_tb "${design[@]}" tests/signoff/xprop_tb.sv > "$log" 2>&1 || status=$?

grep '^XPROP' "$log" || true
last=$(grep -v '^\s*$' "$log" | tail -1 || true)
if [[ $status -eq 0 && $last == "XPROP PASS" ]]; then
  echo "four-state reset check, $name: pass"
  exit 0
fi
echo "four-state reset check, $name: FAIL (exit $status, last line: $last, log $log)"
exit 1
