# Pinout and tester descriptions of the signed-off chip

.PHONY: tester_views pinout check_pinout check_pinout_fails scan_description scan_description_fails readme_picture ci_tester

# Name the layout run that the generated files describe, e.g. LAYOUT_RUN=r07
# Each part takes by default the run that its committed views name: run r38 for release
# 2.1, and the same run, the last record of Rapla-FRM-J's layout, which has no committed
# views.
LAYOUT_RUN_2_1 = r38
LAYOUT_RUN_j = r38
LAYOUT_RUN ?= $(LAYOUT_RUN_$(subst .,_,$(LAYOUT)))
REQUIRE_RUN = @test -n "$(LAYOUT_RUN)" || { echo "Name the layout run that made $(1), e.g. LAYOUT_RUN=r07."; exit 1; }

# Pinout
PINOUT_DEF ?= $(FINAL)/6_final.def
PINOUT_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
PINOUT = python3 scripts/pinout.py

PINOUT_RST ?= doc/pinout.rst
PINOUT_CSV ?= doc/pinout.csv

pinout:
	$(call REQUIRE_RUN,$(PINOUT_DEF))
	@mkdir -p $(dir $(PINOUT_RST)) $(dir $(PINOUT_CSV))
	$(PINOUT) write --def $(PINOUT_DEF) --lef $(PINOUT_LEFS) --run $(LAYOUT_RUN) \
	  --output $(PINOUT_RST) --csv $(PINOUT_CSV)

check_pinout:
	$(PINOUT) check --def $(PINOUT_DEF) --lef $(PINOUT_LEFS) --pads flow/pad_order

# Expect a pad order with two pads swapped to fail the check
check_pinout_fails:
	@mkdir -p $(BUILD)
	$(PINOUT) check --def $(PINOUT_DEF) --lef $(PINOUT_LEFS) --pads tests/cases/pad_order_swapped \
	  > $(BUILD)/check_pinout_bad.log; test $$? -eq 1
	cat $(BUILD)/check_pinout_bad.log
	grep -q "FAIL south edge pad 19 from the west is line_data_4, the pad order says line_data_3" $(BUILD)/check_pinout_bad.log
	grep -q "FAIL south edge pad 20 from the west is line_data_3, the pad order says line_data_4" $(BUILD)/check_pinout_bad.log
	@echo "pinout check failed on the swapped pads as it must"

# Scan chains traced in the final database
SCAN_DATABASE ?= $(FINAL)/6_final.odb
SCAN_DESCRIPTION ?= doc/scan_chains.txt
SCAN_TRACE = FLOW_VARIANT=$(FINAL_VARIANT) SCAN_DATABASE=$(abspath $(SCAN_DATABASE))

scan_description:
	$(call REQUIRE_RUN,$(SCAN_DATABASE))
	$(call ORFS_RUN,flow/scripts/scan_description.tcl,scan_description) $(SCAN_TRACE) \
	  SCAN_DESCRIPTION=$(abspath $(SCAN_DESCRIPTION)) LAYOUT_RUN=$(LAYOUT_RUN)

# Expect a chain cut at one scan input to stop the description
scan_description_fails:
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/scan_chains_cut.txt
	! $(call ORFS_RUN,tests/cases/scan_chain_cut.tcl,scan_description_cut) $(SCAN_TRACE) \
	  SCAN_DESCRIPTION=$(abspath $(BUILD))/scan_chains_cut.txt LAYOUT_RUN=cut > $(BUILD)/scan_description_cut.log 2>&1
	grep "chain [0-9]* breaks after" $(BUILD)/scan_description_cut.log
	grep "scan flops stand in no chain" $(BUILD)/scan_description_cut.log
	grep "FLW-1106" $(BUILD)/scan_description_cut.log
	test ! -e $(BUILD)/scan_chains_cut.txt
	@echo "scan description failed on the cut chain as it must"

# Small picture of the final layout, cells shaded by unit
PICTURE_DEF ?= $(FINAL)/6_final.def

readme_picture:
	$(call REQUIRE_RUN,$(PICTURE_DEF))
	@mkdir -p $(FINAL_REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PICTURE_DEF)) IMAGE_FILE=$(abspath $(FINAL_REPORTS))/$(DESIGN)_small.png \
	  IMAGE_PIXELS=600 IMAGE_UNITS=1 IMAGE_TITLE="$(DESIGN), run $(LAYOUT_RUN)" LEF_FILES="$(PINOUT_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/picture.tcl

# Run the checks above on the placed layout, which is as far as CI takes the flow
ci_tester:
	$(MAKE) --no-print-directory check_pinout check_pinout_fails PINOUT_DEF=$(RESULTS)/3_place.def
	$(MAKE) --no-print-directory scan_description scan_description_fails SCAN_DATABASE=$(RESULTS)/3_place.odb \
	  SCAN_DESCRIPTION=$(BUILD)/scan_chains_placed.txt LAYOUT_RUN=placed

# Write the pinout and the chain description of the final layout into the build
# Sign-off compares them with the committed copies in doc/.
TESTER_VIEWS = $(BUILD)/tester$(LAYOUT_SUFFIX)

tester_views:
	$(MAKE) --no-print-directory pinout PINOUT_RST=$(TESTER_VIEWS)/pinout.rst PINOUT_CSV=$(TESTER_VIEWS)/pinout.csv
	$(MAKE) --no-print-directory scan_description SCAN_DESCRIPTION=$(TESTER_VIEWS)/scan_chains.txt

# Hold the pins of Rapla-FRM-J to those of release 2.0
# Each pad's number, signal, direction, pad cell and edge must equal the committed pinout
# of release 2.0, so that the two parts share their ports and their pad order. Sign-off's
# frozen check cannot judge this, because it reads its start under the derivative's top.
PINOUT_PARENT = doc/pinout_2_0.csv
PINS_CSV ?= $(TESTER_VIEWS)/pinout.csv
PINOUT_KEYS = grep -v '^\#' $(1) | cut -d , -f 1-5

.PHONY: check_pins_2_0 check_pins_2_0_fails
check_pins_2_0:
	@mkdir -p $(BUILD)/pins_2_0
	$(call PINOUT_KEYS,$(PINOUT_PARENT)) > $(BUILD)/pins_2_0/parent.csv
	$(call PINOUT_KEYS,$(PINS_CSV)) > $(BUILD)/pins_2_0/part.csv
	test $$(wc -l < $(BUILD)/pins_2_0/parent.csv) -eq 96
	diff $(BUILD)/pins_2_0/parent.csv $(BUILD)/pins_2_0/part.csv
	@echo "pins: 95 pads of $(PINS_CSV) equal release 2.0's in number, signal, direction, pad cell and edge"

# Expect two swapped signals to fail the check
check_pins_2_0_fails:
	@mkdir -p $(BUILD)/pins_2_0
	sed 's/,line_data\[3\],/,SWAP,/; s/,line_data\[4\],/,line_data[3],/; s/,SWAP,/,line_data[4],/' $(PINS_CSV) \
	  > $(BUILD)/pins_2_0/swapped.csv
	! $(MAKE) --no-print-directory check_pins_2_0 PINS_CSV=$(BUILD)/pins_2_0/swapped.csv > $(BUILD)/pins_2_0/swapped.log 2>&1
	grep -q "line_data\[4\]" $(BUILD)/pins_2_0/swapped.log
	@echo "pin check failed on the swapped signals as it must"
