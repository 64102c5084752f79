#!/usr/bin/env bash
# ============================================================================
# bench_sim.sh : every bench run in Poppy's four-state simulation
# ============================================================================
# Usage: bench_sim.sh OUT_DIR
set -euo pipefail
out=$1
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
read -r -a runs < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

failed=0
for run in "${runs[@]}"; do
  name=${run#+}
  log=$out/${name//[=+ ]/_}.log
  status=0
  poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top "$top" tb/cells/*.sv \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" "$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "four-state $name: BENCH PASS"
  else
    echo "four-state $name: FAIL (exit $status, last line: $last)"
    failed=$((failed + 1))
  fi
done
echo "four-state bench: ${#runs[@]} runs, $failed failed"
exit $((failed > 0))
