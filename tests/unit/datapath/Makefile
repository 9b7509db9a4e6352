# Unit benches of fusion_swish and dw_conv
REPO := $(abspath ../../..)
RTL ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit/datapath
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator

# Registers start from random values, so the benches must not depend on reset of datapath registers.
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique
RUN_FLAGS := +verilator+rand+reset+2

BENCHES := tb_fusion_swish tb_dw_conv

tb_fusion_swish_UNITS := fusion_swish
tb_dw_conv_UNITS := dw_conv

.PHONY: all $(BENCHES)
all: $(BENCHES)

define bench_rule
$(BUILD)/$(1)/V$(1): $(1).sv $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) \
	  $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv) $(1).sv > $(BUILD)/$(1).build.log 2>&1 \
	  || (cat $(BUILD)/$(1).build.log; false)

$(1): $(BUILD)/$(1)/V$(1)
	@for seed in $(SEEDS); do \
	  echo "$(1) seed $$$$seed"; \
	  $(BUILD)/$(1)/V$(1) +verilator+seed+$$$$seed $(RUN_FLAGS) || exit 1; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rule,$(bench))))
