# ============================================================================
# tools.mk : tool commands behind the generic make variables
# ============================================================================

# Synthesis: SYNTH TOP OUT_DIR SDC FILES..
SYNTH        = gatesyn tools/synth.tcl
SYNTH_ENV    = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

# Place and route, in place of OpenROAD in the flow scripts
PNR          = /usr/local/bin/laypnr

# Simulation
SIM          = poppy sim

# Equivalence of a netlist with the RTL: EQUIV TOP NETLIST WORK_DIR STAGES_DIR FILES..
EQUIV        = bash tools/equiv.sh

# Every bench run in the four-state simulator: BENCH_SIM OUT_DIR
BENCH_SIM    = bash tools/bench_sim.sh
