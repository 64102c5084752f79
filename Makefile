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
REPORTS   := $(BUILD)/flow/reports/ihp-sg13g2/$(TOP)/base
HANDOFF   := $(BUILD)/handoff
SIGNOFF   := signoff/$(TOP).toml

include tools/tools.mk
include tools/layout.mk
include flow/fill.mk

# Python packages of requirements.txt, checked before any stage
PACKAGES_MISSING := $(shell python3 scripts/check_packages.py requirements.txt 2>&1)
ifneq ($(.SHELLSTATUS),0)
  $(error Python packages missing: $(PACKAGES_MISSING) (install: python3 -m pip install -r requirements.txt))
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/potteryl_vtd_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk OPENROAD_EXE=$(PNR) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
         WORK_HOME=$(CURDIR)/$(BUILD)/flow SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)

.PHONY: all synth floorplan place def early check-floorplan check-structure bench-four-state bench-random-start equiv picture signoff-ci clean FORCE \
        cts grt route final gds handoff lef lib netlist spef sdc place-summary picture-routed picture-congestion \
        check-route check-utilization check-clocks check-scan check-xprop signoff signoff-run equiv-routed crossings picture-band
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content, never on new dates. The
# tool commands enter as text, so that a new simulation variable in the tool
# include reruns no layout stage.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha
endef

SYNTH_INPUTS     = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.mk flow/repair_targets.tcl \
                   flow/outline.tcl flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.sha flow/place.mk flow/after_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/lane_regions.tcl flow/lane_release.tcl
CTS_INPUTS       = $(STAMPS)/place.sha flow/cts.mk flow/grt.mk flow/clock_leaves.tcl flow/cts.tcl flow/clock_current.tcl flow/scan_tree.tcl \
                   flow/groups.tcl tools/layout.mk
GRT_INPUTS       = $(STAMPS)/cts.sha flow/grt.mk flow/global_route.tcl flow/clock_rule.tcl
ROUTE_INPUTS     = $(STAMPS)/grt.sha flow/route.mk flow/route_vias.tcl flow/clock_vias.tcl flow/clock_current.tcl flow/clock_rule.tcl

$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(RTL_FILES) $(SYNTH) $(SYNTH_ENV))
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NORTH_BANKS) $(PNR))
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),$(LANE_REGIONS))
$(STAMPS)/cts.sha: $(PLACED).odb FORCE
	$(call stamp,cts,$(CTS_INPUTS))
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_INPUTS))
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS))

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

# Small copy of the routed picture for the README
doc-picture-routed: $(RESULTS)/6_final.def flow/picture.tcl
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/images/$(TOP)_routed.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# The routed clock nets of the base revision, for the README
doc-picture-clock: $(RESULTS)/6_final.def flow/clock_picture.tcl
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/images/$(TOP)_clock.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_picture.tcl

# A 60 x 36 um window of the filled base GDS on Metal2, wires and fill
doc-picture-fill: $(RESULTS)/6_final_fill.gds flow/fill_picture.py
	python3 flow/fill_picture.py --gds $(RESULTS)/6_final_fill.gds \
	  --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --window 1150 640 1210 676 \
	  --layers 10/0 10/22 --out $(CURDIR)/doc/images/$(TOP)_fill.png

# The filter band of the placed layout, with the registers of the lanes and
# of the logic they share in colour, for the run records
BAND_FLOOR ?= 740
picture-band: $(PLACED).def flow/band_picture.tcl
	DEF_FILE=$(PLACED).def IMAGE_FILE=$(CURDIR)/doc/images/$(TOP)_band.png BAND_FLOOR=$(BAND_FLOOR) IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/band_picture.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# Each stage writes its database, a DEF of it and a summary of its timing in
# both modes at every corner, with its size and routing figures.
define summary
	rm -f $(REPORTS)/$(1)_summary.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_summary \
	  REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) REPORT_LOGS="$(3)" >/dev/null
	@test -s $(REPORTS)/$(1)_summary.rpt && cat $(REPORTS)/$(1)_summary.rpt
