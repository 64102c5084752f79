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

# Equivalence of two netlists, register by register: EQUIV_NETLISTS TOP GOLDEN NETLIST WORK_DIR
EQUIV_NETLISTS = bash tools/equiv_netlists.sh

# Equivalence of a routed netlist with its synthesized netlist, register by
# register, spare cells left out: EQUIV_LAYOUT TOP SYNTHESIZED ROUTED WORK_DIR
EQUIV_LAYOUT = bash tools/equiv_layout.sh

# Every bench run in the four-state simulator: BENCH_SIM OUT_DIR
BENCH_SIM    = bash tools/bench_sim.sh

# Bench runs from random register values: RANDOM_START_SIM OUT_DIR "STARTS" RUN..
RANDOM_START_SIM = bash tools/random_start_sim.sh

# Shift through every traced scan chain: SCAN_SIM CHAINS_JSON NETLIST OUT_DIR
SCAN_SIM     = bash tools/scan_shift.sh

# Control outputs after reset from an unknown start: XPROP_SIM OUT_DIR [NETLIST]
XPROP_SIM    = bash $(CURDIR)/tools/xprop_sim.sh

# Layout sessions of the own checks, run by PNR
CLOCK_REPORT    = tools/clock_report.tcl
ENDPOINT_REPORT = tools/endpoint_report.tcl
VIEW_ARCS       = tools/view_arcs.tcl
