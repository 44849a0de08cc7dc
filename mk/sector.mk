# LINT AND OUT-OF-CONTEXT TIMING OF THE CLUSTERERS, ROUTERS, FRAME TIMER AND MERGERS

SECTOR_OUT     := $(BUILD)/sector
SECTOR_FILES   := rtl/common/barwing_pkg.sv rtl/cluster/centroid.sv rtl/cluster/clusterer.sv \
                  rtl/sector/router.sv rtl/sector/hybrid_path.sv rtl/sector/frame_timer.sv \
                  rtl/sector/merger.sv rtl/sector/sector_path.sv
SECTOR_TOPS    := centroid clusterer router hybrid_path frame_timer merger sector_path
SECTOR_UNITS   := clusterer router frame_timer merger
SECTOR_OOC     := hybrid_path sector_path
SECTOR_SEED    ?= 1
SECTOR_PLACER  ?= static

.PHONY: sector-lint sector-ooc sector-stat

sector-lint:
	for top in $(SECTOR_TOPS); do \
	  verilator --lint-only -Wall rtl/sector/sector.vlt $(SECTOR_FILES) --top-module $$top || exit 1; \
	done

# Cell counts of each unit synthesized alone
sector-stat: $(addprefix $(SECTOR_OUT)/stat/,$(addsuffix .txt,$(SECTOR_UNITS)))
	grep -H -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$$' $^

$(SECTOR_OUT)/stat/%.txt: $(SECTOR_FILES)
	mkdir -p $(SECTOR_OUT)/stat
	yosys -q -p "read_slang $(SECTOR_FILES) --top $*; synth_ecp5 -nowidelut -top $*; \
	             tee -q -o $@ stat"

sector-ooc: $(addprefix sector-ooc-,$(SECTOR_OOC))

$(SECTOR_OUT)/ooc/%.json: $(SECTOR_FILES)
	mkdir -p $(SECTOR_OUT)/ooc
	yosys -q -l $(SECTOR_OUT)/ooc/$*.yosys.log \
	  -p "read_slang $(SECTOR_FILES) --top $*; synth_ecp5 -nowidelut -top $* -json $@; \
	      tee -q -o $(SECTOR_OUT)/ooc/$*.stat.txt stat"

# A failed timing check still prints its figures before make stops.
sector-ooc-%: $(SECTOR_OUT)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer $(SECTOR_PLACER) \
	  --json $< --freq 133 --seed $(SECTOR_SEED) --threads 1 \
	  --log $(SECTOR_OUT)/ooc/$*.$(SECTOR_PLACER).seed$(SECTOR_SEED).log \
	  --report $(SECTOR_OUT)/ooc/$*.$(SECTOR_PLACER).seed$(SECTOR_SEED).json --quiet; \
	status=$$?; \
	grep -E 'Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' \
	  $(SECTOR_OUT)/ooc/$*.$(SECTOR_PLACER).seed$(SECTOR_SEED).log; \
	exit $$status
