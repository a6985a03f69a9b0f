# Rapla-FRM build

# Release to build and sign
# Release 3.0 is the derivative Rapla-FRM-J, with its own top, outline and folders.
# Release 2.1 is Rapla-FRM, laid out from the same RTL with release 2.0's flow settings.
# Releases 1.0 to 2.0 are built at commit 7fb10ec (README).
RELEASE ?= 3.0
ifeq ($(RELEASE),3.0)
LAYOUT = j
else ifeq ($(RELEASE),2.1)
LAYOUT = 2.1
else
$(error RELEASE is 3.0 or 2.1, not $(RELEASE); releases 1.0 to 2.0 are built at commit 7fb10ec)
endif

DESIGN = $(if $(filter j,$(LAYOUT)),rapla_frm_j,rapla_frm)
LAYOUT_SUFFIX = $(if $(filter j,$(LAYOUT)),_j,_2_1)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Each part's RTL, as its design description lists it
DESIGN_FILES = $(shell test -f $(1) && \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES ?= $(call DESIGN_FILES,$(if $(filter j,$(LAYOUT)),design_j.json,design.json))
FLOW_SDC ?= flow/constraints/$(DESIGN).sdc

# Files of release 3.0 alone
# Its own constraint files, scripts and settings end in _j. Release 2.1 leaves them out of
# the wildcards that stamp its inputs, so that changing them reruns nothing there.
J_ONLY = %_j.sdc %_j.tcl %_j.mk
RELEASE_FILES = $(if $(filter j,$(LAYOUT)),$(1),$(filter-out $(J_ONLY),$(1)))

ifeq ($(LAYOUT),j)
SYNTH_DIR = $(BUILD)/synth_j
ORFS_HOME = $(BUILD)/orfs_j
STAMPS = $(BUILD)/stamps_j
FLOW_CONFIG = flow/config_j.mk
else
SYNTH_DIR = $(BUILD)/synth_2_1
ORFS_HOME = $(BUILD)/orfs_2_1
STAMPS = $(BUILD)/stamps_2_1
FLOW_CONFIG = flow/config_2_0.mk
endif
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/base

STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# Memories
# Release 3.0 keeps the elastic store's 2P_256x32, with a 2P_512x32 descriptor FIFO and
# one 1P_2048x64 for each packet buffer bank.
ifeq ($(LAYOUT),j)
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
else
SRAM_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
            $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
endif

# Pads, scan flops and the platform's own exclusions stay out of synthesis
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

include tools/flow.mk
include tools/sim.mk
include tests/netlist_sims.mk
include tests/bench.mk
include tests/mutants.mk
include tests/bist_done.mk
include flow/handoff.mk
include flow/tester.mk
include flow/power.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  DESIGN_HOME=$(abspath flow) WORK_HOME=$(abspath $(ORFS_HOME)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(ORFS_TOOLS) \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
STAGES = 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_place

# Drop a stage's result when its recipe fails, so that the next run redoes the stage
.DELETE_ON_ERROR:

.PHONY: cts grt route eco finish seal gds layout_drc stage_report stage_picture clock_tree_report clock_tree_report_fails
.PHONY: signoff synth floorplan place defs picture congestion timing check_constraints check_constraints_fails check_floorplan \
        check_floorplan_fails equivalence equivalence_synth equivalence_place ci_flow signoff_rtl signoff_early ci clean_flow tools_present

# Stamp each stage's inputs by content
# A stamp is rewritten only when the hash of its files or the text of its settings
# changes, so a fresh checkout over a restored build reruns nothing for its new file
# dates. Each stage depends on its own stamp and on the result of the stage before.
# The stamp recipe is marked to run under make -n as well, so that a dry run sees
# real stamps and not every stage as out of date. A dry run therefore refreshes the
# stamps, and skips one whose inputs are not built yet.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMP = +@scripts/content_stamp.sh $@ $(if $(DRY_RUN),--dry-run) --strip $(BUILD)/ --strip $(CURDIR)/
PORTABLE = $(subst $(CURDIR)/,,$(subst $(abspath $(BUILD))/,,$(1)))
SETTING = --value '$(subst ','\'',$(1))'

.PHONY: FORCE content_stamp_fails
FORCE:

# Synthesis
# Its settings are the synthesis command as the tool layer expands it, less the thread
# count and the folders.
SYNTH_INPUTS = $(RTL_FILES) $(if $(filter j,$(LAYOUT)),design_j.json) $(FLOW_SDC) \
  $(call RELEASE_FILES,$(wildcard $(dir $(FLOW_SDC))*.sdc)) tools/synth.tcl
SYNTH_SETTINGS = $(call PORTABLE,$(subst THREADS=$(THREADS) ,,$(SYNTHESIZE)))

$(STAMPS)/synth.sha: FORCE
	$(STAMP) $(call SETTING,$(SYNTH_SETTINGS)) $(SYNTH_INPUTS)

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout inputs of each stage
# The flow follows only its own results, not the hooks. Each later stage has its own
# settings and scripts and restarts from there. The placement stamp takes the netlist
# by content, so a synthesis that gives the same netlist leaves the layout alone.
CTS_INPUTS = flow/clock_tree.mk $(addprefix flow/scripts/,cts_prepare.tcl region_release.tcl clock_gate_split.tcl \
  line_clock_trunk.tcl clock_balance.tcl cts_repair.tcl)
ROUTE_INPUTS = flow/route.mk flow/scripts/grt_prepare.tcl flow/scripts/port_pins.tcl
LATER_SCRIPTS = $(filter flow/scripts/%,$(CTS_INPUTS) $(ROUTE_INPUTS)) flow/scripts/eco.tcl flow/scripts/final.tcl \
  $(wildcard flow/scripts/eco_*.tcl flow/scripts/spare_*.tcl flow/scripts/metal_*.tcl)
REPORT_SCRIPTS = $(addprefix flow/scripts/,write_def.tcl write_netlist.tcl picture.tcl report_%.tcl \
  check_constraints.tcl scan_description.tcl handoff_%.tcl)
FLOW_INPUTS = $(sort flow/config.mk $(if $(filter j,$(LAYOUT)),flow/config_2_0.mk) $(FLOW_CONFIG)) flow/pad_order \
  $(call RELEASE_FILES,$(wildcard flow/constraints/*.sdc) $(filter-out $(LATER_SCRIPTS) $(REPORT_SCRIPTS),\
  $(wildcard flow/scripts/*.tcl)))

$(STAMPS)/place.sha: $(NETLIST) FORCE
	$(STAMP) $(call SETTING,$(filter-out NUM_CORES=%,$(ORFS_TOOLS))) $(FLOW_INPUTS) $(NETLIST)

$(STAMPS)/cts.sha: FORCE
	$(STAMP) $(CTS_INPUTS)

$(STAMPS)/route.sha: FORCE
	$(STAMP) $(ROUTE_INPUTS)

$(STAMPS)/eco.sha: FORCE
	$(STAMP) flow/scripts/eco.tcl

$(STAMPS)/final.sha: FORCE
	$(STAMP) flow/scripts/final.tcl

# Start the flow at a given stage
# Its results there are passed as old files, so that the flow neither rebuilds nor
# follows the earlier stages, whose scripts have the checkout's dates.
ORFS_FROM = $(foreach suffix,odb sdc,-o $(abspath $(RESULTS))/$(1).$(suffix))

# Floor-plan and place the netlist
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/place.sha
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) $(call ORFS_FROM,2_floorplan) place
	$(MAKE) --no-print-directory defs check_constraints

# Write a stage's DEF beside its database
WRITE_DEF = $(call ORFS_RUN,flow/scripts/write_def.tcl,write_def_$(1)) ODB_NAME=$(1)

defs:
	$(foreach stage,$(STAGES),$(call WRITE_DEF,$(stage)) &&) true

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call WRITE_DEF,$*)

# Build the clock trees, then report them and the timing
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_*
	$(ORFS) $(call ORFS_FROM,3_place) cts
	$(call WRITE_DEF,4_cts)
	$(MAKE) --no-print-directory stage_report STAGE=4_cts

# Route globally, with antenna repair, and judge the congestion and timing
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_*
	$(ORFS) $(call ORFS_FROM,4_cts) grt
	$(call WRITE_DEF,5_1_grt)
	$(MAKE) --no-print-directory stage_report STAGE=5_1_grt

# Route in detail and fill the rows
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) $(call ORFS_FROM,5_1_grt) route
	$(call WRITE_DEF,5_route)
	$(MAKE) --no-print-directory stage_report STAGE=5_route

# Take the routed design through the timing ECO into its final database
# Its results are a flow variant of their own, so that the ECO never overwrites the
# routed database it starts from. The spare cells start from them.
BASE_VARIANT = final
BASE_FINAL = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(BASE_VARIANT)

eco: $(BASE_FINAL)/6_1_fill.odb

$(BASE_FINAL)/6_1_fill.odb: $(STAMPS)/eco.sha $(RESULTS)/5_route.odb
	@mkdir -p $(BASE_FINAL)
	$(call ORFS_RUN,flow/scripts/eco.tcl,eco) ECO_RESULTS_DIR=$(abspath $(BASE_FINAL))

finish: $(BASE_FINAL)/6_final.gds

$(BASE_FINAL)/6_final.gds: $(STAMPS)/final.sha $(BASE_FINAL)/6_1_fill.odb
	$(call ORFS_RUN,flow/scripts/final.tcl,final) FLOW_VARIANT=$(BASE_VARIANT)
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) do-gds
	$(MAKE) --no-print-directory stage_report STAGE=6_final VARIANT=$(BASE_VARIANT)

include flow/spare.mk
include flow/earlier_releases.mk

# Release to sign
# Each part adds its spare cells to its own routed database and signs the result.
FINAL_VARIANT = $(SPARE_VARIANT)
SIGNOFF_CONFIG = signoff/$(DESIGN)$(if $(filter 2.1,$(LAYOUT)),_2_1).toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
FINAL = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(FINAL_VARIANT)
FINAL_REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(FINAL_VARIANT)

# Add the kit's seal ring and the fill to the final GDS
# Both go into the top cell. The kit's own fill of Activ and GatPoly takes far longer
# on a die of this size, and its metal fill leaves the core under the density limit, so
# the flow's own tiled fill serves the lower layers and the kit's the top metals.
# Each step's stamp holds its command line, die size included, and its script.
KLAYOUT_KIT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA *= *//p' $(if $(filter j,$(LAYOUT)),flow/config_j.mk,flow/config.mk)))
SEAL_RING = $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE)
OWN_FILL = $(KLAYOUT_KIT) -r flow/scripts/gds_fill.py
KIT_FILL = $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal

$(STAMPS)/seal.sha: FORCE
	$(STAMP) $(call SETTING,$(SEAL_RING)) $(KIT_SCRIPTS)/sealring.py

$(STAMPS)/own_fill.sha: FORCE
	$(STAMP) $(call SETTING,$(OWN_FILL)) flow/scripts/gds_fill.py

$(STAMPS)/kit_fill.sha: FORCE
	$(STAMP) $(call SETTING,$(KIT_FILL)) $(KIT_SCRIPTS)/filler.py

seal: $(FINAL)/$(DESIGN)_sealed.gds

gds: $(FINAL)/$(DESIGN).gds

# Any variant's results can be sealed and filled, so that an ECO's GDS can be compared
# with that of the release it starts from.
VARIANT_RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)
.PRECIOUS: $(VARIANT_RESULTS)/%/$(DESIGN)_sealed.gds $(VARIANT_RESULTS)/%/$(DESIGN)_filled.gds

$(VARIANT_RESULTS)/%/$(DESIGN)_sealed.gds: $(STAMPS)/seal.sha $(VARIANT_RESULTS)/%/6_final.gds
	$(SEAL_RING) -rd input=$(abspath $(VARIANT_RESULTS)/$*/6_final.gds) -rd output=$(abspath $@)

$(VARIANT_RESULTS)/%/$(DESIGN)_filled.gds: $(STAMPS)/own_fill.sha $(VARIANT_RESULTS)/%/$(DESIGN)_sealed.gds
	$(OWN_FILL) -rd input=$(abspath $(VARIANT_RESULTS)/$*/$(DESIGN)_sealed.gds) -rd output=$(abspath $@)

$(VARIANT_RESULTS)/%/$(DESIGN).gds: $(STAMPS)/kit_fill.sha $(VARIANT_RESULTS)/%/$(DESIGN)_filled.gds
	$(KIT_FILL) -rd output_file=$(abspath $@) $(abspath $(VARIANT_RESULTS)/$*/$(DESIGN)_filled.gds)

# Expect a missing input to stop the stamp, and only changed content to replace it
STAMP_CASE = $(BUILD)/stamp_case
MISSING_INPUT = $(STAMP_CASE)/never_written.txt

content_stamp_fails:
	@rm -rf $(STAMP_CASE) && mkdir -p $(STAMP_CASE)
	echo "first line" > $(STAMP_CASE)/input.txt
	scripts/content_stamp.sh $(STAMP_CASE)/case.sha $(STAMP_CASE)/input.txt | grep -x "case.sha: new stamp"
	touch -d 2000-01-01 $(STAMP_CASE)/case.sha
	touch $(STAMP_CASE)/input.txt
	scripts/content_stamp.sh $(STAMP_CASE)/case.sha $(STAMP_CASE)/input.txt | grep -x "case.sha: inputs unchanged"
	test $$(date -r $(STAMP_CASE)/case.sha +%Y) = 2000
	echo "second line" >> $(STAMP_CASE)/input.txt
	scripts/content_stamp.sh $(STAMP_CASE)/case.sha $(STAMP_CASE)/input.txt | grep -x "case.sha: inputs changed"
	test $$(date -r $(STAMP_CASE)/case.sha +%Y) != 2000
	! scripts/content_stamp.sh $(STAMP_CASE)/case.sha $(STAMP_CASE)/input.txt $(MISSING_INPUT) \
	  > $(STAMP_CASE)/missing.log 2>&1
	grep "FAIL, missing input $(MISSING_INPUT)" $(STAMP_CASE)/missing.log
	! scripts/content_stamp.sh $(STAMP_CASE)/case.sha > $(STAMP_CASE)/empty.log 2>&1
	grep "FAIL, no input files given" $(STAMP_CASE)/empty.log
	@echo "content stamp kept its date on the same content and failed on the missing inputs as it must"

# Check the final GDS with the kit's rule deck, density included
# The deck runs its tables as separate processes, each with the density's thread count,
# so that count stays at one.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

layout_drc: $(FINAL)/$(DESIGN).gds
	rm -rf $(BUILD)/drc
	python3 $(KIT_DRC) --path=$(abspath $<) --topcell=$(DESIGN) --run_dir=$(abspath $(BUILD))/drc \
	  --mp=$(THREADS) --density_thr=1 --disable_extra_rules

# Hold the final GDS to the kit's recommended TopMetal2 space (TM2.bR)
# The kit's deck checks this rule as a separation between TopMetal2 and its own wide
# lines, which reports no space between two wires of the layer, and sign-off's DRC
# reports none either. The script takes the spaces on the whole layer and keeps those
# beside a wide line.
TOPMETAL2_GDS ?= $(FINAL)/$(DESIGN).gds
TOPMETAL2_DIR = $(BUILD)/topmetal2$(LAYOUT_SUFFIX)
TOPMETAL2_SPACE = python3 scripts/topmetal2_space.py

.PHONY: topmetal2_space topmetal2_space_fails
topmetal2_space: $(TOPMETAL2_GDS)
	@mkdir -p $(TOPMETAL2_DIR)
	$(TOPMETAL2_SPACE) --gds $(TOPMETAL2_GDS) --top $(DESIGN) --report $(TOPMETAL2_DIR)/tm2_br.txt

# Expect a pair of wide lines too close, and a missing top cell, to fail the check
topmetal2_space_fails:
	@mkdir -p $(TOPMETAL2_DIR)
	python3 tests/cases/topmetal2_lines.py $(TOPMETAL2_DIR)/lines.gds $(DESIGN)
	$(TOPMETAL2_SPACE) --gds $(TOPMETAL2_DIR)/lines.gds --top $(DESIGN) --report $(TOPMETAL2_DIR)/lines.txt \
	  > $(TOPMETAL2_DIR)/lines.log; test $$? -eq 1
	cat $(TOPMETAL2_DIR)/lines.log
	grep -qx "TM2.bR at (30.00, 11.50): space 3.00 um over a run of 60.00 um" $(TOPMETAL2_DIR)/lines.txt
	test $$(wc -l < $(TOPMETAL2_DIR)/lines.txt) -eq 1
	$(TOPMETAL2_SPACE) --gds $(TOPMETAL2_DIR)/lines.gds --top no_such_cell --report $(TOPMETAL2_DIR)/cell.txt \
	  > $(TOPMETAL2_DIR)/cell.log; test $$? -eq 1
	grep -q "FAIL .* has no cell no_such_cell" $(TOPMETAL2_DIR)/cell.log
	@echo "TopMetal2 space check failed on the close wide lines and the missing cell, and passed the other three pairs, as it must"

# Report a stage's timing at both corners and its clock trees
STAGE ?= 4_cts
VARIANT ?= base
CLOCK_TREE_LIMITS ?= flow/clock_tree.limits
STAGE_REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)

