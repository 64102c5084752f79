#!/usr/bin/env bash
# ============================================================================
# random_start_sim.sh : bench runs from random register values
# ============================================================================
# Usage: random_start_sim.sh OUT_DIR "STARTS" RUN..; a start is a seed or "ones"
set -euo pipefail
out=$1
read -r -a starts <<< "$2"
shift 2
runs=("$@")
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
design=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Only the design runs in two states, SRAM contents included, and its
# assertions stay in. A log without the simulator's two-state note counts as
# a failure, so that a run that fell back to four states is never a pass.
failed=0
count=0
for start in "${starts[@]}"; do
  if [[ $start == ones ]]; then
    kind=1
  else
    kind=random:$start
  fi
  for run in "${runs[@]}"; do
    log=$out/${run}.${start}.log
    status=0
    poppy sim -DFUNCTIONAL --threads 1 --timescale 1ns/1ps --top "$top" \
      --two-state="$kind" --two-state-module "$design" \
      tb/cells/*.sv "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${files[@]}" \
      "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
    count=$((count + 1))
    last=$(grep -v '^\s*$' "$log" | tail -1 || true)
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log" \
       && grep -q -- "--two-state is a trial" "$log"; then
      echo "random start $start, $run: BENCH PASS"
    else
      echo "random start $start, $run: FAIL (exit $status, last line: $last, log $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "random-start bench: $count runs, $failed failed"
exit $((failed > 0))
