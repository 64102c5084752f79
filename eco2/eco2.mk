# ============================================================================
# eco2.mk : code step revision on the routed ECO layout
# ============================================================================
ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_SYNTH    := $(ECO2)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/$(TOP).v
ECO2_PATCHES  ?= $(ECO_PATCHES) eco2/model.patch eco2/rtl.patch

ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO2_SRC)/design.json))

.PHONY: eco2-rtl eco2-synth

$(STAMPS)/eco2-rtl.sha: FORCE
	$(call stamp,eco2-rtl,$(ECO_SOURCES) $(ECO2_PATCHES) eco2/eco2.mk)
$(STAMPS)/eco2-synth.sha: $(ECO2)/design.json FORCE
	$(call stamp,eco2-synth,$(ECO2_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(ECO2_RTL_FILES) $(SYNTH) $(SYNTH_ENV))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The ECO revision's patches go on first, then this revision's, so that eco2
# is the ECO revision with the code step fix and nothing else. The bench
# cases are written again by the patched model.
eco2-rtl: $(ECO2)/design.json
$(ECO2)/design.json: $(STAMPS)/eco2-rtl.sha eco/design_json.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "patch $$patch is missing"; exit 1; }; \
	  patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$$(readlink -f $$patch)" || \
	    { echo "patch $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO2_SRC) -name '*.rej' | grep . || { echo "rejected hunks above"; exit 1; }
	cd $(ECO2_SRC) && python3 tests/gen_cases.py > gen_cases.log
	python3 eco/design_json.py --source $(ECO2_SRC) --out $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script, constraints and settings as the base and the ECO revision
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(STAMPS)/eco2-synth.sha
	@mkdir -p $(ECO2_SYNTH)
	$(SYNTH_ENV) $(SYNTH) $(TOP) $(ECO2_SYNTH) $(FUNC_SDC) $(ECO2_RTL_FILES) 2>&1 | tee $(ECO2_SYNTH)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------------------
# The exchanged program words reach the layout as a correction of the
# program ROM's decode, built from spare cells of the routed ECO revision.
# Only spare pins and the moved base pins change, and the touched nets are
# routed again. The flow's own finish then copies the database unchanged,
# since it runs no density fill, and writes the final views and GDS. With
# ECO2_CELLS = new the same correction is built from new cells instead,
# legalized among the locked cells of the ECO revision in room taken from
# fill, which is then closed with fill again.
ECO2_RESULTS   := $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco2
ECO2_REPORTS   := $(BUILD)/flow/reports/ihp-sg13g2/$(TOP)/eco2
ECO2_EDIT      := $(ECO2)/edit
ECO2_CHECKS    := $(BUILD)/checks_eco2
ECO2_SIGNOFF   := signoff/$(TOP)_eco2.toml
ECO2_REGISTER  := u_filter.u_scalar.pc
ECO2_PROGRAM   := rtl/vtd_filter_scalar.sv
# Longest wire of a spare connection, the reach of the spare rule, in um.
# New cells are legalized where the mapping put them, beside the decode and
# within the fill window, so their branches are taken at 50 um.
ECO2_SPARE_REACH := 200
ECO2_NEW_REACH   := 50
# Cells of the correction: spare cells of the base (spares, metal only) or
# new cells placed beside the decode (new, all layers). The new cells take
# room from fill within this window, in um, and their count has the
# specification's ceiling of an ECO. The spares lie 60 to 150 um from the
# decode, where no correction keeps its setup slack, so the revision is made
# with new cells.
ECO2_CELLS        ?= new
ECO2_FILL_WINDOW  := $(ECO_FILL_WINDOW)
ECO2_CELLS_MAX    := 200
ifeq ($(filter spares new,$(ECO2_CELLS)),)
  $(error ECO2_CELLS must be spares or new, not '$(ECO2_CELLS)')
endif
# Setup slack that a corrected pin keeps beyond the estimate of its
# correction, in ns: the gain of a correction cell at full reach when its
# input slew grows from 0.2 to 0.5 ns (0.08 ns at the slow corner), rounded
# up. New cells add the ECO's setup margin over the stage's own extraction
# (0.2 ns), since the sign-off read the worst corrected path of a new-cell
# edit 0.15 ns below the stage. Where no cut keeps the margin, the stage
# takes the largest that one keeps, in steps of 0.01 ns down to the first
# part alone, and eco2-checks reports the shortfall.
ifeq ($(ECO2_CELLS),new)
  ECO2_SLACK_MARGIN ?= 0.28
  ECO2_REACH        := $(ECO2_NEW_REACH)
