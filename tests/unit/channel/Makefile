# ============================================================================
# Makefile : channel, timer, sample tree and read chain unit tests
# ============================================================================
# make -C tests/unit/channel              every case below
# make -C tests/unit/channel lint         Verilator lint of the channel RTL
# make -C tests/unit/channel run CHANNELS=14 SEED=3 EPOCHS=28 LONG=0 RESET=0

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/channel
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS     ?= 4

CHANNELS ?= 12
SEED     ?= 1
EPOCHS   ?= 28
LONG     ?= 0
RESET    ?= 0
BREAK    ?=

RTL := $(addprefix $(ROOT)/rtl/, \
  vtd_epoch_timer.sv vtd_sample_tree.sv vtd_read_scheduler.sv vtd_channel.sv \
  vtd_nco_carrier.sv vtd_nco_code.sv vtd_gold_code.sv vtd_correlator_bank.sv \
  vtd_dump_packer.sv vtd_history_port.sv vtd_sram.sv vtd_clock_gate.sv vtd_reset_sync.sv)
MODELS := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
  $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CASE := $(BUILD)/case_c$(CHANNELS)_s$(SEED)_l$(LONG)
SIM  := $(BUILD)/sim_c$(CHANNELS)/Vchannel_group_tb

.PHONY: all lint run
all: lint
	$(MAKE) run CHANNELS=12 SEED=1
	$(MAKE) run CHANNELS=14 SEED=2
	$(MAKE) run CHANNELS=5 SEED=3
	$(MAKE) run CHANNELS=12 SEED=4 EPOCHS=3 LONG=160000
	$(MAKE) run CHANNELS=12 SEED=5 RESET=6

lint:
	verilator --lint-only -Wall -DFUNCTIONAL kit_waivers.vlt --top-module vtd_channel $(RTL) $(MODELS)
	for top in vtd_epoch_timer vtd_sample_tree vtd_read_scheduler; do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) $(MODELS) kit_waivers.vlt -DFUNCTIONAL || exit 1; \
	done

$(SIM): channel_group_tb.sv $(RTL)
	mkdir -p $(dir $@)
	verilator --binary --timing -j $(JOBS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module channel_group_tb -GCHANNELS=$(CHANNELS) --Mdir $(dir $@) \
	  channel_group_tb.sv $(RTL) $(MODELS) > $(dir $@)build.log 2>&1

$(CASE)/case.txt: make_case.py $(ROOT)/model/channel.py
	python3 make_case.py --channels $(CHANNELS) --seed $(SEED) --epochs $(EPOCHS) \
	  --long-epoch $(LONG) --out $(CASE)

run: $(SIM) $(CASE)/case.txt
	$(SIM) +case=$(CASE) $$(cat $(CASE)/case.txt) +seed=$(SEED) +reset_strobe=$(RESET) $(if $(BREAK),+break=$(BREAK))
