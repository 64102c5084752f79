#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation of the traced scan chains
# ============================================================================
# Usage: scan_shift.sh CHAINS_JSON NETLIST OUT_DIR
set -euo pipefail
chains=$1
netlist=$2
out=$3
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${SIM_THREADS:-4}

# Length, polarity and clock of every chain as plusargs
read -r -a plusargs < <(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))["chains"]
print(" ".join("+length%d=%d +inverted%d=%d +pclk%d=%d" % (c["index"], c["length"], c["index"], c["inverted"],
                c["index"], int(c["clock"] == "pclk")) for c in chains))' "$chains")

# Every register starts unknown, so the bench also checks that the first
# known bit leaves each chain after exactly its length
log=$out/scan_shift.log
status=0
timeout 1800 poppy sim -nospecify -DFUNCTIONAL --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps --top scan_shift_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/signoff/scan_shift_tb.sv "$netlist" "${plusargs[@]}" +x_start > "$log" 2>&1 || status=$?

grep '^SCAN chain' "$log" || true
last=$(grep -v '^\s*$' "$log" | tail -1 || true)
if [[ $status -eq 0 && $last == "SCAN PASS" ]]; then
  echo "scan shift: pass"
  exit 0
fi
echo "scan shift: FAIL (exit $status, last line: $last, log $log)"
exit 1