endif
ECO2_REACH        ?= $(ECO2_SPARE_REACH)
ECO2_SLACK_MARGIN ?= 0.10
ECO2_LEAST_MARGIN := 0.10

ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2

.PHONY: eco2 eco2-equiv eco2-checks eco2-signoff-run

$(STAMPS)/eco2.sha: $(ECO2_NETLIST) $(ECO_RESULTS)/6_final.odb FORCE
	$(call stamp,eco2,$(ECO2_NETLIST) $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def \
	  $(ECO_SRC)/$(ECO2_PROGRAM) $(ECO2_SRC)/$(ECO2_PROGRAM) eco2/eco2.mk eco2/spares.py eco2/slack.tcl eco2/eco2.tcl eco/cones.py \
	  scripts/netlist.py flow/config.mk flow/route.mk flow/report.mk flow/grt.mk flow/clock_rule.tcl flow/clock_current.tcl flow/route_vias.tcl \
	  flow/clock_vias.tcl,$(PNR) $(ECO2_SLACK_MARGIN) $(ECO2_CELLS) $(ECO2_REACH))

# The decode's nets are timed on the routed ECO revision first, so that the
# cut corrects only nets whose slack covers a correction. The edit list is
# proved before the layout is touched: the decode over every pc value, and
# every register input against the new RTL's netlist.
ECO2_TIMING_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO2_SPARES = python3 eco2/spares.py --netlist $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
  --liberty $(TYP_LIB) $(SRAM_TYP_LIB) --timing-liberty $(ECO2_TIMING_LIB) --register $(ECO2_REGISTER) \
  --old-rtl $(ECO_SRC)/$(ECO2_PROGRAM) --new-rtl $(ECO2_SRC)/$(ECO2_PROGRAM) --out $(ECO2_EDIT) \
  --cells $(ECO2_CELLS) --most-cells $(ECO2_CELLS_MAX)

eco2: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/5_route.odb: $(STAMPS)/eco2.sha
	rm -rf $(ECO2_RESULTS) $(ECO2_EDIT)
	mkdir -p $(ECO2_RESULTS) $(ECO2_EDIT) $(ECO2_REPORTS)
	ln -s $(abspath $(ECO_RESULTS))/6_final.odb $(ECO2_RESULTS)/eco.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_SPARES) --write-cone $(ECO2_EDIT)/cone.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2/slack.tcl RUN_LOG_NAME_STEM=6_0_eco2_slack \
	  ECO2_CONE=$(abspath $(ECO2_EDIT))/cone.txt ECO2_SLACK=$(abspath $(ECO2_EDIT))/slack.txt
	margin=$(ECO2_SLACK_MARGIN); \
	while :; do \
	  $(ECO2_SPARES) --slack $(ECO2_EDIT)/slack.txt --slack-margin $$margin --reach $(ECO2_REACH) \
	    --patched $(ECO2_NETLIST) > $(ECO2_EDIT)/spares.log 2>&1 && break; \
	  test $$? -eq 3 || { cat $(ECO2_EDIT)/spares.log; exit 1; }; \
	  cat $(ECO2_EDIT)/spares.log; \
	  margin=$$(python3 -c 'import sys; print("%.2f" % (float(sys.argv[1]) - 0.01))' $$margin); \
	  python3 -c 'import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]) - 1e-9)' $$margin $(ECO2_LEAST_MARGIN) || \
	    { echo "no cut keeps $(ECO2_LEAST_MARGIN) ns beyond its estimates"; exit 1; }; \
	done; \
	cat $(ECO2_EDIT)/spares.log
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2/eco2.tcl RUN_LOG_NAME_STEM=6_1_eco2 \
	  ECO2_EDIT_DIR=$(abspath $(ECO2_EDIT)) ECO2_REPORT=$(abspath $(ECO2_REPORTS))/eco2.rpt \
	  ECO2_CELLS=$(ECO2_CELLS) ECO2_FILL_WINDOW=$(ECO2_FILL_WINDOW) ECO2_CELLS_MAX=$(ECO2_CELLS_MAX)
	@test -s $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_ORFS) do-finish

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_ORFS) do-gds

