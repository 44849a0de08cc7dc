# SYNTHESIS, PACKING AND PLACE AND ROUTE OF THE WHOLE DEVICE

RTL_FILES   := $(shell sed -e 's/\#.*//' rtl/files.f)
LPF         := constraints/board.lpf
DEVICE_ARGS := --85k --package CABGA554 --speed 8
SEED        ?= 1
SEEDS       ?= 1 2 3 4
STAGE       := $(PYTHON) scripts/stage.py --build $(BUILD)

.PHONY: synth pack pnr pnr-seeds bitstream release-flow

synth:
	$(STAGE) --name synth --inputs rtl/files.f $(RTL_FILES) -- \
	  yosys -q -l '$$OUT/yosys.log' -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang -f rtl/files.f --top barwing_top; \
	    synth_ecp5 -nowidelut -top barwing_top -json \$$OUT/barwing.json; \
	    tee -q -o \$$OUT/utilization.txt stat"

pack: synth
	$(STAGE) --name pack --inputs $(BUILD)/synth/latest/barwing.json $(LPF) -- \
	  sh -c 'nextpnr-ecp5 $(DEVICE_ARGS) --lpf $(LPF) --json $(BUILD)/synth/latest/barwing.json \
	    --pack-only --report $$OUT/report.json > $$OUT/nextpnr.log 2>&1'

pnr: synth
	$(STAGE) --name pnr-seed$(SEED) --inputs $(BUILD)/synth/latest/barwing.json $(LPF) -- \
	  sh -c 'nextpnr-ecp5 $(DEVICE_ARGS) --lpf $(LPF) --json $(BUILD)/synth/latest/barwing.json \
	    --placer static --seed $(SEED) --report $$OUT/report.json --write $$OUT/routed.json \
	    --textcfg $$OUT/barwing.config > $$OUT/nextpnr.log 2>&1'

pnr-seeds: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

bitstream: pnr
	$(STAGE) --name bitstream --inputs $(BUILD)/pnr-seed$(SEED)/latest/barwing.config -- \
	  ecppack --compress $(BUILD)/pnr-seed$(SEED)/latest/barwing.config '$$OUT/barwing.bit'