endef
define stage_records
	$(ORFS) $(1).odb.def
	mv $(RESULTS)/$(1).odb.def $(RESULTS)/$(1).def
	$(call summary,$(1),$(2),$(3))
endef

place-summary: $(PLACED).odb
	$(call summary,3_place,placement,3_3_place_gp 3_4_place_resized 3_5_place_dp)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(call stage_records,4_cts,placement,4_1_cts)

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-grt
	$(call stage_records,5_1_grt,global_routing,5_1_grt)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_records,5_route,extraction,5_2_route 5_3_fillcell)

# Final database, DEF, netlist and parasitics
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill is drawn into a copy of the routed GDS and never enters the database,
# so each revision's fill is drawn again around its own wires.
.PHONY: fill eco-fill eco2-fill

# Clock and setup-critical nets of a revision, which fill keeps further
# from (1: results folder, 2: flow variant, 3: log)
FILL_NETS_SESSION = $(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/fill_nets.tcl \
  VIEW_DB=$(abspath $(1))/6_final.odb VIEW_CORNER=slow VIEW_SPEF=$(abspath $(1))/fill_nets_slow.spef \
  FILL_EXTRACT=$(CURDIR)/flow/extract.tcl FILL_SDC=$(CURDIR)/$(FUNC_SDC) FILL_CRITICAL_SLACK=$(FILL_CRITICAL_SLACK) \
  FILL_NETS=$(abspath $(1))/fill_nets.txt RUN_LOG_NAME_STEM=fill_nets > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(RESULTS)/fill_nets.txt: $(RESULTS)/6_final.odb flow/fill_nets.tcl flow/extract.tcl flow/fill.mk
	@mkdir -p $(REPORTS)
	$(call FILL_NETS_SESSION,$(RESULTS),base,$(REPORTS)/fill_nets.log)
	@grep '^fill keep-out nets' $(REPORTS)/fill_nets.log

$(STAMPS)/fill.sha: $(RESULTS)/6_final.gds $(RESULTS)/fill_nets.txt FORCE
	$(call stamp,fill,$(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/fill_nets.txt $(FILL_INPUTS),$(FILL))

fill: $(RESULTS)/6_final_fill.gds
$(RESULTS)/6_final_fill.gds: $(STAMPS)/fill.sha
	@mkdir -p $(REPORTS)
	$(FILL) --input $(RESULTS)/6_final.gds --def $(RESULTS)/6_final.def --keepout-nets $(RESULTS)/fill_nets.txt \
	  --output $@ --report $(REPORTS)/6_fill.rpt

# ----------------------------------------------------------------------------
# Pictures of the routed layout and of the congestion
# ----------------------------------------------------------------------------
picture-routed: $(BUILD)/flow/$(TOP)_routed.png
$(BUILD)/flow/$(TOP)_routed.png: $(RESULTS)/6_final.odb flow/picture.tcl
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# The congestion map comes from the viewer's own global route of the
# clocked design, with the flow's layers and capacities
picture-congestion: $(BUILD)/flow/$(TOP)_congestion.png
$(BUILD)/flow/$(TOP)_congestion.png: $(RESULTS)/5_1_grt.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion_picture DEF_FILE=$(abspath $(RESULTS)/5_1_grt.def) \
	  REPORT_FILE=$(abspath $(REPORTS)/congestion_picture.rpt) IMAGE_FILE=$(abspath $@) >/dev/null
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# REVISION picks the routed layout that the views come from: base is built
# above, eco is the covariance-floor ECO's and eco2 the metal-only ECO's on
# top of it, which ECO_RESULTS and ECO2_RESULTS hold with the same file
# names. Each revision's views go to a folder of its own.
REVISION     ?= base
ECO_RESULTS  ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco
ECO2_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco2
ifeq ($(filter base eco eco2,$(REVISION)),)
  $(error REVISION must be base, eco or eco2, not '$(REVISION)')
endif
RESULTS_base  = $(RESULTS)
RESULTS_eco   = $(ECO_RESULTS)
RESULTS_eco2  = $(ECO2_RESULTS)
VIEW_RESULTS  = $(RESULTS_$(REVISION))
VIEW_DIR      = $(HANDOFF)/$(REVISION)
VIEW_WORK     = $(BUILD)/views/$(REVISION)
VIEW_CORNERS := slow typ fast
VIEW_SDC      = $(VIEW_WORK)/views.sdc

# Every view is made in a layout session of its own, one corner at a time
VIEW_SESSION  = $(ORFS) run VIEW_DB=$(abspath $(VIEW_RESULTS))/6_final.odb VIEW_DIR=$(abspath $(VIEW_DIR))
VIEW_LOG      = RUN_LOG_NAME_STEM=handoff_$(REVISION)

.PHONY: handoff-eco handoff-eco2 check-views

handoff: $(VIEW_DIR)/$(TOP).gds lef lib netlist spef sdc check-views

handoff-eco:
	$(MAKE) --no-print-directory handoff REVISION=eco

handoff-eco2:
	$(MAKE) --no-print-directory handoff REVISION=eco2

$(VIEW_DIR)/$(TOP).gds: $(VIEW_RESULTS)/6_final_fill.gds
	@mkdir -p $(@D)
	cp $< $@

lef: $(VIEW_DIR)/$(TOP).lef
$(VIEW_DIR)/$(TOP).lef: $(VIEW_RESULTS)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW=lef $(VIEW_LOG)_lef >/dev/null
	@test -s $@

# Parasitics of each corner: maximum RC at slow, nominal at typ, minimum at
# fast, with the GDS's metal fill as grounded wires
$(VIEW_WORK)/fill_shapes.txt: $(VIEW_RESULTS)/6_final_fill.gds scripts/fill_timing.py
	@mkdir -p $(@D)
	python3 scripts/fill_timing.py fill --gds $< --out $@

spef: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_RESULTS)/6_final.odb $(VIEW_WORK)/fill_shapes.txt flow/extract.tcl flow/fill_shapes.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl VIEW_CORNER=$* VIEW_SPEF=$(abspath $@) \
	  VIEW_FILL_SHAPES=$(abspath $(VIEW_WORK))/fill_shapes.txt $(VIEW_LOG)_spef_$* >/dev/null
	@test -s $@

# Timing views from the constraints without the port driver
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

lib: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_RESULTS)/6_final.odb $(VIEW_SDC) flow/views.tcl
	rm -f $@
	$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW=lib CORNERS=$* VIEW_SPEF=$(abspath $<) \
	  VIEW_SDC=$(abspath $(VIEW_SDC)) $(VIEW_LOG)_lib_$* >/dev/null
	@test -s $@

