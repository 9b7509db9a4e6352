# Unit benches of the pointwise array and its partial-sum store
REPO := $(abspath ../../..)
RTL ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit/pw_array
SEEDS ?= 1 2 3
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

# Cell and macro models are read from the PDK where they lie.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VERILATOR_FLAGS := --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -I$(RTL)
RUN_FLAGS := +verilator+rand+reset+2

BENCHES := tb_pw_array tb_psum_buf

tb_pw_array_UNITS := bifpn_pkg clock_gate sram_dp_256x32 pw_dot_product psum_buf requant pw_array
tb_psum_buf_UNITS := clock_gate sram_dp_256x32 psum_buf

.PHONY: all $(BENCHES)
all: $(BENCHES)

define bench_rule
$(BUILD)/$(1)/V$(1): $(1).sv $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) \
	  $(MODELS) $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv) $(1).sv > $(BUILD)/$(1).build.log 2>&1 \
	  || (cat $(BUILD)/$(1).build.log; false)

$(1): $(BUILD)/$(1)/V$(1)
	@for seed in $(SEEDS); do \
	  echo "$(1) seed $$$$seed"; \
	  $(BUILD)/$(1)/V$(1) +verilator+seed+$$$$seed $(RUN_FLAGS) || exit 1; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rule,$(bench))))
