# LINK RECEIVER: LINT, SYNTHESIS AND OUT-OF-CONTEXT TIMING

LINK_RTL    := rtl/common/barwing_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
               rtl/common/bus_handshake.sv rtl/link/link_decoder.sv rtl/link/link_gearbox.sv \
               rtl/link/link_align.sv rtl/link/link_rx.sv rtl/link/link_frame.sv \
               rtl/link/spy_buffer.sv rtl/link/spy_control.sv
LINK_PRIMS  := tb/prims/DELAYF.v tb/prims/IDDRX2F.v
LINK_TOPS   := link_rx link_frame spy_buffer spy_control
YOSYS_DATDIR ?= $(shell yosys-config --datdir)
LINK_SEED   ?= 2
LINK_FABRIC := rtl/common/barwing_pkg.sv rtl/link/link_decoder.sv rtl/link/link_gearbox.sv \
               rtl/link/link_align.sv rtl/link/link_frame.sv rtl/link/spy_buffer.sv

.PHONY: link-lint link-synth link-ooc

link-lint:
	for top in $(LINK_TOPS); do \
	  verilator --lint-only -Wall --timescale 1ps/1ps --top-module $$top rtl/link/lint.vlt \
	    $(LINK_RTL) $(addprefix -v ,$(LINK_PRIMS)) || exit 1; \
	done

# The primitives are read by read_slang so that their parameters are known.
link-synth:
	mkdir -p $(BUILD)/link
	for top in $(LINK_TOPS); do \
	  yosys -q -l $(BUILD)/link/synth_$$top.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v $(LINK_RTL) --top $$top; \
	    synth_ecp5 -nowidelut -top $$top -json $(BUILD)/link/$$top.json; \
	    tee -q -o $(BUILD)/link/utilization_$$top.txt stat" || exit 1; \
	done

# DELAYF and IDDRX2F need a pad, so out-of-context timing covers link_align onwards.
# Seed 1 stalls in the static placer on this netlist (see runs/ooc-link.md).
link-ooc:
	mkdir -p $(BUILD)/link
	printf '%s\n' 'module link_ooc (input logic wclk, rst, rclk, input logic [3:0] bits,' \
	  '  input logic [4:0] link_number, input logic freeze, restart, input logic [11:0] read_address,' \
	  '  output logic [10:0] status, output logic [55:0] hit, output logic [8:0] read_data,' \
	  '  output logic [12:0] pointer);' \
	  '  logic char_valid, char_k, char_error, aligned; logic [7:0] char_data;' \
	  '  link_align align (.clk(wclk), .rst, .bits, .delay_load_n(status[0]), .delay_move(status[1]),' \
	  '    .delay_direction(status[2]), .char_valid, .char_k, .char_data, .char_error, .aligned,' \
	  '    .delay_tap(hit[43:37]), .code_errors(hit[36:29]), .realignments(status[10:3]));' \
	  '  link_frame parser (.clk(wclk), .rst, .char_valid, .char_k, .char_data, .char_error, .aligned,' \
	  '    .link_number, .header_valid(hit[0]), .header_frame(hit[16:1]), .header_freeze(hit[17]),' \
	  '    .hit_valid(hit[18]), .hit_strip(hit[28:19]), .hit_height(hit[51:44]), .end_valid(hit[52]),' \
	  '    .end_invalid(hit[53]), .end_lost(hit[54]), .frame_error(hit[55]));' \
	  '  spy_buffer spy (.clk(wclk), .rst, .char_valid, .char_k, .char_data, .char_error, .freeze,' \
	  '    .restart, .write_pointer(pointer[11:0]), .wrapped(pointer[12]), .read_clk(rclk),' \
	  '    .read_address, .read_data);' \
	  'endmodule' > $(BUILD)/link/link_ooc.sv
	yosys -q -l $(BUILD)/link/synth_ooc.log -p "read_slang $(LINK_FABRIC) $(BUILD)/link/link_ooc.sv \
	  --top link_ooc; synth_ecp5 -nowidelut -top link_ooc -json $(BUILD)/link/link_ooc.json; \
	  tee -q -o $(BUILD)/link/utilization_ooc.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 133 \
	  --seed $(LINK_SEED) \
	  --json $(BUILD)/link/link_ooc.json --report $(BUILD)/link/report_ooc.json \
	  > $(BUILD)/link/nextpnr_ooc.log 2>&1
	grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|Max frequency' $(BUILD)/link/nextpnr_ooc.log
