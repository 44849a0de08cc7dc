PINS_OUT   := $(BUILD)/pins
PINS_LPF   := constraints/board.lpf
PINS_DOC   := doc/pins.rst
PINS_RTL   := $(sort $(shell find rtl -name '*.sv'))
PINS_READ  ?= $(if $(wildcard rtl/files.f),-f rtl/files.f,$(PINS_RTL))
PINS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
PINS_SMOKE := tests/cases/pincheck/pin_smoke.sv

.PHONY: pins-check pins-test pins-smoke
test: pins-check pins-test pins-smoke

$(PINS_OUT)/ports.json: $(PINS_RTL) $(wildcard rtl/files.f)
	mkdir -p $(PINS_OUT)
	yosys -q -l $(PINS_OUT)/ports.log -p "read_slang -v $(PINS_CELLS) $(PINS_READ) --top barwing_top; hierarchy -top barwing_top; select barwing_top; write_json -noscopeinfo -selected $@.$$$$.tmp" && mv $@.$$$$.tmp $@

pins-check: $(PINS_OUT)/ports.json
	$(PYTHON) scripts/pincheck.py --lpf $(PINS_LPF) --ports $< --doc $(PINS_DOC)

pins-test: $(PINS_OUT)/ports.json
	$(PYTHON) tests/cases/pincheck/run_cases.py --lpf $(PINS_LPF) --doc $(PINS_DOC) --ports $< --out $(PINS_OUT)/cases

# The smoke design must match the top module port for port, so the LPF is
# checked against both before nextpnr runs on it. The second nextpnr run
# moves one output lane to bank 1 and must fail.
pins-smoke: $(PINS_OUT)/ports.json
	mkdir -p $(PINS_OUT)
	yosys -q -l $(PINS_OUT)/smoke_synth.log -p "read_slang -v $(PINS_CELLS) $(PINS_SMOKE) --top pin_smoke; synth_ecp5 -top pin_smoke -json $(PINS_OUT)/pin_smoke.json"
	$(PYTHON) scripts/pincheck.py --lpf $(PINS_LPF) --ports $(PINS_OUT)/pin_smoke.json --top pin_smoke
	$(PYTHON) scripts/pincheck.py --lpf $(PINS_LPF) --ports $<
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(PINS_LPF) \
	  --json $(PINS_OUT)/pin_smoke.json --textcfg $(PINS_OUT)/pin_smoke.config \
	  --log $(PINS_OUT)/smoke_pnr.log --quiet
	sed 's/"lane_out\[3\]" SITE "L2"/"lane_out[3]" SITE "A23"/' $(PINS_LPF) > $(PINS_OUT)/smoke_bad.lpf
	! grep -q 'SITE "L2"' $(PINS_OUT)/smoke_bad.lpf
	! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(PINS_OUT)/smoke_bad.lpf \
	  --json $(PINS_OUT)/pin_smoke.json --log $(PINS_OUT)/smoke_bad_pnr.log --quiet 2> /dev/null
	grep -q "only supported for left and right IO" $(PINS_OUT)/smoke_bad_pnr.log
