BUFFER_OUT := $(BUILD)/buffer
BUFFER_SOURCES := rtl/common/barwing_pkg.sv rtl/buffer/buffer_manager.sv rtl/buffer/sram_phy.sv

.PHONY: buffer-lint buffer-ooc

buffer-lint:
	verilator --lint-only -Wall rtl/buffer/lint.vlt rtl/common/barwing_pkg.sv \
	  rtl/buffer/buffer_manager.sv --top-module buffer_manager
	verilator --lint-only -Wall rtl/buffer/sram_phy.sv --top-module sram_phy

buffer-ooc:
	mkdir -p $(BUFFER_OUT)
	yosys -q -l $(BUFFER_OUT)/yosys.log -p "read_slang $(BUFFER_SOURCES) --top buffer_manager; \
	  synth_ecp5 -nowidelut -top buffer_manager -json $(BUFFER_OUT)/bm.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(BUFFER_OUT)/bm.json --freq 167 --log $(BUFFER_OUT)/nextpnr.log
