# ============================================================================
# Makefile : synthesis, layout and checks of potteryl_vtd
# ============================================================================
SHELL     := /bin/bash
TOP       := potteryl_vtd
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD     := build
STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
RESULTS   := $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
NETLIST   := $(SYNTH_DIR)/$(TOP).v
PLACED    := $(RESULTS)/3_place
SIGNOFF   := signoff/$(TOP).toml

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/potteryl_vtd_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk OPENROAD_EXE=$(PNR) \
         WORK_HOME=$(CURDIR)/$(BUILD)/flow SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)

.PHONY: all synth floorplan place def early check-floorplan check-structure bench-four-state equiv picture signoff-ci clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha
endef

SYNTH_INPUTS     = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.mk tools/tools.mk \
                   flow/outline.tcl flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.sha flow/place.mk flow/scan_stitch.tcl

$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(RTL_FILES))
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NORTH_BANKS))
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH) $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(PLACED).odb
$(PLACED).odb: $(STAMPS)/place.sha
	$(ORFS) do-place

# Views of the placed database for sign-off and the equivalence check
def: $(PLACED).def
$(PLACED).def: $(PLACED).odb
	$(ORFS) 3_place.odb.def 3_place.odb.v
	mv $(RESULTS)/3_place.odb.def $(PLACED).def
	mv $(RESULTS)/3_place.odb.v $(PLACED).v

picture: $(BUILD)/flow/$(TOP)_placed.png
$(BUILD)/flow/$(TOP)_placed.png: $(PLACED).def flow/picture.tcl
	DEF_FILE=$(PLACED).def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Small copy of the placed picture for the README
doc-picture: $(PLACED).def flow/picture.tcl
	DEF_FILE=$(PLACED).def IMAGE_FILE=$(CURDIR)/doc/images/$(TOP)_placed.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py --def $(PLACED).def --config flow/config.mk

# Every bench run in the four-state simulator
bench-four-state:
	$(BENCH_SIM) $(BUILD)/bench_four_state

# Registers behind SRAM pins and the crossing's payload keep no reset
check-structure: $(NETLIST)
	python3 scripts/check_structure.py $(NETLIST)

early: $(PLACED).def
	signoff run $(SIGNOFF) --early $(PLACED).def

equiv: $(PLACED).def
	$(EQUIV) $(TOP) $(PLACED).v $(BUILD)/equiv $(SYNTH_DIR)/stages $(RTL_FILES)

signoff-ci:
	signoff run $(SIGNOFF) --only lock,design,bench

clean:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/objects $(BUILD)/flow/reports \
	       $(SYNTH_DIR) $(STAMPS) $(BUILD)/equiv
