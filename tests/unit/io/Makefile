# Unit benches of the register port, feature input, weight load and feature output
REPO := $(abspath ../../..)
RTL ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit/io
SEEDS ?= 1 2 3 4 5 6 7 8
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

# The clock gate cell of fout_tx is read from the PDK where it lies.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Registers start from random values, so reset must set every control register.
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -I$(RTL)
RUN_FLAGS := +verilator+rand+reset+2

BENCHES := tb_register_port tb_fin_rx tb_wgt_load tb_fout_tx

tb_register_port_UNITS := sync_bit reset_sync reg_bank ctrl_regs
tb_fin_rx_UNITS := fin_rx
tb_wgt_load_UNITS := wgt_load
tb_fout_tx_UNITS := clock_gate fout_tx
tb_fout_tx_MODELS := $(CELL_MODELS)

.PHONY: all $(BENCHES)
all: $(BENCHES)

define bench_rule
$(BUILD)/$(1)/V$(1): $(1).sv $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) \
	  $($(1)_MODELS) $(foreach unit,$($(1)_UNITS),$(RTL)/$(unit).sv) $(1).sv > $(BUILD)/$(1).build.log 2>&1 \
	  || (cat $(BUILD)/$(1).build.log; false)

$(1): $(BUILD)/$(1)/V$(1)
	@for seed in $(SEEDS); do \
	  echo "$(1) seed $$$$seed"; \
	  $(BUILD)/$(1)/V$(1) +verilator+seed+$$$$seed $(RUN_FLAGS) || exit 1; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rule,$(bench))))
