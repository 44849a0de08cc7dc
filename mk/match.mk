# TRACKLET MATCHER: LINT, SYNTHESIS AND OUT-OF-CONTEXT TIMING

MATCH_RTL   := rtl/common/barwing_pkg.sv $(sort $(wildcard rtl/match/*.sv))
MATCH_SEEDS ?= 1 2 3 4
MATCH_FREQ  := 120
MATCH_PNR   := $(foreach seed,$(MATCH_SEEDS),$(BUILD)/match/pnr$(seed).log)

.PHONY: match-lint match-synth match-ooc

match-lint:
	verilator --lint-only -Wall --top-module tracklet_matcher rtl/match/lint.vlt $(MATCH_RTL)

match-synth: $(BUILD)/match/m.json

$(BUILD)/match/m.json: $(MATCH_RTL)
	mkdir -p $(BUILD)/match
	yosys -q -l $(BUILD)/match/synth.log -p "read_slang $(MATCH_RTL) --top tracklet_matcher; \
	  synth_ecp5 -nowidelut -top tracklet_matcher -json $@; \
	  tee -q -o $(BUILD)/match/utilization.txt stat"

# Every seed must close at 120 MHz, a third above mclk. Seeds run two at a time.
match-ooc: $(BUILD)/match/m.json
	$(MAKE) -j2 $(MATCH_PNR)

$(BUILD)/match/pnr%.log: $(BUILD)/match/m.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $< --freq $(MATCH_FREQ) --seed $* --report $(BUILD)/match/report$*.json \
	  --log $@.partial
	mv $@.partial $@
