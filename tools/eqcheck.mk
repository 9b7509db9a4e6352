# Equivalence of the flow's last netlist with the RTL (tools/eqcheck.sh)

EQ_DIR ?= $(BUILD)/eq
EQ_SOURCE ?= $(PLACE_DEF)
EQ_BUDGET ?= 420

.PHONY: equivalence

equivalence: $(EQ_SOURCE) $(SYNTH_NETLIST)
	EQ_DIR=$(EQ_DIR) EQ_BUDGET=$(EQ_BUDGET) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(SYNTH_NETLIST) tools/eqcheck.sh $(EQ_SOURCE)