stage_report: clock_tree_report
	$(call ORFS_RUN,flow/scripts/report_stage.tcl,report_stage_$(STAGE)) FLOW_VARIANT=$(VARIANT) ODB_NAME=$(STAGE) \
	  TIMING_NAME=flow TIMING_SDC=$(abspath $(FLOW_SDC))

clock_tree_report:
	$(foreach corner,slow fast,$(call ORFS_RUN,scripts/clock_tree_report.tcl,clock_tree_$(STAGE)_$(corner)) \
	  FLOW_VARIANT=$(VARIANT) ODB_NAME=$(STAGE) CLOCK_CORNER=$(corner) CLOCK_TREE_SDC=$(abspath $(FLOW_SDC)) \
	  CLOCK_TREE_LIMITS=$(abspath $(CLOCK_TREE_LIMITS)) \
	  CLOCK_TREE_REPORT=$(abspath $(STAGE_REPORTS))/$(STAGE)_clock_tree_$(corner).rpt &&) true

# Expect limits below the measured trees to fail the report
clock_tree_report_fails:
	@mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory clock_tree_report CLOCK_TREE_LIMITS=tests/cases/clock_tree_bad.limits \
	  > $(BUILD)/clock_tree_bad.log 2>&1
	grep "FAIL line_clk insertion" $(BUILD)/clock_tree_bad.log
	grep "FAIL sys_clk skew" $(BUILD)/clock_tree_bad.log
	@echo "clock tree report failed on the broken limits as it must"