netlist: $(VIEW_DIR)/$(TOP).v
$(VIEW_DIR)/$(TOP).v: $(VIEW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

sdc: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc
$(VIEW_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The abstract and the three timing views read back together: every pin of
# the abstract in each view, and one clock-to-output arc of each interface
# growing from the fast corner to the slow one. Then every arc of each
# timing view against the routed block's own timing at that corner, from the
# same database, parasitics and constraints, one corner a session.
VIEW_ARCS_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/routed_$(corner).txt)

check-views: lef lib
	@mkdir -p $(VIEW_WORK)
	rm -f $(VIEW_WORK)/arcs.rpt $(VIEW_ARCS_FILES)
	$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/check_views.tcl VIEW_CHECK_DIR=$(abspath $(VIEW_WORK)) \
	  $(VIEW_LOG)_check > $(VIEW_WORK)/check_views.log 2>&1 || { grep -E 'FAIL|Error' $(VIEW_WORK)/check_views.log; exit 1; }
	@cat $(VIEW_WORK)/arcs.rpt
	@grep '^views read back' $(VIEW_WORK)/check_views.log
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/$(VIEW_ARCS) CORNERS=$$corner VIEW_SPEF=$(abspath $(VIEW_DIR))/$(TOP)_$$corner.spef \
	    VIEW_SDC=$(abspath $(VIEW_SDC)) VIEW_ARCS_OUT=$(abspath $(VIEW_WORK))/routed_$$corner.txt \
	    $(VIEW_LOG)_arcs_$$corner > $(VIEW_WORK)/routed_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/compare_views.py --detail $(VIEW_WORK)/view_arcs.tsv \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEW_DIR)/$(TOP)_$(corner).lib,$(VIEW_WORK)/routed_$(corner).txt)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py --def $(PLACED).def --config flow/config.mk

