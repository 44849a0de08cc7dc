CONTROL_OUT  := $(BUILD)/control
CONTROL_PKG  := rtl/common/barwing_pkg.sv
CONTROL_CDC  := $(filter-out $(CONTROL_PKG),$(sort $(wildcard rtl/common/*.sv)))
CONTROL_RTL  := $(sort $(wildcard rtl/control/*.sv))
OUTPUT_RTL   := $(sort $(wildcard rtl/output/*.sv))
CONTROL_LINT := verilator --lint-only -Wall rtl/control/lint.vlt $(CONTROL_PKG) $(CONTROL_CDC)

.PHONY: control-lint control-ooc
lint: control-lint

control-lint:
	$(CONTROL_LINT) --top-module cdc_fifo
	$(CONTROL_LINT) --top-module settings_port
	$(CONTROL_LINT) --top-module pulse_sync
	$(CONTROL_LINT) --top-module reset_sync
	$(CONTROL_LINT) $(CONTROL_RTL) --top-module register_bus
	$(CONTROL_LINT) $(OUTPUT_RTL) --top-module output_framer

# Out-of-context timing of the framer and lanes at a third above wclk.
control-ooc:
	mkdir -p $(CONTROL_OUT)/ooc
	yosys -q -l $(CONTROL_OUT)/ooc/yosys.log -p "read_slang $(CONTROL_PKG) $(CONTROL_CDC) $(OUTPUT_RTL) --top output_framer; \
	  synth_ecp5 -nowidelut -top output_framer -json $(CONTROL_OUT)/ooc/output_framer.json; \
	  tee -q -o $(CONTROL_OUT)/ooc/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(CONTROL_OUT)/ooc/output_framer.json --freq 133 \
	  --report $(CONTROL_OUT)/ooc/report.json --log $(CONTROL_OUT)/ooc/nextpnr.log --quiet
