# Power breakdown and packet bus pad edges

.PHONY: power_breakdown power_breakdown_fails pad_edges pad_edges_fails

# Sign-off's power folder and the database that it measured
# Name the folder, e.g. POWER_DIR=$(BUILD)/signoff/rapla_frm_2_1/power. POWER_DEF takes
# the final DEF or the final netlist, which give the same breakdown.
POWER_DIR ?=
POWER_DEF ?= $(FINAL)/6_final.v
POWER_REPORT ?= $(BUILD)/power/power_breakdown.txt
POWER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
              $(if $(filter j,$(LAYOUT)),$(SRAM_SLOW_LIBS:_slow_1p08V_125C.lib=_typ_1p20V_25C.lib),\
              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib)
POWER_SCRIPT = python3 scripts/power_breakdown.py --liberty $(POWER_LIBS)
POWER_BREAKDOWN = $(POWER_SCRIPT) --netlist $(POWER_DEF)
REQUIRE_POWER_DIR = @test -n "$(POWER_DIR)" || { echo "Name sign-off's power folder, e.g. POWER_DIR=$(BUILD)/signoff/$(SIGNOFF_NAME)/power."; exit 1; }

power_breakdown:
	$(REQUIRE_POWER_DIR)
	@mkdir -p $(dir $(POWER_REPORT))
	$(POWER_BREAKDOWN) --power-dir $(POWER_DIR) --output $(POWER_REPORT)

# Expect a cut power file, a cell without a model, a clock tree buffer with its input cut
# and the test clock's pad shorted to the system clock's to stop the breakdown
# The first two cases run on copies beside sign-off's report.json, which the breakdown
# reads from the folder above the power folder. The clock cases edit the Verilog netlist
# beside the DEF, so that the cut buffer lies in no clock domain and the system clock's
# tree in two.
POWER_CASES = $(BUILD)/power/cases
POWER_CASE_NETLIST ?= $(POWER_DEF:.def=.v)