# Every bench run in the four-state simulator
bench-four-state:
	$(BENCH_SIM) $(BUILD)/bench_four_state

# The runs that reset the block, from random register values and all ones
RANDOM_START_RUNS   := reset_alone reset_min reset_memory workload
RANDOM_START_STATES := 1 2 3 ones

bench-random-start:
	$(RANDOM_START_SIM) $(BUILD)/bench_random_start "$(RANDOM_START_STATES)" $(RANDOM_START_RUNS)

# Registers behind SRAM pins and the crossing's payload keep no reset
check-structure: $(NETLIST)
	python3 scripts/check_structure.py $(NETLIST)

early: $(PLACED).def
	signoff run $(SIGNOFF) --early $(PLACED).def

equiv: $(PLACED).def
	$(EQUIV) $(TOP) $(PLACED).v $(BUILD)/equiv $(SYNTH_DIR)/stages $(RTL_FILES)

# The routed netlist against the RTL
# The routed netlist is proved equal to the placed one register by register,
# and the placed one to the RTL by equiv, so the two together prove the
# routed netlist equal to the RTL.
equiv-routed: equiv $(RESULTS)/6_final.odb
	$(EQUIV_NETLISTS) $(TOP) $(PLACED).v $(RESULTS)/6_final.v $(BUILD)/equiv_routed

