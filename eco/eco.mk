# ============================================================================
# eco.mk : covariance floor ECO on the routed base layout
# ============================================================================
ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_EDIT     := $(ECO)/edit
ECO_REPORTS  := $(BUILD)/flow/reports/ihp-sg13g2/$(TOP)/eco
ECO_SIGNOFF  := signoff/$(TOP)_eco.toml
ECO_PATCHES  ?= eco/model.patch eco/rtl.patch eco/bench.patch
ECO_COPIED   := rtl model tests tb design.json
SRAM_TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Fill cells within this many um of a new cell make room for it
ECO_FILL_WINDOW  := 15
# Setup margin of the new logic over the flow's own extraction, in ns. The
# sign-off read a trial's ECO paths 0.2 ns worse than the flow did.
ECO_SETUP_MARGIN := 0.2
# Slew margin of the new nets over the flow's own extraction, in percent.
# The sign-off read the slew at the SRAM data pins 12 % above the flow.
ECO_SLEW_MARGIN  := 15
# Rounds that pull new logic towards the cells on its nets, and the largest
# net that counts in the pull
ECO_PULL_ROUNDS  := 5
ECO_PULL_PINS    := 8
# Base cells this many levels ahead of a new cell may be sized
ECO_FEED_LEVELS  := 4
# Fanout limit of the cell library, and the buffer that takes the extra
# loads of a driver whose own inputs are at the limit
ECO_FANOUT_MAX   := 8
ECO_FANOUT_BUFFER := sg13g2_buf_2

# Signature patterns that fire every register address of a core access.
# STATE 2 is EXECUTE, in which a read result is taken.
ECO_PATTERNS := u_control.u_core.access_address=0:31 u_control.u_core.state=2 u_control.u_core.access_write=0

ECO_SOURCES   = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(ECO_SRC)/design.json))

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco-rtl eco-synth eco eco-final eco-gds eco-equiv eco-checks eco-signoff-run

$(STAMPS)/eco-rtl.sha: FORCE
	$(call stamp,eco-rtl,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk)
$(STAMPS)/eco-synth.sha: $(ECO)/design.json FORCE
	$(call stamp,eco-synth,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(ECO_RTL_FILES) $(SYNTH) $(SYNTH_ENV))
$(STAMPS)/eco.sha: $(ECO_NETLIST) $(RESULTS)/6_final.odb FORCE
	$(call stamp,eco,$(ECO_NETLIST) $(RESULTS)/6_final.odb $(RESULTS)/6_final.v eco/eco.mk eco/cones.py \
	  eco/prove_cones.py eco/eco.tcl scripts/netlist.py flow/config.mk flow/floorplan.mk flow/route.mk flow/cts.mk flow/report.mk \
	  flow/grt.mk flow/clock_rule.tcl flow/clock_current.tcl flow/route_vias.tcl flow/clock_vias.tcl,$(PNR))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The patches apply to a copy, so the frozen RTL and scripts still rebuild
# the base database. A patch that does not apply cleanly stops the build.
# The bench cases are written again by the patched model, and the design
# description of the copy points the sign-off at its sources.
eco-rtl: $(ECO)/design.json
$(ECO)/design.json: $(STAMPS)/eco-rtl.sha eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "ECO patch $$patch is missing"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$$(readlink -f $$patch)" || \
	    { echo "ECO patch $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' | grep . || { echo "rejected hunks above"; exit 1; }
	cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log
	python3 eco/design_json.py --source $(ECO_SRC) --out $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script, constraints and settings as the base, so that registers keep
# their names and the cones of the two netlists can be compared
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco-synth.sha
	@mkdir -p $(ECO_SYNTH)
	$(SYNTH_ENV) $(SYNTH) $(TOP) $(ECO_SYNTH) $(FUNC_SDC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The changed cones of the patched netlist go into a copy of the routed base
# database, which is then routed again incrementally and finished as the flow
# variant eco.
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_EDIT)
	mkdir -p $(ECO_RESULTS) $(ECO_EDIT) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	python3 eco/cones.py --base $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def --patched $(ECO_NETLIST) \
	  --liberty $(TYP_LIB) $(SRAM_TYP_LIB) --flow-config flow/floorplan.mk \
	  $(addprefix --pattern ,$(ECO_PATTERNS)) --out $(ECO_EDIT)
	python3 eco/prove_cones.py --base $(RESULTS)/6_final.v --patched $(ECO_NETLIST) \
	  --liberty $(TYP_LIB) $(SRAM_TYP_LIB) --edit $(ECO_EDIT)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_FILL_WINDOW=$(ECO_FILL_WINDOW) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_FEED_LEVELS=$(ECO_FEED_LEVELS) ECO_FANOUT_MAX=$(ECO_FANOUT_MAX) ECO_FANOUT_BUFFER=$(ECO_FANOUT_BUFFER) \
	  ECO_PULL_ROUNDS=$(ECO_PULL_ROUNDS) ECO_PULL_PINS=$(ECO_PULL_PINS) \
	  ECO_EDIT_DIR=$(abspath $(ECO_EDIT)) ECO_REPORT=$(abspath $(ECO_REPORTS))/eco.rpt
	@test -s $@

