# Layer bench of row_sched and resampler with the pointwise array
REPO := $(abspath ../../..)
RTL ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit/row_sched
CASE ?= $(REPO)/tests/cases/layer_a
SEEDS ?= 1 2
VERILATOR ?= verilator
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

VERILATOR_FLAGS := --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --timescale 1ns/1ps --x-assign unique --x-initial unique -DFUNCTIONAL
RUN_FLAGS := +verilator+rand+reset+2 +case=$(CASE)

UNITS := bifpn_pkg row_sched resampler fusion_swish dw_conv pw_array pw_dot_product psum_buf requant \
  sram_sp_512x64 sram_sp_1024x64 sram_dp_256x32 clock_gate
FILES := $(foreach unit,$(UNITS),$(RTL)/$(unit).sv) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

.PHONY: all layer gaps
all: layer gaps

$(BUILD)/Vtb_row_sched: tb_row_sched.sv $(foreach unit,$(UNITS),$(RTL)/$(unit).sv)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_row_sched --Mdir $(BUILD)/obj -o ../Vtb_row_sched \
	  $(FILES) tb_row_sched.sv > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; false)

layer: $(BUILD)/Vtb_row_sched
	@for seed in $(SEEDS); do \
	  echo "tb_row_sched seed $$seed"; \
	  $(BUILD)/Vtb_row_sched +verilator+seed+$$seed $(RUN_FLAGS) || exit 1; \
	done

gaps: $(BUILD)/Vtb_row_sched
	@echo "tb_row_sched with fin_ gaps"
	@$(BUILD)/Vtb_row_sched +verilator+seed+3 $(RUN_FLAGS) +fin_gaps=30