signoff-ci:
	signoff run $(SIGNOFF) --only lock,design,bench

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------
# Each check reads the layout under CHECK_WORK and writes under CHECKS, so a
# copy of a finished layout can be checked while the flow's folder is in use.
# CHECK_VARIANT names the flow variant (base or eco), CHECK_SOURCE the
# source tree whose RTL the four-state check runs and CHECK_OVERFLOW the
# report that holds the global route overflow. A miss that
# signoff/pending lists under the check's key counts as open.
CHECK_WORK     ?= $(BUILD)/flow
CHECKS         ?= $(BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_VARIANT  ?= base
CHECK_SOURCE   ?= $(CURDIR)
CHECK_RESULTS   = $(CHECK_WORK)/results/ihp-sg13g2/$(TOP)/$(CHECK_VARIANT)
CHECK_REPORTS   = $(CHECK_WORK)/reports/ihp-sg13g2/$(TOP)/$(CHECK_VARIANT)
CHECK_OVERFLOW ?= $(CHECK_REPORTS)/5_1_grt_summary.rpt
CHECK_OVERFLOW_KEY ?= route_overflow
# Item keys of the final floorplan check, such as final_floorplan_eco.spare_reach
CHECK_ITEMS     = final_floorplan$(if $(filter base,$(CHECK_VARIANT)),,_$(CHECK_VARIANT))
# The base keeps two sinks of each write-back leaf free for the ECO's flops
CHECK_LEAF_SINKS = $(if $(filter eco,$(CHECK_VARIANT)),8,6)
TYP_LIB        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MODES          := func shift
SIGNOFF_CHECKS := check-structure check-route check-utilization check-clocks check-scan check-xprop
OPEN_IF_LISTED  = || python3 scripts/pending.py

SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            OPENROAD_EXE=$(PNR) WORK_HOME=$(abspath $(CHECK_WORK)) NUM_CORES=$(CHECK_THREADS) run

# Routed stage: slack in both modes at both corners, router DRC, global-route
# overflow, unrouted nets and unconstrained endpoints
check-route: $(CHECK_RESULTS)/5_route.odb
	@mkdir -p $(CHECKS)/route
	for mode in $(MODES); do \
	  $(SESSION) RUN_SCRIPT=$(CURDIR)/$(ENDPOINT_REPORT) RUN_LOG_NAME_STEM=endpoints_$$mode CORNERS=slow \
	    CHECK_DB=$(abspath $<) CHECK_SDC=$(CURDIR)/constraints/$(TOP)_$$mode.sdc > $(CHECKS)/route/endpoints_$$mode.log 2>&1; \
	done
	python3 scripts/check_route.py --summary $(CHECK_REPORTS)/5_route_summary.rpt \
	  --grt-summary $(CHECK_OVERFLOW) --drc $(CHECK_REPORTS)/5_route_drc.rpt \
	  --def $(CHECK_RESULTS)/5_route.def --config $(SIGNOFF) --overflow-key $(CHECK_OVERFLOW_KEY) \
	  $(foreach mode,$(MODES),--endpoints $(mode)=$(CHECKS)/route/endpoints_$(mode).log)

# Floorplan, utilization after SRAMs and halos, and chains of the final layout
check-utilization: $(CHECK_RESULTS)/6_final.odb
	python3 scripts/check_floorplan.py --def $(CHECK_RESULTS)/6_final.def --config flow/config.mk $(CHECK_FLOORPLAN_ARGS) \
	  --items $(CHECK_ITEMS)

# Insertion delay and skew of both clocks at both corners, the clock leaves
# of the lanes' write-back registers and the lead of each SRAM clock pin
# over the registers that take its read data
check-clocks: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)/clocks
	for corner in slow fast; do \
	  rm -f $(CHECKS)/clocks/$$corner.txt; \
	  $(SESSION) RUN_SCRIPT=$(CURDIR)/$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$$corner CORNERS=$$corner \
	    CLOCK_DB=$(abspath $<) CLOCK_SPEF=$(abspath $(CHECK_RESULTS)/6_final.spef) CLOCK_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CLOCK_OUT=$(abspath $(CHECKS))/clocks/$$corner.txt > $(CHECKS)/clocks/$$corner.log 2>&1; \
	done
	python3 scripts/check_clocks.py --report $(CHECKS)/clocks/slow.txt --report $(CHECKS)/clocks/fast.txt \
	  --sdc constraints/$(TOP)_func.sdc --sdc constraints/$(TOP)_shift.sdc --leaf-sinks $(CHECK_LEAF_SINKS)

# Chains traced through the final netlist, then shifted in simulation
check-scan: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --netlist $(CHECK_RESULTS)/6_final.v --liberty $(TYP_LIB) --config flow/config.mk \
	  --out $(CHECKS)/scan/chains.json $(OPEN_IF_LISTED) scan_chains
	SIM_THREADS=$(CHECK_THREADS) $(SCAN_SIM) $(CHECKS)/scan/chains.json $(CHECK_RESULTS)/6_final.v $(CHECKS)/scan \
	  $(OPEN_IF_LISTED) scan_shift

# Control outputs known after both resets, from an unknown start, in the
# RTL and the final netlist
check-xprop: $(CHECK_RESULTS)/6_final.odb
	(cd $(CHECK_SOURCE) && SIM_THREADS=$(CHECK_THREADS) $(XPROP_SIM) $(abspath $(CHECKS))/xprop) \
	  $(OPEN_IF_LISTED) xprop_rtl
	SIM_THREADS=$(CHECK_THREADS) $(XPROP_SIM) $(CHECKS)/xprop $(CHECK_RESULTS)/6_final.v $(OPEN_IF_LISTED) xprop_netlist