# Report the flow's constraints and the functional mode alone
# Release 3.0 reports every mode, each with the files that sign-off reads for it.
MODE_FILES = clocks.sdc line_port.sdc packet_port.sdc ring_jtag.sdc crossings.sdc scan_chain.sdc \
  $(if $(filter j,$(LAYOUT)),buffer_read_j.sdc forwarded_clock_j.sdc)
TIMING_MODE_SDC = $(addprefix $(abspath flow/constraints)/,$(1).sdc $(MODE_FILES))
TIMING_MODES = $(if $(filter j,$(LAYOUT)),func shift capture bist jtag,func)

timing:
	$(call ORFS_RUN,flow/scripts/report_timing.tcl,report_timing_flow) ODB_NAME=3_place TIMING_NAME=flow \
	  TIMING_SDC=$(abspath $(FLOW_SDC))
	$(foreach mode,$(TIMING_MODES),$(call ORFS_RUN,flow/scripts/report_timing.tcl,report_timing_$(mode)) \
	  ODB_NAME=3_place TIMING_NAME=$(mode) TIMING_SDC="$(call TIMING_MODE_SDC,$(mode))" &&) true

check_constraints:
	$(call ORFS_RUN,flow/scripts/check_constraints.tcl,check_constraints)

# Expect a constraint that matches nothing to stop the flow
check_constraints_fails:
	@mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory check_constraints FLOW_SDC=tests/cases/constraints_bad.sdc \
	  > $(BUILD)/check_constraints_bad.log 2>&1
	grep "Unmatched constraint.*line_valid" $(BUILD)/check_constraints_bad.log
	@echo "constraint check failed on the broken case as it must"

