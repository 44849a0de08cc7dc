BUFFER_OUT := $(BUILD)/buffer
BUFFER_SOURCES := rtl/common/barwing_pkg.sv rtl/buffer/buffer_manager.sv
BUFFER_SEEDS ?= 1 2 3 4
BUFFER_FREQ := 167
BUFFER_PNR := $(foreach seed,$(BUFFER_SEEDS),$(BUFFER_OUT)/pnr$(seed).log)

.PHONY: buffer-lint buffer-synth buffer-ooc

buffer-lint:
	verilator --lint-only -Wall rtl/buffer/lint.vlt rtl/common/barwing_pkg.sv \
	  rtl/buffer/buffer_manager.sv --top-module buffer_manager
	verilator --lint-only -Wall rtl/buffer/lint.vlt tb/prims/ODDRX1F.v rtl/buffer/sram_phy.sv \
	  --top-module sram_phy

buffer-synth: $(BUFFER_OUT)/bm.json

$(BUFFER_OUT)/bm.json: $(BUFFER_SOURCES)
	mkdir -p $(BUFFER_OUT)
	yosys -q -l $(BUFFER_OUT)/yosys.log -p "read_slang $(BUFFER_SOURCES) --top buffer_manager; \
	  synth_ecp5 -nowidelut -top buffer_manager -json $@; \
	  tee -q -o $(BUFFER_OUT)/utilization.txt stat"

# The committed seed is the first. It and at least one other must close at
# 167 MHz, a third above sclk. Seeds run two at a time, and a seed that fails
# leaves no log without the .partial suffix.
buffer-ooc: $(BUFFER_OUT)/bm.json
	rm -f $(BUFFER_PNR) $(addsuffix .partial,$(BUFFER_PNR))
	-$(MAKE) -k -j2 $(BUFFER_PNR)
	for seed in $(BUFFER_SEEDS); do \
	  log=$(BUFFER_OUT)/pnr$$seed.log; test -f $$log || log=$$log.partial; \
	  echo "seed $$seed: $$(grep -h 'Max frequency for clock' $$log | tail -n 1)"; \
	done
	test -f $(word 1,$(BUFFER_PNR))
	ls $(wordlist 2,4,$(BUFFER_PNR)) 2>/dev/null | grep -q .

$(BUFFER_OUT)/pnr%.log: $(BUFFER_OUT)/bm.json
	rm -f $@.partial
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $< --freq $(BUFFER_FREQ) --seed $* --report $(BUFFER_OUT)/report$*.json \
	  --log $@.partial
	mv $@.partial $@
