# RELEASE: EVERY FULL-SIZE RESULT FROM COMMITTED FILES

RELEASE_CASES  := basic dr1_edges lost_links full_load settings_change pulled_cable
COVERAGE_DIR   := $(BUILD)/coverage
NETLIST_DIR    := $(BUILD)/netlist
ECP5_SIM       := $(shell yosys-config --datdir)/ecp5/cells_sim.v

.PHONY: release release-pnr release-reports release-coverage release-netlist release-icarus

release:
	$(MAKE) ci
	$(MAKE) model-figures model
	$(MAKE) release-pnr
	$(MAKE) release-reports bitstream
	$(MAKE) release-coverage release-netlist release-icarus

release-pnr: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

release-reports:
	$(MAKE) report-timing-seeds report-picture report-crossings

# Line coverage of the RTL over every top-level case.
release-coverage:
	$(MAKE) tbtop-build TBTOP_DIR=$(COVERAGE_DIR) TBTOP_DEFINES=--coverage-line
	rm -f $(COVERAGE_DIR)/*.dat
	for name in $(RELEASE_CASES); do \
	  (cd $(COVERAGE_DIR) && ./verilator/tb_top +case=$(CURDIR)/tests/cases/$$name \
	    +verilator+coverage+file+$$name.dat > $$name.log 2>&1); \
	  grep '^tb_top: ' $(COVERAGE_DIR)/$$name.log; \
	done
	verilator_coverage --write-info $(COVERAGE_DIR)/coverage.info $(COVERAGE_DIR)/*.dat
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/coverage.info --prefix rtl/ --minimum 90 \
	  | tee $(COVERAGE_DIR)/summary.md

# Smoke test of the synthesised netlist with the vendor cell models.
release-netlist: synth
	mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $(NETLIST); write_verilog -noattr $(NETLIST_DIR)/barwing_netlist.v"
	$(MAKE) tbtop-run CASE=basic TBTOP_DIR=$(NETLIST_DIR) \
	  TBTOP_DUT="$(NETLIST_DIR)/barwing_netlist.v $(ECP5_SIM) $(TBTOP_PRIMS) tb/netlist/MULT18X18D.v" \
	  TBTOP_DEFINES="-Wno-fatal -I$(dir $(ECP5_SIM))"

# Four-state run: no unknown control output after reset.
release-icarus:
	$(MAKE) tbtop-icarus CASE=basic
