# Scan chain report and shift simulation, on the placed DEF unless DEF is given

SCAN_BUILD ?= build/scan
DEF ?= $(or $(BUILD),build/flow)/3_place.def
SCAN_CHAINS = $(SCAN_BUILD)/chains.txt

# The netlist for the simulation is written from DEF, unless SCAN_NETLIST names another
SCAN_NETLIST_FROM_DEF = $(SCAN_BUILD)/bifpn_neck_scan.v
SCAN_NETLIST ?= $(SCAN_NETLIST_FROM_DEF)

.PHONY: scan-chains scan-sim

scan-chains:
	@mkdir -p $(SCAN_BUILD)
	CHECK_DEF=$(DEF) CHAIN_FILE=$(SCAN_CHAINS) NETLIST=$(SCAN_NETLIST_FROM_DEF) THREADS=$(or $(THREADS),4) \
	  openroad -exit -no_init scripts/scan_chains.tcl > $(SCAN_BUILD)/scan_chains.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|chain)' $(SCAN_BUILD)/scan_chains.log; \
	  if ! grep -q -E '^(PASS|FAIL) scan chains' $(SCAN_BUILD)/scan_chains.log; then \
	    tail -5 $(SCAN_BUILD)/scan_chains.log; echo "FAIL scan-chains: the report stopped before its verdict"; status=1; \
	  fi; exit $$status

scan-sim: scan-chains
	SCAN_SIM_BUILD=$(SCAN_BUILD)/sim tools/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS)