picture: $(REPORTS)/placement.png $(REPORTS)/placement_small.png

$(REPORTS)/placement_small.png: $(RESULTS)/3_place.def
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_PIXELS=400 \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/picture.tcl

$(REPORTS)/placement.png: $(RESULTS)/3_place.def
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/picture.tcl

# Route the placed design globally and draw its congestion
congestion: $(REPORTS)/3_place_congestion.png

$(REPORTS)/3_place_congestion.png: $(RESULTS)/3_place.def flow/scripts/report_congestion.tcl flow/scripts/grt_prepare.tcl
	@mkdir -p $(REPORTS)
	set -o pipefail; QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  CONGESTION_REPORT=$(abspath $(REPORTS))/3_place_congestion.rpt \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/report_congestion.tcl \
	  2>&1 | tee $(REPORTS)/3_place_congestion.log

# Draw a later stage, with its wires once it is routed
PICTURE_WIRES ?= $(if $(filter 5_route 6_final,$(STAGE)),1,0)

stage_picture:
	@mkdir -p $(STAGE_REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(ORFS_HOME))/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)/$(STAGE).def \
	  IMAGE_FILE=$(abspath $(STAGE_REPORTS))/$(STAGE)$(IMAGE_SUFFIX).png IMAGE_ROUTING=$(PICTURE_WIRES) \
	  IMAGE_NETS="$(IMAGE_NETS)" \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/picture.tcl

