# Tool commands for the Makefile's stages

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $(@D)/cells_by_module.rpt > $(@D)/units.rpt

# Layout stages, each from the database of the one before
pnr_run = BUILD=$(1) THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) PNR_OPTIONS=tools/pnr_options.tcl \
  $(PNR_TOOL) -exit
PNR_RUN = $(call pnr_run,$(BUILD))

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
	@mkdir -p $(@D)
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }

$(PLACE_DEF): $(FLOORPLAN_DEF) $(FLOW_SETUP) flow/place.tcl flow/scan.tcl
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }

$(CTS_DEF): $(PLACE_DEF) $(FLOW_SETUP) flow/cts.tcl
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }

$(ROUTE_DEF): $(CTS_DEF) $(FLOW_SETUP) flow/route.tcl flow/spares.tcl
	ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	  $(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }

$(ECO_DEF): $(ROUTE_DEF) $(FLOW_SETUP) flow/eco.tcl flow/eco_steps.tcl
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }

# The closing ECO in two passes, the second from the first one's database
$(CLOSE1_DEF): $(ECO_DEF) $(FLOW_SETUP) flow/close.tcl flow/eco_steps.tcl
	CLOSE_PASS=1 CLOSE_INPUT=5_eco CLOSE_OUTPUT=5_close1 ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	  $(PNR_RUN) flow/close.tcl > $(BUILD)/close1.log 2>&1 || { tail -30 $(BUILD)/close1.log; exit 1; }

$(CLOSE_DEF): $(CLOSE1_DEF) $(FLOW_SETUP) flow/close.tcl flow/eco_steps.tcl
	CLOSE_PASS=2 CLOSE_INPUT=5_close1 CLOSE_OUTPUT=5_close ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	  $(PNR_RUN) flow/close.tcl > $(BUILD)/close.log 2>&1 || { tail -30 $(BUILD)/close.log; exit 1; }

$(FINAL_DEF): $(CLOSE_DEF) $(FLOW_SETUP) flow/finish.tcl flow/fill.json
	STAGE_DEF=$(CLOSE_DEF) $(PNR_RUN) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -30 $(BUILD)/finish.log; exit 1; }

# Timing of one stage in each sign-off mode
stage_timing = @mkdir -p $(@D); \
	for mode in $(REPORT_MODES); do \
	  STAGE_DEF=$< REPORT_MODE=$$mode $(call pnr_run,$(1)) flow/report.tcl > $(@D)/$*.$$mode.log 2>&1 \
	    || { tail -30 $(@D)/$*.$$mode.log; exit 1; }; \
	done; \
	cat $(foreach mode,$(REPORT_MODES),$(@D)/$*.$(mode).summary) > $@

$(BUILD)/reports/%.timing: $(BUILD)/%.def $(FLOW_SETUP) flow/report.tcl
	$(call stage_timing,$(BUILD))

# ECO on the frozen layout: synthesis of the patched copy of the RTL, the change
# of the routed database, its fill, and its timing
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched $(SDC_FILE) tools/synth.tcl
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl $(@D) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $(@D)/cells_by_module.rpt > $(@D)/units.rpt

$(ECO_ROUTED_DEF): $(CLOSE_DEF) $(ROUTE_DEF) $(FLOW_SETUP) flow/eco_steps.tcl eco/eco.tcl eco/room.tcl
	@mkdir -p $(@D)
	ECO_BUILD=$(ECO_BUILD) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(PNR_RUN) eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }

$(ECO_FINAL_DEF): $(ECO_ROUTED_DEF) $(FLOW_SETUP) flow/finish.tcl flow/fill.json
	STAGE_DEF=$(ECO_ROUTED_DEF) $(call pnr_run,$(ECO_BUILD)) flow/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }

$(ECO_BUILD)/reports/%.timing: $(ECO_BUILD)/%.def $(FLOW_SETUP) flow/report.tcl
	$(call stage_timing,$(ECO_BUILD))
include tools/eqcheck.mk
