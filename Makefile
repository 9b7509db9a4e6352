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
ECO_DEF = $(BUILD)/5_eco.def
CLOSE1_DEF = $(BUILD)/5_close1.def
CLOSE_DEF = $(BUILD)/5_close.def
FINAL_DEF = $(BUILD)/6_final.def
GDS = $(BUILD)/$(DESIGN).gds
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# ECO on the routed database of the frozen flow (eco/): the patches of eco/
# applied to a copy of rtl/, tb/ and tests/, their synthesis, and the layout
# changed from 5_close.def by eco/eco.tcl, then filled as the flow fills
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(DESIGN).v
ECO_ROUTED_DEF = $(ECO_BUILD)/5_eco.def
ECO_FINAL_DEF = $(ECO_BUILD)/6_final.def
ECO_GDS = $(ECO_BUILD)/$(DESIGN).gds
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml

# Routing goes on past global-route overflow and ends detailed routing after
# ROUTE_TIME_LIMIT seconds, so that a congested layout still reaches a GDS.
ROUTE_ALLOW_CONGESTION ?= 1
ROUTE_TIME_LIMIT ?= 1800

REPORT_MODES ?= func mbist
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff

.PHONY: ci model-check ci-function ci-layout ci-eco-function ci-eco all synth floorplan place cts route eco close final gds views signoff signoff-frozen check-layout current-density macro-pin-timing check-floorplan place-timing cts-timing final-timing early clean eco-src eco-synth eco-layout eco-timing eco-check-layout eco-current-density eco-macro-pin-timing eco-views

all: gds eco-layout

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

eco: $(ECO_DEF)

close: $(CLOSE_DEF)

final: $(FINAL_DEF)

gds: $(GDS)