eco-final: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish

eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/fill_nets.txt: $(ECO_RESULTS)/6_final.odb flow/fill_nets.tcl flow/extract.tcl flow/fill.mk
	@mkdir -p $(ECO_REPORTS)
	$(call FILL_NETS_SESSION,$(ECO_RESULTS),eco,$(ECO_REPORTS)/fill_nets.log)
	@grep '^fill keep-out nets' $(ECO_REPORTS)/fill_nets.log

$(STAMPS)/eco-fill.sha: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/fill_nets.txt FORCE
	$(call stamp,eco-fill,$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/fill_nets.txt $(FILL_INPUTS),$(FILL))

eco-fill: $(ECO_RESULTS)/6_final_fill.gds
$(ECO_RESULTS)/6_final_fill.gds: $(STAMPS)/eco-fill.sha
	@mkdir -p $(ECO_REPORTS)
	$(FILL) --input $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def --keepout-nets $(ECO_RESULTS)/fill_nets.txt \
	  --output $@ --report $(ECO_REPORTS)/6_fill.rpt

# The ECO's synthesized netlist against the patched RTL, then its routed
# netlist against the synthesized one, register by register. A direct proof
# of the routed netlist against the RTL finds no relation between the
# registers once the base's clock tree stage has rebuilt its cones.
eco-equiv: $(ECO_RESULTS)/6_final.odb
	$(EQUIV) $(TOP) $(ECO_NETLIST) $(ECO)/equiv $(ECO_SYNTH)/stages $(ECO_RTL_FILES)
	$(EQUIV_LAYOUT) $(TOP) $(ECO_NETLIST) $(ECO_RESULTS)/6_final.v $(ECO)/equiv_layout

# ----------------------------------------------------------------------------
# Own checks of the ECO revision
# ----------------------------------------------------------------------------
# Registers behind SRAM pins and the crossing's payload keep no reset
.PHONY: eco-check-structure eco-floor-reset
eco-check-structure: $(ECO_NETLIST)
	python3 scripts/check_structure.py $(ECO_NETLIST)

# Core resets between edges around floored write-backs, in the lane bench of
# the patched sources
eco-floor-reset: $(ECO)/design.json
	cd $(ECO_SRC) && python3 tests/unit/filter/lane_reset_check.py

# The structure check of the ECO netlist, then the base's checks on the ECO
# database: routing, floorplan and lanes, clock leaves and skew, shift
# through every chain with the new flops, and the four-state reset check of
# the patched RTL and the ECO netlist. The ECO has no global route stage of
# its own, so the overflow comes from its incremental route.
ECO_CHECKS := $(BUILD)/checks_eco

eco-checks: eco-check-structure $(ECO_RESULTS)/6_final.odb $(ECO)/design.json
	$(ECO_ORFS) 5_route.odb.def
	mv $(ECO_RESULTS)/5_route.odb.def $(ECO_RESULTS)/5_route.def
	rm -f $(ECO_REPORTS)/5_route_summary.rpt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_route_summary \
	  REPORT_STAGE=5_route REPORT_PARASITICS=extraction REPORT_LOGS=5_eco >/dev/null
	@test -s $(ECO_REPORTS)/5_route_summary.rpt && cat $(ECO_REPORTS)/5_route_summary.rpt
	$(MAKE) --no-print-directory check-route check-utilization check-clocks check-scan check-xprop CHECK_VARIANT=eco \
	  CHECKS=$(ECO_CHECKS) CHECK_SOURCE=$(abspath $(ECO_SRC)) CHECK_OVERFLOW=$(ECO_REPORTS)/eco.rpt \
	  CHECK_FLOORPLAN_ARGS="--reserves-def $(RESULTS)/6_final.def --added-flops $$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["new_registers"]))' $(ECO_EDIT)/summary.json)" \
	  CHECK_OVERFLOW_KEY=eco_route_overflow

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------
eco-signoff-run: $(ECO_RESULTS)/6_final_fill.gds $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF) 2>&1 | tee $(BUILD)/signoff_eco_run.log; test $${PIPESTATUS[0]} -eq 0

# Current density from the ECO revision's sign-off folder
.PHONY: eco-check-em
eco-check-em:
	$(MAKE) --no-print-directory check-em CHECKS=$(ECO_CHECKS) EM_SIGNOFF=$(BUILD)/signoff/$(TOP)-eco EM_NAME=$(TOP)-eco EM_REVISION=eco