FLOORPLAN_LEFS = $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
J_FLOORPLAN_LEFS = $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(addprefix $(SRAM_DIR)/lef/,RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  RM_IHPSG13_2P_512x32_c2_bm_bist.lef RM_IHPSG13_1P_2048x64_c2_bm_bist.lef)

check_floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(FLOW_CONFIG) --plan $(DESIGN) \
	  --pads flow/pad_order --lef $(FLOORPLAN_LEFS) --chains $(RESULTS)/scan_chains.txt --utilization 52

# Expect the broken case to fail on each of its faults
check_floorplan_fails:
	@mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	  --pads flow/pad_order --lef $(FLOORPLAN_LEFS) --chains tests/cases/scan_chains_bad.txt --utilization 52 \
	  > $(BUILD)/check_floorplan_bad.log; test $$? -eq 1
	cat $(BUILD)/check_floorplan_bad.log
	for fault in "is not square" "is not the pad ring's minimum" "edge holds" "macros may be R0 or MX only" "lacks a halo" \
	    "band beside the pads" "leave Metal1 to Metal5" "more than 8 apart" "are in no chain"; do \
	  grep -q "FAIL.*$$fault" $(BUILD)/check_floorplan_bad.log || { echo "missed fault: $$fault"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_j_bad.def --config flow/config_j.mk --plan rapla_frm_j \
	  --pads flow/pad_order --lef $(J_FLOORPLAN_LEFS) --utilization 52 > $(BUILD)/check_floorplan_j_bad.log; test $$? -eq 1
	cat $(BUILD)/check_floorplan_j_bad.log
	for fault in "is larger than both" "is not the pad ring's minimum" "not side by side in R0 across the northern half" \
	    "do not face a channel" "descriptor FIFO is not on the east side"; do \
	  grep -q "FAIL.*$$fault" $(BUILD)/check_floorplan_j_bad.log || { echo "missed fault: $$fault"; exit 1; }; \
	done
	@echo "floorplan check failed on the broken cases as it must"

equivalence: equivalence_synth equivalence_place

equivalence_synth: $(NETLIST)
	$(call EQUIVALENCE,$(NETLIST),$(BUILD)/equivalence/synth)

equivalence_place:
	$(call ORFS_RUN,flow/scripts/write_netlist.tcl,write_netlist) ODB_NAME=3_place
	$(call EQUIVALENCE,$(RESULTS)/3_place.v,$(BUILD)/equivalence/place)

ci_flow: synth place timing picture check_constraints_fails check_floorplan check_floorplan_fails ci_tester equivalence

# Run the sign-off checks that every landing needs
# Rapla-FRM-J's bench with coverage and mutants, and release 2.1's bench, which shares the
# units and the testbench
signoff_rtl:
	signoff run signoff/rapla_frm_j.toml -D build=$(BUILD) --out $(BUILD)/signoff/rapla_frm_j.rtl \
	  --only lock,design,bench,coverage,mutants -j $(THREADS)
	signoff run signoff/rapla_frm_2_1.toml -D build=$(BUILD) --out $(BUILD)/signoff/rapla_frm_2_1.rtl \
	  --only lock,design,bench -j $(THREADS)

signoff_early:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(SIGNOFF_NAME).early \
	  --early $(RESULTS)/3_place.def -j $(THREADS)

# CI takes Rapla-FRM-J to placement and runs the netlist checks on its placed netlist
ci: tools_present content_stamp_fails signoff_rtl bench_fails bist_done_skew bist_line_restart bist_tap_fails mutant_proofs mutant_proofs_fail ci_flow \
  signoff_early netlist_sims

clean_flow:
	rm -rf $(ORFS_HOME)

# Steps of one current part: its release checks and tester views, sign-off, and the
# netlist simulations and reports on its final database
# The frozen check of each part starts from release 2.0's final database, which
# flow/earlier_releases.mk builds at its own commit. The scan shift follows the chains as
# traced in the final database. SIGNOFF_FLAGS=--record renews runs/signoff.csv. Sign-off
# holds release 2.1's tester views equal to the copies in doc/.
SIGNOFF_FLAGS ?=
RELEASE_CHECKS = spare_report spare_report_fails spare_picture topmetal2_space topmetal2_space_fails
RELEASE_SIMS = bist_netlist_line_stop
RELEASE_AFTER = check_pins_2_0 check_pins_2_0_fails power_breakdown power_breakdown_fails pad_edges pad_edges_fails

# Within make signoff a failed sign-off stops no other part: the verdicts are judged at the end.
SIGN_GOES_ON = $(if $(filter ordered,$(PART_STEPS)),|| true)

.PHONY: part_before part_sign part_after
part_before: gds
	$(MAKE) --no-print-directory $(RELEASE_CHECKS)
	$(MAKE) --no-print-directory tester_views

part_sign:
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(SIGNOFF_NAME) -j $(THREADS) \
	  $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$(SIGNOFF_NAME).log $(SIGN_GOES_ON)

part_after:
	$(MAKE) --no-print-directory check_pinout PINOUT_DEF=$(FINAL)/6_final.def
	$(MAKE) --no-print-directory netlist_sims $(RELEASE_SIMS) SIM_NETLIST=$(FINAL)/6_final.v \
	  SIM_CHAINS=$(TESTER_VIEWS)/scan_chains.txt
	$(MAKE) --no-print-directory clock_tree_report clock_tree_report_fails STAGE=6_final VARIANT=$(FINAL_VARIANT)
	$(MAKE) --no-print-directory $(RELEASE_AFTER) POWER_DIR=$(BUILD)/signoff/$(SIGNOFF_NAME)/power

# Current parts by their names in PARTS
RELEASE_OF_2_1 = 2.1
RELEASE_OF_j = 3.0
CONFIG_OF_2_1 = rapla_frm_2_1
CONFIG_OF_j = rapla_frm_j
PART_MAKE = $(MAKE) -j1 --no-print-directory RELEASE=$(RELEASE_OF_$(1))

define CURRENT_STEPS
.PHONY: layout_$(1) before_$(1) sign_$(1) after_$(1)
layout_$(1):
	$(call PART_MAKE,$(1)) gds

before_$(1):
	$(call PART_MAKE,$(1)) part_before

sign_$(1):
	$(call PART_MAKE,$(1)) part_sign

after_$(1):
	$(call PART_MAKE,$(1)) part_after
endef

$(foreach part,2_1 j,$(eval $(call CURRENT_STEPS,$(part))))

# Lay out and sign every release
# PARTS names the releases to sign: 2_1 and j are built here, 2_0 and 1_1 to 1_3 at
# their own commit. The layouts come first, release 2.0's among them, since the frozen
# checks of both current parts start from it. Each part then goes through its steps
# before, sign and after, SIGNOFF_JOBS steps at a time. A sign-off run takes up to about
# 20 GB with its DRC decks, so SIGNOFF_RUNS of them run side by side, each lane of
# parts one after the other. The steps before and after sign-off share scratch files
# with the other parts of their build folder, so within a folder they also run one after
# the other, in the order of PARTS. Outside make signoff, each step runs alone
# (make sign_2_0). Each part's verdict is the last line of its log, which make signoff
# removes first, so that a step that never ran leaves no earlier verdict behind.
PARTS ?= 2_1 j 2_0 1_3 1_2 1_1
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS ?= 2
CURRENT_PARTS = $(filter 2_1 j,$(PARTS))
EARLIER_PARTS = $(filter 2_0 1_3 1_2 1_1,$(PARTS))
ONE_AFTER_ANOTHER = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call ONE_AFTER_ANOTHER,$(wordlist 2,$(words $(1)),$(1))))
SIGNOFF_LANE = $(foreach index,$(shell seq $(1) $(SIGNOFF_RUNS) $(words $(PARTS))),sign_$(word $(index),$(PARTS)))

