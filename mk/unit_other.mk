# UNIT TESTBENCHES OF THE MATCHER, BUFFER, OUTPUT, CONTROL AND CROSSINGS

UNIT_OTHER_OUT       := $(BUILD)/unit
UNIT_OTHER_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
                        --build-jobs 2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2
UNIT_OTHER_PACKAGE   := rtl/common/barwing_pkg.sv
UNIT_OTHER_COMMON    := $(UNIT_OTHER_PACKAGE) $(filter-out $(UNIT_OTHER_PACKAGE), \
                        $(sort $(wildcard rtl/common/*.sv)))

.PHONY: unit-other unit-match unit-buffer unit-output unit-control unit-cdc

unit-other: unit-match unit-buffer unit-output unit-control unit-cdc

# Build one testbench, run it, and run it again with one corrupted expected value, which
# must fail. Arguments: area, testbench top, sources, run arguments.
define unit_other_test
	mkdir -p $(UNIT_OTHER_OUT)/$(1)/$(2)
	$(UNIT_OTHER_VERILATOR) --top-module $(2) -Mdir $(UNIT_OTHER_OUT)/$(1)/$(2)/obj -o $(2) \
	  $(3) > $(UNIT_OTHER_OUT)/$(1)/$(2)/verilator.log 2>&1 \
	  || { tail -30 $(UNIT_OTHER_OUT)/$(1)/$(2)/verilator.log; \
	       echo "$(2:tb_%=%): 0 passed, 1 failed (testbench does not build)"; exit 1; }
	cd $(UNIT_OTHER_OUT)/$(1)/$(2) && ./obj/$(2) $(4) > run.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|sector|measure|$(2:tb_%=%):)' run.log | head -40; \
	  grep -Eq '^$(2:tb_%=%): [0-9]+ passed, 0 failed$$' run.log && test $$status -eq 0
	cd $(UNIT_OTHER_OUT)/$(1)/$(2) && ! ./obj/$(2) $(4) +inject_error > inject.log 2>&1
	grep -Eq '^$(2:tb_%=%): [0-9]+ passed, [1-9][0-9]* failed$$' \
	  $(UNIT_OTHER_OUT)/$(1)/$(2)/inject.log
	@echo "$(2:tb_%=%): planted error caught"
endef

# MATCHER
UNIT_MATCH_VECTORS := $(UNIT_OTHER_OUT)/match/vectors/sector0.txt

$(UNIT_MATCH_VECTORS): tb/unit/match/match_vectors.py $(wildcard model/*.py) \
                       $(wildcard tests/cases/*/matcher_out.txt)
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/match/match_vectors.py --cases tests/cases --output $(dir $@) --frames 600

unit-match: $(UNIT_MATCH_VECTORS)
	$(call unit_other_test,match,tb_tracklet_matcher,$(UNIT_OTHER_COMMON) \
	  $(sort $(wildcard rtl/match/*.sv)) tb/unit/match/tb_tracklet_matcher.sv, \
	  +vectors=$(abspath $(dir $(UNIT_MATCH_VECTORS))))

# CROSSINGS
.PHONY: unit-cdc-fifo unit-cdc-handshake unit-cdc-settings
unit-cdc: unit-cdc-fifo unit-cdc-handshake unit-cdc-settings

unit-cdc-fifo:
	$(call unit_other_test,cdc,tb_cdc_fifo,$(UNIT_OTHER_COMMON) tb/unit/cdc/tb_cdc_fifo.sv,)

unit-cdc-handshake:
	$(call unit_other_test,cdc,tb_cdc_handshake,$(UNIT_OTHER_COMMON) \
	  tb/unit/cdc/tb_cdc_handshake.sv,)

unit-cdc-settings:
	$(call unit_other_test,cdc,tb_settings_port,$(UNIT_OTHER_COMMON) \
	  tb/unit/cdc/tb_settings_port.sv,)

# OUTPUT FRAMER
UNIT_OUTPUT_VECTORS := $(UNIT_OTHER_OUT)/output/vectors.txt

$(UNIT_OUTPUT_VECTORS): tb/unit/output/framer_vectors.py $(wildcard model/*.py)
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/output/framer_vectors.py --output $@

unit-output: $(UNIT_OUTPUT_VECTORS)
	$(call unit_other_test,output,tb_output_framer,$(UNIT_OTHER_COMMON) \
	  $(sort $(wildcard rtl/output/*.sv)) tb/unit/output/tb_output_framer.sv, \
	  +vectors=$(abspath $(UNIT_OUTPUT_VECTORS)))

# REGISTER BUS
unit-control:
	$(call unit_other_test,control,tb_register_bus,$(UNIT_OTHER_COMMON) \
	  $(sort $(wildcard rtl/control/*.sv)) tb/unit/control/tb_register_bus.sv,)

# BUFFER MANAGER
UNIT_BUFFER_CASES := $(UNIT_OTHER_OUT)/buffer/cases.txt

.PHONY: $(UNIT_BUFFER_CASES)
$(UNIT_BUFFER_CASES):
	mkdir -p $(dir $@)
	for case in $(abspath $(wildcard tests/cases/queue_*)); do \
	  echo "$$case/case.txt $$(awk '$$1 == "queue_words" {print $$2}' $$case/case.txt)"; \
	done > $@
	test -s $@

unit-buffer: $(UNIT_BUFFER_CASES)
	$(call unit_other_test,buffer,tb_buffer_manager,$(UNIT_OTHER_COMMON) \
	  $(sort $(wildcard rtl/buffer/*.sv)) tb/prims/ODDRX1F.v tb/unit/buffer/tb_buffer_manager.sv, \
	  +cases=$(abspath $(UNIT_BUFFER_CASES)))