# Register groups that cross into and out of the FMA lanes: bits, distance
# between the groups' centroids, and the logic and wire time of the worst
# path at the slow corner on the final layout
crossings: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)/crossings
	python3 scripts/lane_nets.py --def $(CHECK_RESULTS)/6_final.def --config flow/config.mk \
	  --crossings $(CHECKS)/crossings/groups.txt > $(CHECKS)/crossings/lane_nets.txt
	$(SESSION) RUN_SCRIPT=$(CURDIR)/flow/crossings.tcl RUN_LOG_NAME_STEM=crossings CORNERS=slow \
	  CHECK_DB=$(abspath $<) CHECK_SPEF=$(abspath $(CHECK_RESULTS)/6_final.spef) CHECK_SDC=$(CURDIR)/$(FUNC_SDC) \
	  CROSSINGS=$(abspath $(CHECKS))/crossings/groups.txt CROSSINGS_OUT=$(abspath $(CHECKS))/crossings/times.txt \
	  > $(CHECKS)/crossings/session.log 2>&1
	@! grep -E 'missing|unconstrained' $(CHECKS)/crossings/times.txt
	@cat $(CHECKS)/crossings/times.txt

# Current density of the supply grid and of every routed net, from one
# revision's sign-off folder: the grid's currents of its IR check, and each
# net's load, edge and workload activity from its layout, parasitics with
# fill and activity. EM_SCALE_LIMIT below 1 tightens every limit.
EM_SIGNOFF     ?= $(BUILD)/signoff/$(TOP)
EM_NAME        ?= $(TOP)
EM_REVISION    ?= base
EM_FILL        ?= $(BUILD)/fill_timing/$(EM_REVISION)
EM_SCALE_LIMIT ?= 1
EM_EXPLAIN     ?=
STDCELL_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME      := RM_IHPSG13_1P_256x32_c2_bm_bist
EM_SLOW_LIBS   := $(STDCELL_REF)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_REF)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
EM_FAST_LIBS   := $(STDCELL_REF)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_REF)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# The net loads come from the extraction with fill, so the revision's
# fill-timing must have run first
.PHONY: check-em
check-em:
	@test -s $(EM_FILL)/slow_1p08V_125C_extracted.spef && test -s $(EM_FILL)/fast_1p32V_m40C_extracted.spef \
	  || { echo "current density: no parasitics with fill in $(EM_FILL); run the revision's fill-timing first"; exit 1; }
	@mkdir -p $(CHECKS)/em
	rm -f $(CHECKS)/em/nets.tsv $(CHECKS)/em/pins.tsv
	EM_DB=$(EM_SIGNOFF)/layout/final.odb EM_PARASITICS=$(EM_FILL) EM_ACTIVITY=$(EM_SIGNOFF)/activity/activity.tcl \
	  EM_SLOW_LIBS="$(EM_SLOW_LIBS)" EM_FAST_LIBS="$(EM_FAST_LIBS)" EM_SDC=$(CURDIR)/$(FUNC_SDC) \
	  EM_OUT=$(CHECKS)/em/nets.tsv EM_PINS=$(CHECKS)/em/pins.tsv \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit flow/em_nets.tcl > $(CHECKS)/em/nets.log 2>&1 || \
	  { grep -E '^(Error|EM )' $(CHECKS)/em/nets.log; exit 1; }
	@grep '^EM ' $(CHECKS)/em/nets.log
	python3 scripts/check_em.py --name $(EM_NAME) --tech-lef $(STDCELL_REF)/lef/sg13g2_tech.lef \
	  --macro-lef $(SRAM_REF)/lef/$(SRAM_NAME).lef --cell-lef $(STDCELL_REF)/lef/sg13g2_stdcell.lef \
	  --cell-lef $(SRAM_REF)/lef/$(SRAM_NAME).lef --def $(EM_SIGNOFF)/layout/final.def --ir $(EM_SIGNOFF)/ir \
	  --nets $(CHECKS)/em/nets.tsv --pins $(CHECKS)/em/pins.tsv --scale-limit $(EM_SCALE_LIMIT) \
	  $(foreach net,$(EM_EXPLAIN),--explain $(net)) --report $(CHECKS)/em/em.rpt