ifeq ($(PART_STEPS),ordered)
$(foreach part,$(PARTS),$(eval sign_$(part): before_$(part))$(eval after_$(part): sign_$(part)))
$(call ONE_AFTER_ANOTHER,$(addprefix before_,$(CURRENT_PARTS)) $(addprefix after_,$(CURRENT_PARTS)))
$(call ONE_AFTER_ANOTHER,$(addprefix before_,$(EARLIER_PARTS)) $(addprefix after_,$(EARLIER_PARTS)))
$(foreach lane,$(shell seq 1 $(SIGNOFF_RUNS)),$(call ONE_AFTER_ANOTHER,$(call SIGNOFF_LANE,$(lane))))
endif

.PHONY: signoff_layouts
signoff_layouts: release_2_0_layout $(addprefix layout_,$(CURRENT_PARTS))

signoff:
	$(MAKE) -j 3 --no-print-directory signoff_layouts
	rm -f $(foreach part,$(PARTS),$(BUILD)/signoff/$(CONFIG_OF_$(part)).log)
	status=0; $(MAKE) -k -j $(SIGNOFF_JOBS) --no-print-directory PART_STEPS=ordered $(addprefix after_,$(PARTS)) \
	  || status=$$?; \
	  for name in $(foreach part,$(PARTS),$(CONFIG_OF_$(part))); do \
	    verdict="$$(tail -n 1 $(BUILD)/signoff/$$name.log 2>/dev/null || echo 'no sign-off log')"; \
	    echo "$$name: $$verdict"; \
	    echo "$$verdict" | grep -q '^SIGNOFF \(PASS\|OPEN\) ' || status=1; \
	  done; \
	  exit $$status
