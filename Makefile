# bifpn_neck implementation flow

DESIGN ?= bifpn_neck
BUILD ?= build/flow
THREADS ?= 4
PYTHON ?= python3

RTL_FILES ?= rtl/bifpn_pkg.sv $(filter-out rtl/bifpn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = flow/bifpn_neck.sdc
FLOW_SETUP = flow/setup.tcl $(SDC_FILE)

SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF = $(BUILD)/2_floorplan.def
PLACE_DEF = $(BUILD)/3_place.def
CTS_DEF = $(BUILD)/4_cts.def
ROUTE_DEF = $(BUILD)/5_route.def

REPORT_MODES ?= func mbist
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff

.PHONY: ci model-check ci-function ci-layout all synth floorplan place cts route check-floorplan place-timing cts-timing early clean

all: place

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

place-timing: $(BUILD)/reports/3_place.timing

cts-timing: $(BUILD)/reports/4_cts.timing

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) BUILD=$(BUILD) THREADS=$(THREADS) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(BUILD)/check_floorplan.log; exit $$status

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# Continuous integration: the README's test command
ci: model-check ci-function ci-layout

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cycle_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-function

# The floorplan check's own exit status is replaced by the gate, which accepts
# only misses listed in signoff/pending and fails on a report that did not finish.
ci-layout: $(PLACE_DEF) place-timing
	-$(MAKE) check-floorplan
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/check_floorplan.log floorplan
	$(PYTHON) scripts/ci_gate.py timing $(BUILD)/reports/3_place.timing
	$(MAKE) early
	$(MAKE) equivalence

clean:
	rm -rf $(BUILD)

include tools/flow.mk
