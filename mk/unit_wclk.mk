# UNIT TESTBENCHES OF THE LINK RECEIVER AND THE WCLK DATA PATH

UNIT_WCLK_OUT   := $(BUILD)/unit
UNIT_VERILATOR  := verilator --binary --timing -O2 -Wno-fatal --build-jobs 2 \
                   -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2
UNIT_PACKAGE    := rtl/common/barwing_pkg.sv
UNIT_PRIMITIVES := $(sort $(wildcard tb/prims/*.v))

.PHONY: unit-wclk unit-link unit-cluster unit-sector

unit-wclk: unit-link unit-cluster unit-sector

# Build and run one testbench, then run it again with a planted wrong expectation,
# which must fail. Arguments: area, testbench top, sources, run arguments.
define unit_wclk_test
	mkdir -p $(UNIT_WCLK_OUT)/$(1)/$(2)
	$(UNIT_VERILATOR) --top-module $(2) -Mdir $(UNIT_WCLK_OUT)/$(1)/$(2)/obj -o $(2) \
	  $(3) > $(UNIT_WCLK_OUT)/$(1)/$(2)/verilator.log 2>&1 \
	  || { tail -30 $(UNIT_WCLK_OUT)/$(1)/$(2)/verilator.log; exit 1; }
	cd $(UNIT_WCLK_OUT)/$(1)/$(2) && ./obj/$(2) $(4) > run.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|$(2:tb_%=%):)' run.log | tail -25; \
	  grep -Eq '^$(2:tb_%=%): [0-9]+ passed, 0 failed$$' run.log && test $$status -eq 0
	cd $(UNIT_WCLK_OUT)/$(1)/$(2) && ! ./obj/$(2) $(4) +inject_error > inject.log 2>&1
	grep -Eq '^$(2:tb_%=%): [0-9]+ passed, [1-9][0-9]* failed$$' \
	  $(UNIT_WCLK_OUT)/$(1)/$(2)/inject.log
	@echo "$(2:tb_%=%): planted error caught"
endef

# CLUSTER
UNIT_CLUSTER_VECTORS := $(UNIT_WCLK_OUT)/cluster/vectors.txt

$(UNIT_CLUSTER_VECTORS): tb/unit/cluster/cluster_vectors.py $(wildcard model/*.py) \
                         $(wildcard tests/cases/*/links.txt)
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/cluster/cluster_vectors.py --output $@ --cases tests/cases

.PHONY: unit-cluster-centroid unit-cluster-clusterer
unit-cluster: unit-cluster-centroid unit-cluster-clusterer

unit-cluster-centroid:
	$(call unit_wclk_test,cluster,tb_centroid,$(UNIT_PACKAGE) rtl/cluster/centroid.sv \
	  tb/unit/cluster/tb_centroid.sv,)

unit-cluster-clusterer: $(UNIT_CLUSTER_VECTORS)
	$(call unit_wclk_test,cluster,tb_clusterer,$(UNIT_PACKAGE) $(sort $(wildcard rtl/cluster/*.sv)) \
	  tb/unit/cluster/tb_clusterer.sv,+vectors=$(abspath $(UNIT_CLUSTER_VECTORS)))

# LINK
UNIT_LINK_RTL := $(UNIT_PACKAGE) $(sort $(wildcard rtl/link/*.sv))

.PHONY: unit-link-frame unit-link-rx
unit-link: unit-link-frame unit-link-rx

UNIT_LINK_STREAMS := $(UNIT_WCLK_OUT)/link/streams.txt

$(UNIT_LINK_STREAMS): tb/unit/link/link_vectors.py $(wildcard model/*.py) $(wildcard tests/cases/*/links.txt)
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/link/link_vectors.py --output $@ --cases tests/cases

unit-link-frame: $(UNIT_LINK_STREAMS)
	$(call unit_wclk_test,link,tb_link_frame,$(UNIT_PACKAGE) rtl/link/link_frame.sv \
	  tb/unit/link/tb_link_frame.sv,+streams=$(abspath $(UNIT_LINK_STREAMS)))

unit-link-rx:
	$(call unit_wclk_test,link,tb_link_rx,--timescale 1ps/1ps $(UNIT_LINK_RTL) $(UNIT_PRIMITIVES) \
	  tb/unit/link/tb_link_rx.sv,)

# SECTOR
UNIT_SECTOR_EVENTS := $(UNIT_WCLK_OUT)/sector/events.txt
UNIT_SECTOR_RTL    := $(UNIT_PACKAGE) $(filter-out $(UNIT_PACKAGE),$(sort $(wildcard rtl/common/*.sv))) \
                      $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/sector/*.sv))

$(UNIT_SECTOR_EVENTS): tb/unit/sector/sector_events.py $(wildcard model/*.py) \
                       $(wildcard tests/cases/*/links.txt tests/cases/*/sector_frames.txt)
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/sector/sector_events.py --output $@ --cases tests/cases

unit-sector: $(UNIT_SECTOR_EVENTS)
	$(call unit_wclk_test,sector,tb_sector_path,$(UNIT_SECTOR_RTL) tb/unit/sector/tb_sector_path.sv,\
	  +events=$(abspath $(UNIT_SECTOR_EVENTS)))
