# Unit benches of the memory wrappers, clock and reset cells and the memory test
REPO := $(abspath ../../..)
RTL ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit/wrappers
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The macro files select their plain behavioural core with FUNCTIONAL, and the cell
# library is read with -v so only the instantiated cells are elaborated.
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --timescale 1ns/1ps --x-assign unique --x-initial unique -DFUNCTIONAL
RUN_FLAGS := +verilator+rand+reset+2

SP_FILES := $(RTL)/sram_sp_512x64.sv $(RTL)/sram_sp_1024x64.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DP_FILES := $(RTL)/sram_dp_256x32.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CLOCK_FILES := $(RTL)/clock_gate.sv $(RTL)/clock_mux.sv $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv \
  -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v
MBIST_FILES := $(RTL)/mbist_ctrl.sv $(SP_FILES) $(DP_FILES)

BENCHES := tb_sram_sp512 tb_sram_sp1024 tb_sram_dp tb_clock_reset tb_mbist_ctrl

.PHONY: all faults $(BENCHES)
all: $(BENCHES) faults

# Builds
$(BUILD)/tb_sram_sp512/Vtb: tb_sram_sp.sv $(RTL)/sram_sp_512x64.sv $(RTL)/sram_sp_1024x64.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -GDEPTH=512 --top-module tb_sram_sp --Mdir $(@D) -o Vtb \
	  tb_sram_sp.sv $(SP_FILES) > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)

$(BUILD)/tb_sram_sp1024/Vtb: tb_sram_sp.sv $(RTL)/sram_sp_512x64.sv $(RTL)/sram_sp_1024x64.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -GDEPTH=1024 --top-module tb_sram_sp --Mdir $(@D) -o Vtb \
	  tb_sram_sp.sv $(SP_FILES) > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)

$(BUILD)/tb_sram_dp/Vtb: tb_sram_dp.sv $(RTL)/sram_dp_256x32.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_sram_dp --Mdir $(@D) -o Vtb \
	  tb_sram_dp.sv $(DP_FILES) > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)

$(BUILD)/tb_clock_reset/Vtb: tb_clock_reset.sv $(RTL)/clock_gate.sv $(RTL)/clock_mux.sv $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_clock_reset --Mdir $(@D) -o Vtb \
	  tb_clock_reset.sv $(CLOCK_FILES) > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)

$(BUILD)/tb_mbist_ctrl/Vtb: tb_mbist_ctrl.sv $(RTL)/mbist_ctrl.sv $(RTL)/sram_sp_512x64.sv $(RTL)/sram_sp_1024x64.sv $(RTL)/sram_dp_256x32.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_mbist_ctrl --Mdir $(@D) -o Vtb \
	  tb_mbist_ctrl.sv $(MBIST_FILES) > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)

# Passing runs
WRAPPER_BENCHES := tb_sram_sp512 tb_sram_sp1024 tb_sram_dp tb_clock_reset

$(WRAPPER_BENCHES): %: $(BUILD)/%/Vtb
	@for seed in $(SEEDS); do \
	  echo "$@ seed $$seed"; \
	  $(BUILD)/$@/Vtb +verilator+seed+$$seed $(RUN_FLAGS) > $(BUILD)/$@.seed$$seed.log 2>&1 \
	    || (cat $(BUILD)/$@.seed$$seed.log; exit 1) || exit 1; \
	  grep -h "PASSED" $(BUILD)/$@.seed$$seed.log; \
	done

# The memory test must pass on good memories and report each injected fault
MBIST_CASES := none stuck_bit,expect_fail stuck_high,expect_fail late_err,expect_fail

tb_mbist_ctrl: $(BUILD)/tb_mbist_ctrl/Vtb
	@for case in $(MBIST_CASES); do \
	  plusargs=$$(echo "+$$case" | sed 's/,/ +/g'); \
	  echo "$@ $$plusargs"; \
	  $(BUILD)/$@/Vtb $$plusargs $(RUN_FLAGS) > $(BUILD)/$@.$$case.log 2>&1 \
	    || (cat $(BUILD)/$@.$$case.log; exit 1) || exit 1; \
	  grep -h "cycles\|PASSED" $(BUILD)/$@.$$case.log; \
	done

# Each fault must make its bench fail
FAULTS := tb_sram_sp512:stuck_bit tb_sram_sp512:bad_bist tb_sram_sp1024:stuck_bit \
  tb_sram_dp:stuck_bit tb_sram_dp:collide tb_clock_reset:no_latch tb_clock_reset:one_stage \
  tb_mbist_ctrl:stuck_bit tb_mbist_ctrl:stuck_high tb_mbist_ctrl:late_err \
  tb_mbist_ctrl:stuck_bit,expect_fail,mask_err

faults: $(foreach bench,$(BENCHES),$(BUILD)/$(bench)/Vtb)
	@for fault in $(FAULTS); do \
	  bench=$${fault%%:*}; \
	  plusargs=$$(echo "+$${fault#*:}" | sed 's/,/ +/g'); \
	  if $(BUILD)/$$bench/Vtb $$plusargs $(RUN_FLAGS) > $(BUILD)/$$bench.fault.log 2>&1; then \
	    echo "$$bench $$plusargs: not detected"; \
	    exit 1; \
	  fi; \
	  echo "$$bench $$plusargs: detected"; \
	done