# ----------------------------------------------------------------------------
# Timing with fill
# ----------------------------------------------------------------------------
# Fill lives in the GDS alone, so the sign-off extraction never sees it. A
# revision is extracted again with its fill as grounded wires, with the
# sign-off's rules, and both modes are timed again at both corners from the
# sign-off's own layout and parasitics; the sign-off run of the revision
# comes first. The bound variants add to every net the most capacitance that
# fill at its spacing can add. FILL_TIMING_SPACING takes LAYER=UM where the
# bound is to assume more than 0.42 um.
FILL_TIMING_REVISION ?= base
FILL_TIMING_NAME      = $(TOP)$(if $(filter base,$(FILL_TIMING_REVISION)),,-$(FILL_TIMING_REVISION))
FILL_TIMING_WORK      = $(BUILD)/fill_timing/$(FILL_TIMING_REVISION)
FILL_TIMING_SIGNOFF  ?= $(BUILD)/signoff/$(FILL_TIMING_NAME)
FILL_TIMING_GDS      ?= $(RESULTS_$(FILL_TIMING_REVISION))/6_final_fill.gds
FILL_TIMING_SPACING  ?=
FILL_TIMING_THREADS  ?= 4
FILL_TIMING_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FILL_TIMING_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_LIBS_slow_1p08V_125C := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FILL_TIMING_LIBS_fast_1p32V_m40C := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
comma         := ,
FILL_TIMING_SESSIONS  = $(foreach mode,$(MODES),$(foreach corner,$(FILL_TIMING_CORNERS),$(mode):$(corner)))
FILL_TIMING_VARIANTS  = bound bound_clock extracted extracted_clock

.PHONY: fill-timing eco-fill-timing eco2-fill-timing