power_breakdown_fails:
	$(REQUIRE_POWER_DIR)
	rm -rf $(POWER_CASES)
	mkdir -p $(POWER_CASES)/cut/power $(POWER_CASES)/unknown/power
	cp $(POWER_DIR)/../report.json $(POWER_CASES)/cut/
	cp $(POWER_DIR)/../report.json $(POWER_CASES)/unknown/
	lines=$$(( $$(wc -l < $(POWER_DIR)/instances.tsv) * 4 / 5 )); \
	  head -n $$lines $(POWER_DIR)/instances.tsv > $(POWER_CASES)/cut/power/instances.tsv; \
	  sed -n "$$(( lines + 1 ))p" $(POWER_DIR)/instances.tsv | cut -c 1-40 | tr -d '\n' >> $(POWER_CASES)/cut/power/instances.tsv
	sed '2s/\tsg13g2_[a-z0-9_]*\t/\tsg13g2_unknown_1\t/' $(POWER_DIR)/instances.tsv > $(POWER_CASES)/unknown/power/instances.tsv
	$(POWER_BREAKDOWN) --power-dir $(POWER_CASES)/cut/power --output $(POWER_CASES)/cut.txt \
	  > $(POWER_CASES)/cut.log; test $$? -eq 1
	cat $(POWER_CASES)/cut.log
	grep -q "FAIL .*instances.tsv, line [0-9]* cannot be parsed (the line is cut off)" $(POWER_CASES)/cut.log
	grep -q "FAIL all kinds give .* mW, sign-off's power_mw is" $(POWER_CASES)/cut.log
	test ! -e $(POWER_CASES)/cut.txt
	$(POWER_BREAKDOWN) --power-dir $(POWER_CASES)/unknown/power --output $(POWER_CASES)/unknown.txt \
	  > $(POWER_CASES)/unknown.log; test $$? -eq 1
	cat $(POWER_CASES)/unknown.log
	grep -q "FAIL instance .* of cell sg13g2_unknown_1 is unclassified" $(POWER_CASES)/unknown.log
	test ! -e $(POWER_CASES)/unknown.txt
	awk '!done && / clkbuf_leaf_/ { inside = 1 } \
	  inside && sub(/\.A\([^)]*\)/, ".A(clock_cut)") { done = 1 } /;/ { inside = 0 } 1' \
	  $(POWER_CASE_NETLIST) > $(POWER_CASES)/clock_cut.v
	grep -q "(clock_cut)" $(POWER_CASES)/clock_cut.v
	$(POWER_SCRIPT) --netlist $(POWER_CASES)/clock_cut.v --power-dir $(POWER_DIR) \
	  --output $(POWER_CASES)/clock_cut.txt > $(POWER_CASES)/clock_cut.log; test $$? -eq 1
	cat $(POWER_CASES)/clock_cut.log
	grep -q "FAIL clock tree buffer clkbuf_leaf_.* in no clock domain: its clock input clock_cut is driven by nothing" \
	  $(POWER_CASES)/clock_cut.log
	grep -q "FAIL the clock domains hold .* clock tree buffers of .* mW, the kind holds" $(POWER_CASES)/clock_cut.log
	test ! -e $(POWER_CASES)/clock_cut.txt
	awk 'FNR == NR { if (/[ \\]u_pad_sys_clk\.u_cell[ (]/) pad = 1; \
	    if (pad && match($$0, /\.p2c\([^)]*\)/)) net = substr($$0, RSTART, RLENGTH); \
	    if (/;/) pad = 0; next } \
	  /[ \\]u_pad_tck\.u_cell[ (]/ { inside = 1 } inside { sub(/\.p2c\([^)]*\)/, net) } /;/ { inside = 0 } 1' \
	  $(POWER_CASE_NETLIST) $(POWER_CASE_NETLIST) > $(POWER_CASES)/clock_short.v
	$(POWER_SCRIPT) --netlist $(POWER_CASES)/clock_short.v --power-dir $(POWER_DIR) \
	  --output $(POWER_CASES)/clock_short.txt > $(POWER_CASES)/clock_short.log; test $$? -eq 1
	cat $(POWER_CASES)/clock_short.log
	grep -q "FAIL clock tree buffer .* lies in 2 clock domains: sys_clk, tck" $(POWER_CASES)/clock_short.log
	test ! -e $(POWER_CASES)/clock_short.txt
	@echo "power breakdown failed on the cut file, the unknown cell, the cut clock buffer and the shorted clock pads as it must"

# Output pad delay, edge and energy into the board load
# The input edge of 0.25 ns is the typical corner's median at the packet bus pads' c2p
# pins on release 1.3's final database (run r23).
PAD_EDGES_SLEW ?= 0.25
PAD_EDGES_LOAD ?= 10
PAD_EDGES_REPORT ?= $(BUILD)/power/pad_edges.txt
PAD_EDGES = python3 scripts/pad_edges.py --slew $(PAD_EDGES_SLEW)

pad_edges:
	@mkdir -p $(dir $(PAD_EDGES_REPORT))
	$(PAD_EDGES) --load $(PAD_EDGES_LOAD) --output $(PAD_EDGES_REPORT)

# Expect a load beyond the tables and a cell that the kit lacks to stop the table
pad_edges_fails:
	@mkdir -p $(BUILD)/power
	$(PAD_EDGES) --load 40 > $(BUILD)/power/pad_edges_load.log; test $$? -eq 1
	cat $(BUILD)/power/pad_edges_load.log
	grep -q "FAIL slow: sg13g2_IOPadOut30mA: load 40 lies outside the table's 2 to 30" $(BUILD)/power/pad_edges_load.log
	$(PAD_EDGES) --load $(PAD_EDGES_LOAD) --cells sg13g2_IOPadOut30mA sg13g2_IOPadOut12mA \
	  > $(BUILD)/power/pad_edges_cell.log; test $$? -eq 1
	cat $(BUILD)/power/pad_edges_cell.log
	grep -q "FAIL slow: no cell sg13g2_IOPadOut12mA" $(BUILD)/power/pad_edges_cell.log
	@echo "pad edge table failed on the load beyond the tables and the missing cell as it must"
