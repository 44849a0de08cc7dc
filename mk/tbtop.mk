# TOP-LEVEL TESTBENCH

TBTOP_DIR      := $(BUILD)/tbtop
TBTOP_FILES    := tb/top/tb_line_code_pkg.sv tb/top/tb_link_source.sv tb/top/tb_spi_master.sv \
                  tb/top/tb_sram.sv tb/top/tb_lane_receiver.sv tb/top/tb_top.sv
TBTOP_PRIMS    ?= $(sort $(wildcard tb/prims/*.v tb/prims/*.sv))
TBTOP_DUT      ?= $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null) $(TBTOP_PRIMS)
TBTOP_DEFINES  ?=
CASE           ?= smoke
TBTOP_LOG      ?= $(CASE)
TBTOP_ARGS     ?=
TBTOP_ICARUS_ARGS ?= +stop_us=40

# Warnings of testbench constructs that are intended; everything else stops the build.
TBTOP_WAIVERS  := -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD \
                  -Wno-INITIALDLY -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
                  -Wno-SYNCASYNCNET

.PHONY: tbtop-build tbtop-run tbtop-icarus

tbtop-build: $(TBTOP_DIR)/verilator/tb_top

$(TBTOP_DIR)/verilator/tb_top: $(TBTOP_FILES) $(TBTOP_DUT) mk/tbtop.mk
	@test -n "$(strip $(TBTOP_DUT))" || { echo "tbtop: no design files (rtl/files.f)"; exit 1; }
	mkdir -p $(TBTOP_DIR)/verilator
	verilator --binary --timing --no-sched-zero-delay -O2 --top-module tb_top --timescale 1ps/1ps \
	  -Wall $(TBTOP_WAIVERS) $(TBTOP_DEFINES) -Irtl/common \
	  --Mdir $(TBTOP_DIR)/verilator -o tb_top --build-jobs 2 \
	  $(sort $(wildcard rtl/*.vlt rtl/*/*.vlt)) $(TBTOP_FILES) $(TBTOP_DUT)

tbtop-run: tbtop-build
	@mkdir -p $(TBTOP_DIR)/run
	@test -d tests/cases/$(CASE) || { echo "tbtop: no case tests/cases/$(CASE)"; exit 1; }
	$(TBTOP_DIR)/verilator/tb_top +case=tests/cases/$(CASE) $(TBTOP_ARGS) \
	  > $(TBTOP_DIR)/run/$(TBTOP_LOG).log 2>&1; status=$$?; \
	  grep '^tb_top: ' $(TBTOP_DIR)/run/$(TBTOP_LOG).log; \
	  test $$status -eq 0 && grep -q '^tb_top: [0-9]* passed, 0 failed$$' $(TBTOP_DIR)/run/$(TBTOP_LOG).log

tbtop-icarus: $(TBTOP_FILES) $(TBTOP_DUT)
	@mkdir -p $(TBTOP_DIR)/icarus
	@test -n "$(strip $(TBTOP_DUT))" || { echo "tbtop: no design files (rtl/files.f)"; exit 1; }
	iverilog -g2012 -s tb_top $(TBTOP_DEFINES) -Irtl/common -o $(TBTOP_DIR)/icarus/tb_top.vvp \
	  $(TBTOP_FILES) $(TBTOP_DUT)
	vvp -n $(TBTOP_DIR)/icarus/tb_top.vvp +case=tests/cases/$(CASE) $(TBTOP_ICARUS_ARGS) \
	  > $(TBTOP_DIR)/icarus/$(CASE).log 2>&1; status=$$?; \
	  grep '^tb_top: ' $(TBTOP_DIR)/icarus/$(CASE).log; \
	  test $$status -eq 0 && grep -q '^tb_top: [0-9]* passed, 0 failed$$' $(TBTOP_DIR)/icarus/$(CASE).log