# GDS of a final DEF: the merged layout, then its Activ fill
%/$(DESIGN).gds: %/6_final.def scripts/def2gds.py scripts/activ_fill.py
	$(PYTHON_KLAYOUT) scripts/def2gds.py $< $*/$(DESIGN).merged.gds > $*/gds.log 2>&1 || { tail -20 $*/gds.log; exit 1; }
	$(PYTHON_KLAYOUT) scripts/activ_fill.py $*/$(DESIGN).merged.gds $< $@ >> $*/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $*/gds.log; exit 1; }
	rm -f $*/$(DESIGN).merged.gds

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard tests/unit/*/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO_SYNTH_NETLIST)

eco-layout: $(ECO_GDS)

place-timing: $(BUILD)/reports/3_place.timing

cts-timing: $(BUILD)/reports/4_cts.timing

final-timing: $(BUILD)/reports/6_final.timing

eco-timing: $(ECO_BUILD)/reports/6_final.timing

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) BUILD=$(BUILD) THREADS=$(THREADS) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(BUILD)/check_floorplan.log; exit $$status

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# Own checks of a final layout: decap, spares, utilization and keep-out
# ($(call check_layout_run,DEF,FOLDER))
check_layout_run = CHECK_DEF=$(1) BUILD=$(2) THREADS=$(THREADS) openroad -exit -no_init scripts/check_layout.tcl \
	  > $(2)/check_layout.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(2)/check_layout.log; exit $$status

check-layout: $(FINAL_DEF)
	$(call check_layout_run,$(FINAL_DEF),$(BUILD))

eco-check-layout: $(ECO_FINAL_DEF)
	$(call check_layout_run,$(ECO_FINAL_DEF),$(ECO_BUILD))

# Grid current density from the per-segment currents of a whole sign-off run's IR analysis
# ($(call current_density_run,DEF,IR_FOLDER,FOLDER))
current_density_run = $(PYTHON) scripts/current_density.py $(1) $(2) > $(3)/current_density.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(3)/current_density.log || tail -5 $(3)/current_density.log; exit $$status

current-density: $(FINAL_DEF)
	$(call current_density_run,$(FINAL_DEF),$(SIGNOFF_OUT)/$(DESIGN)/ir,$(BUILD))

eco-current-density: $(ECO_FINAL_DEF)
	$(call current_density_run,$(ECO_FINAL_DEF),$(SIGNOFF_OUT)/$(DESIGN)_eco/ir,$(ECO_BUILD))

# Setup and hold at the SRAM pins (design review DR-6), on the parasitics of the whole sign-off run
# ($(call macro_pin_timing_run,DEF,SIGNOFF_FOLDER,FOLDER))
macro_pin_timing_run = status=0; \
	for mode in func mbist; do for corner in slow fast; do \
	  spef=$(2)/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  CHECK_DEF=$(1) SPEF=$$spef SIGNOFF_MODE=$$mode CORNER=$$corner THREADS=$(THREADS) \
	    openroad -exit -no_init scripts/macro_pin_timing.tcl > $(3)/macro_pin_timing.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(3)/macro_pin_timing.$$mode.$$corner.log | grep -v 'macro pin timing'; \
	done; done; exit $$status

macro-pin-timing: $(FINAL_DEF)
	$(call macro_pin_timing_run,$(FINAL_DEF),$(SIGNOFF_OUT)/$(DESIGN),$(BUILD))

eco-macro-pin-timing: $(ECO_FINAL_DEF)
	$(call macro_pin_timing_run,$(ECO_FINAL_DEF),$(SIGNOFF_OUT)/$(DESIGN)_eco,$(ECO_BUILD))

# Hand-off views: a timing model for each mode and corner, the constraints of each
# mode; abstract, parasitics and netlist once. func goes first, since its sessions
# write the extraction that the other modes read, and the folder is emptied
# first, so that no mode reads the extraction of an earlier layout.
VIEW_MODES ?= func shift capture

# ($(call views_run,FOLDER))
views_run = rm -rf $(1)/views; \
	for mode in func $(filter-out func,$(VIEW_MODES)); do for corner in slow fast; do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call pnr_run,$(1)) flow/views.tcl > $(1)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(1)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done

views: $(FINAL_DEF) flow/views.tcl
	$(call views_run,$(BUILD))

eco-views: $(ECO_FINAL_DEF) flow/views.tcl
	$(call views_run,$(ECO_BUILD))

# The whole sign-off of the hand-off layout (the ECO's), then the project's own
# checks of it; signoff-frozen does the same for the frozen layout. Every step
# runs, and the target fails if any of them failed.
signoff: $(ECO_GDS) $(ECO_SYNTH_NETLIST) eco-src
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN)_eco || status=1; \
	$(MAKE) eco-check-layout || status=1; \
	$(MAKE) eco-current-density || status=1; \
	$(MAKE) scan-sim DEF=$(ECO_FINAL_DEF) SCAN_BUILD=$(ECO_BUILD)/scan || status=1; \
	$(MAKE) eco-macro-pin-timing || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	exit $$status

signoff-frozen: $(GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) current-density || status=1; \
	$(MAKE) scan-sim DEF=$(FINAL_DEF) SCAN_BUILD=$(BUILD)/scan || status=1; \
	$(MAKE) macro-pin-timing || status=1; \
	exit $$status

# Continuous integration: the README's test command
ci: model-check ci-function ci-layout ci-eco-function ci-eco

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cycle_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# The exit status of the floorplan, layout and equivalence checks is replaced by
# the gate, which accepts only misses listed in signoff/pending and fails on a
# report that did not finish.
ci-layout: $(PLACE_DEF) place-timing
	-$(MAKE) check-floorplan
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/check_floorplan.log floorplan
	$(PYTHON) scripts/ci_gate.py timing $(BUILD)/reports/3_place.timing
	$(MAKE) early
	$(MAKE) gds final-timing
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/reports/5_eco.checks route
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/reports/5_close1.checks route
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/reports/5_close.checks route
	-$(MAKE) check-layout
	$(PYTHON) scripts/ci_gate.py checks $(BUILD)/check_layout.log layout
	$(PYTHON) scripts/ci_gate.py timing $(BUILD)/reports/6_final.timing
	-$(MAKE) equivalence EQ_SOURCE=$(FINAL_DEF)
	$(PYTHON) scripts/ci_gate.py checks $(EQ_DIR)/checks equivalence

# The ECO: its sources and bench, and, once the frozen layout is built, its
# layout with the same gates (pending rows 'eco.*')
ci-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco-function

ci-eco: ci-layout eco-src
	$(MAKE) eco-synth eco-layout eco-timing
	$(PYTHON) scripts/ci_gate.py checks $(ECO_BUILD)/reports/5_eco.checks eco.route
	-$(MAKE) eco-check-layout
	$(PYTHON) scripts/ci_gate.py checks $(ECO_BUILD)/check_layout.log eco.layout
	$(PYTHON) scripts/ci_gate.py timing $(ECO_BUILD)/reports/6_final.timing eco.timing
	-$(MAKE) eco-equivalence
	$(PYTHON) scripts/ci_gate.py checks $(ECO_BUILD)/eq/checks eco.equivalence

clean:
	rm -rf $(BUILD)

include tools/flow.mk
include scripts/scan.mk
