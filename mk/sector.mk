# LINT AND OUT-OF-CONTEXT TIMING OF THE CLUSTERERS, ROUTERS, FRAME TIMER AND MERGERS

SECTOR_OUT     := $(BUILD)/sector
SECTOR_FILES   := rtl/common/barwing_pkg.sv rtl/cluster/centroid.sv rtl/cluster/clusterer.sv \
                  rtl/sector/router.sv rtl/sector/hybrid_path.sv rtl/sector/frame_timer.sv \
                  rtl/sector/merger.sv rtl/sector/sector_path.sv
SECTOR_TOPS    := centroid clusterer router hybrid_path frame_timer merger sector_path
SECTOR_OOC     := hybrid_path sector_path

.PHONY: sector-lint sector-ooc

sector-lint:
	for top in $(SECTOR_TOPS); do \
	  verilator --lint-only -Wall rtl/sector/sector.vlt $(SECTOR_FILES) --top-module $$top || exit 1; \
	done

sector-ooc: $(addprefix sector-ooc-,$(SECTOR_OOC))

sector-ooc-%:
	mkdir -p $(SECTOR_OUT)/ooc/$*
	yosys -q -l $(SECTOR_OUT)/ooc/$*/yosys.log \
	  -p "read_slang $(SECTOR_FILES) --top $*; synth_ecp5 -nowidelut -top $* \
	      -json $(SECTOR_OUT)/ooc/$*/$*.json; tee -q -o $(SECTOR_OUT)/ooc/$*/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(SECTOR_OUT)/ooc/$*/$*.json --freq 133 --threads 1 \
	  --log $(SECTOR_OUT)/ooc/$*/nextpnr.log --quiet
	grep -E 'Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' $(SECTOR_OUT)/ooc/$*/nextpnr.log
