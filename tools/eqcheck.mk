# Equivalence of the flow's last netlist with the RTL (tools/eqcheck.sh)

EQ_DIR ?= $(BUILD)/eq
EQ_SOURCE ?= $(PLACE_DEF)
EQ_BUDGET ?= 420

.PHONY: equivalence eco-equivalence

equivalence: $(EQ_SOURCE) $(SYNTH_NETLIST)
	EQ_DIR=$(EQ_DIR) EQ_BUDGET=$(EQ_BUDGET) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(SYNTH_NETLIST) tools/eqcheck.sh $(EQ_SOURCE)

# The ECO's final netlist against the patched copy of the RTL
eco-equivalence: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST)
	EQ_DIR=$(ECO_BUILD)/eq EQ_BUDGET=$(EQ_BUDGET) THREADS=$(THREADS) PYTHON=$(PYTHON) DESIGN_JSON=eco/design.json \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) tools/eqcheck.sh $(ECO_FINAL_DEF)