$(ECO2_RESULTS)/fill_nets.txt: $(ECO2_RESULTS)/6_final.odb flow/fill_nets.tcl flow/extract.tcl flow/fill.mk
	@mkdir -p $(ECO2_REPORTS)
	$(call FILL_NETS_SESSION,$(ECO2_RESULTS),eco2,$(ECO2_REPORTS)/fill_nets.log)
	@grep '^fill keep-out nets' $(ECO2_REPORTS)/fill_nets.log

$(STAMPS)/eco2-fill.sha: $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/fill_nets.txt FORCE
	$(call stamp,eco2-fill,$(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/fill_nets.txt $(FILL_INPUTS),$(FILL))

eco2-fill: $(ECO2_RESULTS)/6_final_fill.gds
$(ECO2_RESULTS)/6_final_fill.gds: $(STAMPS)/eco2-fill.sha
	@mkdir -p $(ECO2_REPORTS)
	$(FILL) --input $(ECO2_RESULTS)/6_final.gds --def $(ECO2_RESULTS)/6_final.def --keepout-nets $(ECO2_RESULTS)/fill_nets.txt \
	  --output $@ --report $(ECO2_REPORTS)/6_fill.rpt

# The revision's synthesized netlist against its RTL, then its routed
# netlist against the synthesized one, register by register, as for the
# ECO revision
eco2-equiv: $(ECO2_RESULTS)/6_final.odb
	$(EQUIV) $(TOP) $(ECO2_NETLIST) $(ECO2)/equiv $(ECO2_SYNTH)/stages $(ECO2_RTL_FILES)
	$(EQUIV_LAYOUT) $(TOP) $(ECO2_NETLIST) $(ECO2_RESULTS)/6_final.v $(ECO2)/equiv_layout

# Registers behind SRAM pins and the crossing's payload keep no reset
.PHONY: eco2-check-structure eco2-floor-reset
eco2-check-structure: $(ECO2_NETLIST)
	python3 scripts/check_structure.py $(ECO2_NETLIST)

# The ECO revision's lane bench of core resets, on this revision's sources
eco2-floor-reset: $(ECO2)/design.json
	cd $(ECO2_SRC) && python3 tests/unit/filter/lane_reset_check.py

# The structure check of the eco2 netlist, then the ECO revision's own checks
# on the metal-only database. The write-back leaves keep the ECO's flops, so
# their limit is the library's fanout of 8.
eco2-checks: eco2-check-structure $(ECO2_RESULTS)/6_final.odb
	python3 scripts/check_eco2_margin.py --summary $(ECO2_EDIT)/summary.json --derived $(ECO2_SLACK_MARGIN)
	$(ECO2_ORFS) 5_route.odb.def
	mv $(ECO2_RESULTS)/5_route.odb.def $(ECO2_RESULTS)/5_route.def
	rm -f $(ECO2_REPORTS)/5_route_summary.rpt
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_route_summary \
	  REPORT_STAGE=5_route REPORT_PARASITICS=extraction REPORT_LOGS=6_1_eco2 >/dev/null
	@test -s $(ECO2_REPORTS)/5_route_summary.rpt && cat $(ECO2_REPORTS)/5_route_summary.rpt
	$(MAKE) --no-print-directory check-route check-utilization check-clocks check-scan check-xprop CHECK_VARIANT=eco2 \
	  CHECKS=$(ECO2_CHECKS) CHECK_SOURCE=$(abspath $(ECO2_SRC)) CHECK_OVERFLOW=$(ECO2_REPORTS)/eco2.rpt \
	  CHECK_LEAF_SINKS=8 CHECK_OVERFLOW_KEY=eco2_route_overflow \
	  CHECK_FLOORPLAN_ARGS="--reserves-def $(RESULTS)/6_final.def --added-flops $$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["new_registers"]))' $(ECO_EDIT)/summary.json)"

eco2-signoff-run: $(ECO2_RESULTS)/6_final_fill.gds $(ECO2_NETLIST)
	signoff run $(ECO2_SIGNOFF) 2>&1 | tee $(BUILD)/signoff_eco2_run.log; test $${PIPESTATUS[0]} -eq 0

# Current density from revision eco2's sign-off folder
.PHONY: eco2-check-em
eco2-check-em:
	$(MAKE) --no-print-directory check-em CHECKS=$(ECO2_CHECKS) EM_SIGNOFF=$(BUILD)/signoff/$(TOP)-eco2 EM_NAME=$(TOP)-eco2 EM_REVISION=eco2