fill-timing:
	@test -s $(FILL_TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef && test -s $(FILL_TIMING_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  || { echo "fill timing: no sign-off parasitics in $(FILL_TIMING_SIGNOFF); run the revision's sign-off first"; exit 1; }
	@test -s $(FILL_TIMING_GDS) || { echo "fill timing: no filled GDS $(FILL_TIMING_GDS)"; exit 1; }
	@mkdir -p $(FILL_TIMING_WORK)
	rm -f $(FILL_TIMING_WORK)/*.spef $(FILL_TIMING_WORK)/*.txt $(FILL_TIMING_WORK)/*.json
	python3 scripts/fill_timing.py parasitics --rules $(FILL_TIMING_RULES) --def $(FILL_TIMING_SIGNOFF)/layout/final.def \
	  $(foreach corner,$(FILL_TIMING_CORNERS),--spef $(corner)=$(FILL_TIMING_SIGNOFF)/parasitics/$(corner).spef) \
	  $(foreach layer,$(FILL_TIMING_SPACING),--spacing $(layer)) --out-dir $(FILL_TIMING_WORK)
	python3 scripts/fill_timing.py fill --gds $(FILL_TIMING_GDS) --out $(FILL_TIMING_WORK)/fill_shapes.txt
	FILL_DB=$(abspath $(FILL_TIMING_SIGNOFF))/layout/final.odb FILL_TECH_LEF=$(FILL_TIMING_TECH_LEF) FILL_RULES=$(FILL_TIMING_RULES) \
	  FILL_SHAPES=$(abspath $(FILL_TIMING_WORK))/fill_shapes.txt FILL_SPEF=$(abspath $(FILL_TIMING_WORK))/nominal_fill.spef \
	  openroad -no_splash -no_init -threads $(FILL_TIMING_THREADS) -exit $(CURDIR)/flow/fill_extract.tcl > $(FILL_TIMING_WORK)/extract.log 2>&1
	python3 scripts/fill_timing.py extracted --fill-spef $(FILL_TIMING_WORK)/nominal_fill.spef --def $(FILL_TIMING_SIGNOFF)/layout/final.def \
	  $(foreach corner,$(FILL_TIMING_CORNERS),--spef $(corner)=$(FILL_TIMING_SIGNOFF)/parasitics/$(corner).spef) --out-dir $(FILL_TIMING_WORK)
	@failed=0; pids=""; \
	for session in $(FILL_TIMING_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  case $$corner in slow*) libs="$(FILL_TIMING_LIBS_slow_1p08V_125C)";; *) libs="$(FILL_TIMING_LIBS_fast_1p32V_m40C)";; esac; \
	  spefs="signoff $(abspath $(FILL_TIMING_SIGNOFF))/parasitics/$$corner.spef"; \
	  for variant in $(FILL_TIMING_VARIANTS); do spefs="$$spefs $$variant $(abspath $(FILL_TIMING_WORK))/$${corner}_$$variant.spef"; done; \
	  FILL_LIBS="$$libs" FILL_DB=$(abspath $(FILL_TIMING_SIGNOFF))/layout/final.odb FILL_ROOT=$(CURDIR) FILL_SPEFS="$$spefs" \
	  FILL_SDC=$(CURDIR)/constraints/$(TOP)_$$mode.sdc FILL_OUT=$(abspath $(FILL_TIMING_WORK))/$$mode.$$corner.txt \
	  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/flow/fill_timing.tcl > $(FILL_TIMING_WORK)/$$mode.$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { echo "fill timing: a timing session failed, see $(FILL_TIMING_WORK)/*.log"; exit 1; }
	python3 scripts/fill_timing.py report --summary $(FILL_TIMING_WORK)/summary.json --revision $(FILL_TIMING_REVISION) \
	  --extracted $(FILL_TIMING_WORK)/extracted.json --fill-gds $(FILL_TIMING_GDS) \
	  $(foreach session,$(FILL_TIMING_SESSIONS),--session $(subst :,$(comma),$(session)),$(FILL_TIMING_WORK)/$(subst :,.,$(session)).txt,$(FILL_TIMING_SIGNOFF)/timing/$(subst :,/,$(session))/sta.tsv) \
	  --out $(FILL_TIMING_WORK)/report.txt

eco-fill-timing:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_REVISION=eco

eco2-fill-timing:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_REVISION=eco2

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The layout to GDS, the own checks and the sign-off command, then the ECO
# revision and revision eco2 with theirs and their own equivalence proofs. A
# serial make runs them in the order listed, so each revision's fill-timing
# comes ahead of its check-em, which reads the parasitics with fill. SIGNOFF
# OPEN passes, as does an own miss that signoff/pending lists; make -k
# signoff carries on past a failed step.
signoff: $(SIGNOFF_CHECKS) signoff-run fill-timing check-em \
         eco-checks eco-equiv eco-signoff-run eco-fill-timing eco-check-em \
         eco2-checks eco2-equiv eco2-signoff-run eco2-fill-timing eco2-check-em
	@echo "sign-off: the command and every own check passed, or their misses are listed in signoff/pending"

signoff-run: $(RESULTS)/6_final_fill.gds $(NETLIST)
	signoff run $(SIGNOFF) 2>&1 | tee $(BUILD)/signoff_run.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Covariance floor ECO
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Code step revision eco2
# ----------------------------------------------------------------------------
include eco2/eco2.mk

clean:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/objects $(BUILD)/flow/reports \
	       $(SYNTH_DIR) $(STAMPS) $(BUILD)/equiv $(HANDOFF) $(BUILD)/views $(BUILD)/checks $(BUILD)/eco $(BUILD)/eco2

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------
# The target fails unless every proof passes and every control fails. The
# hashes of the RTL files that were proved are written beside the logs.
.PHONY: prove-mutants
prove-mutants:
	bash tests/formal/prove_mutants.sh $(BUILD)/formal/mutants
