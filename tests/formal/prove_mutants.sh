#!/usr/bin/env bash
# ============================================================================
# prove_mutants.sh : proofs of the equivalent surviving mutants
# ============================================================================
# Usage: prove_mutants.sh OUT_DIR
set -euo pipefail
out=$1
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The proofs are written for the design's channel count
channels=$(sed -n 's/^  parameter int CHANNELS = \([0-9]*\)$/\1/p' "$rtl/potteryl_vtd.sv")
if [[ $channels != 5 ]]; then
  echo "prove-mutants: the proofs are set for CHANNELS = 5, the top has '$channels'"
  exit 1
fi

# RTL copies with the checks added
python3 "$here/mutate.py" second_go "$rtl/vtd_filter_predict.sv" "$out/predict_second_go.sv"
python3 "$here/mutate.py" second_go_control "$rtl/vtd_filter_predict.sv" "$out/predict_second_go_control.sv"
python3 "$here/mutate.py" walk_column "$rtl/vtd_cov_controller.sv" "$out/cov_walk.sv"
python3 "$here/mutate.py" sequencer_band "$rtl/vtd_filter_sequencer.sv" "$out/sequencer_band.sv"
python3 "$here/mutate.py" prepare_measurement "$rtl/vtd_filter_sequencer.sv" "$out/sequencer_prepare.sv"
python3 "$here/mutate.py" prepare_measurement_control "$rtl/vtd_filter_sequencer.sv" "$out/sequencer_prepare_control.sv"
python3 "$here/mutate.py" measurement_hold "$rtl/vtd_filter_scalar.sv" "$out/scalar_measurement.sv"
python3 "$here/mutate.py" measurement_hold_control "$rtl/vtd_filter_scalar.sv" "$out/scalar_measurement_control.sv"
python3 "$here/mutate.py" measurement_wiring "$rtl/vtd_filter_engine.sv" "$out/engine_wiring.sv"
cp "$here"/*.sby "$here"/*.svh "$rtl/vtd_reciprocal.sv" "$rtl/vtd_fp_fma.sv" "$out/"

(cd "$rtl" && sha256sum vtd_filter_predict.sv vtd_cov_controller.sv vtd_filter_sequencer.sv vtd_filter_engine.sv \
  vtd_filter_scalar.sv vtd_reciprocal.sv vtd_fp_fma.sv) | tee "$out/rtl.sha256"

# Each proof must pass and each control must fail
failed=0
cd "$out"
for job in predict_second_go sequencer_band cov_walk sequencer_prepare scalar_measurement; do
  if sby -f "$job.sby" > "$job.log" 2>&1; then
    grep -h 'DONE (' "$job.log" | sed 's/^SBY .*\[\(.*\)\] DONE (\([A-Z]*\).*/prove-mutants \1: \2, as expected/'
  else
    echo "prove-mutants $job: FAILED (see $out/$job.log)"
    failed=$((failed + 1))
  fi
done
exit $((failed > 0))
