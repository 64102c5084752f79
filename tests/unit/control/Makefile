# ============================================================================
# Makefile : discriminator, output and control unit tests
# ============================================================================
# make -C tests/unit/control              lint and every case below
# make -C tests/unit/control disc CHANNELS=14 SEED=3 LATENCY=32 TRAFFIC=30

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/control
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS     ?= 4

CHANNELS ?= 12
SEED     ?= 1
PASSES   ?= 80
LATENCY  ?= 28
TRAFFIC  ?= 0

VERILATE := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

DISC_RTL := $(addprefix $(ROOT)/rtl/, \
  vtd_discriminator.sv vtd_divider.sv vtd_cordic.sv vtd_read_scheduler.sv)
OUTPUT_RTL := $(addprefix $(ROOT)/rtl/, \
  vtd_loop_outputs.sv vtd_meas_fifo.sv vtd_skid_buffer.sv)
CONTROL_RTL := $(addprefix $(ROOT)/rtl/, \
  vtd_control.sv vtd_apb_slave.sv vtd_core_regs.sv vtd_sync.sv vtd_reset_sync.sv)
OWN_RTL := $(DISC_RTL) $(OUTPUT_RTL) $(CONTROL_RTL)

TOP_RTL := $(wildcard $(ROOT)/rtl/*.sv)
MODELS  := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

DISC_CASE := $(BUILD)/disc_c$(CHANNELS)_s$(SEED)
DISC_SIM  := $(BUILD)/disc_sim_c$(CHANNELS)/Vdisc_tb
OUTPUT_SIM  := $(BUILD)/outputs_sim_c$(CHANNELS)/Voutputs_tb
CONTROL_SIM := $(BUILD)/control_sim_c$(CHANNELS)/Vcontrol_tb
TOP_SIM     := $(BUILD)/top_sim_c$(CHANNELS)/Vtop_tb
TOP_OUT     := $(BUILD)/top_c$(CHANNELS)
GATE_SIM    := $(BUILD)/gate_sim_c$(CHANNELS)/Vgate_tb

.PHONY: all lint lint-top disc outputs control top gates
.PHONY: strobe strobe-broadcast strobe-closure strobe-rearm strobe-overrun
.PHONY: strobe-reload strobe-queue strobe-locks
all: lint
	$(MAKE) disc CHANNELS=12 SEED=1 LATENCY=28 TRAFFIC=0
	$(MAKE) disc CHANNELS=12 SEED=2 LATENCY=2 TRAFFIC=40
	$(MAKE) disc CHANNELS=14 SEED=3 LATENCY=32 TRAFFIC=20
	$(MAKE) disc CHANNELS=5 SEED=4 LATENCY=14 TRAFFIC=60
	$(MAKE) outputs CHANNELS=12 SEED=1
	$(MAKE) outputs CHANNELS=14 SEED=2
	$(MAKE) outputs CHANNELS=5 SEED=3
	$(MAKE) control CHANNELS=12 SEED=1
	$(MAKE) control CHANNELS=5 SEED=2
	$(MAKE) control CHANNELS=14 SEED=3
	$(MAKE) top CHANNELS=12
	$(MAKE) gates CHANNELS=5
	$(MAKE) strobe CHANNELS=5
	$(MAKE) strobe CHANNELS=14

lint:
	for channels in 5 12 14; do \
	  for top in vtd_discriminator vtd_loop_outputs vtd_control; do \
	    verilator --lint-only -Wall --top-module $$top -GCHANNELS=$$channels $(OWN_RTL) || exit 1; \
	  done; \
	done

lint-top:
	for channels in 5 12 14; do \
	  verilator --lint-only -Wall -DFUNCTIONAL $(ROOT)/tests/unit/channel/kit_waivers.vlt \
	    --top-module potteryl_vtd -GCHANNELS=$$channels $(TOP_RTL) $(MODELS) || exit 1; \
	done

$(DISC_SIM): disc_tb.sv $(DISC_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module disc_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  disc_tb.sv $(DISC_RTL) > $(dir $@)build.log 2>&1

$(DISC_CASE)/case.txt: make_disc_case.py $(ROOT)/model/discriminator.py
	python3 make_disc_case.py --channels $(CHANNELS) --seed $(SEED) --passes $(PASSES) --out $(DISC_CASE)

disc: $(DISC_SIM) $(DISC_CASE)/case.txt
	$(DISC_SIM) +case=$(DISC_CASE) $$(cat $(DISC_CASE)/case.txt) +latency=$(LATENCY) \
	  +traffic=$(TRAFFIC) +verilator+seed+$(SEED) +verilator+rand+reset+2

$(OUTPUT_SIM): outputs_tb.sv $(OUTPUT_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module outputs_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  outputs_tb.sv $(OUTPUT_RTL) > $(dir $@)build.log 2>&1

outputs: $(OUTPUT_SIM)
	$(OUTPUT_SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2

$(CONTROL_SIM): control_tb.sv $(CONTROL_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module control_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  control_tb.sv $(CONTROL_RTL) > $(dir $@)build.log 2>&1

control: $(CONTROL_SIM)
	$(CONTROL_SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2

$(TOP_SIM): top_tb.sv $(TOP_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) -DFUNCTIONAL --top-module top_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  top_tb.sv $(TOP_RTL) $(MODELS) > $(dir $@)build.log 2>&1

top: $(TOP_SIM)
	mkdir -p $(TOP_OUT)
	$(TOP_SIM) +out=$(TOP_OUT) +verilator+seed+1
	python3 check_top.py --channels $(CHANNELS) --dir $(TOP_OUT)

$(GATE_SIM): gate_tb.sv $(TOP_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) -DFUNCTIONAL --top-module gate_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  gate_tb.sv $(TOP_RTL) $(MODELS) > $(dir $@)build.log 2>&1

gates: $(GATE_SIM)
	$(GATE_SIM) +verilator+seed+1

# ============================================================================
# Broadcasts, loop closures and runs around the epoch strobe
# ============================================================================
# make -C tests/unit/control strobe-closure CHANNELS=14

STROBE_SIM := $(BUILD)/strobe_sim_c$(CHANNELS)/Vstrobe_tb
STROBE_OUT := $(BUILD)/strobe_c$(CHANNELS)

$(STROBE_SIM): strobe_tb.sv $(TOP_RTL)
	mkdir -p $(dir $@)
	$(VERILATE) -DFUNCTIONAL --top-module strobe_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  strobe_tb.sv $(TOP_RTL) $(MODELS) > $(dir $@)build.log 2>&1

strobe: strobe-broadcast strobe-closure strobe-rearm strobe-overrun strobe-reload strobe-queue \
  strobe-locks

strobe-broadcast strobe-closure strobe-rearm strobe-reload strobe-queue strobe-locks: \
  strobe-%: $(STROBE_SIM)
	mkdir -p $(STROBE_OUT)
	$(STROBE_SIM) +scenario=$* +out=$(STROBE_OUT)/$*.txt
	python3 check_strobe.py $(STROBE_OUT)/$*.txt

# The reference run keeps the long epoch, and the overrun run must match it
strobe-overrun: $(STROBE_SIM)
	mkdir -p $(STROBE_OUT)
	$(STROBE_SIM) +scenario=overrun +short=0 +out=$(STROBE_OUT)/overrun_reference.txt
	$(STROBE_SIM) +scenario=overrun +short=1 +out=$(STROBE_OUT)/overrun.txt
	python3 check_strobe.py $(STROBE_OUT)/overrun.txt --reference $(STROBE_OUT)/overrun_reference.txt
