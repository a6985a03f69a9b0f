# Functional ECO on release 1.0's database

.PHONY: base_rtl release_1_2_rtl release_1_3_rtl release_2_0_rtl derivative_patch base_check base_check_fails eco_synth eco_patch eco_logic eco_finish equivalence_eco \
        eco_picture eco_wires

# Release 1.0's sources
# rtl/ and tb/ hold the current sources. The base build takes each ECO's change back out
# of a copy, in reverse order, and holds the copy to the checksums of release 1.0's RTL.
# The flow, whose scripts are those of release 1.0, then lays the copy out again.
# rtl/, tb/ and model/ also carry Rapla-FRM-J, whose change comes out first.
ECO_CHANGES = eco/packet_bus_bist.patch eco/bist_line_run.patch eco/power_2_0.patch eco/rapla_frm_j.patch
BASE_SUMS = eco/release_1.0_rtl.sha256
BASE_DIR = $(BUILD)/release_1.0
BASE_RTL_FILES = $(addprefix $(BASE_DIR)/,$(shell sed -n 's/^[0-9a-f]*  //p' $(BASE_SUMS)))
SOURCES = $(wildcard rtl/*.sv tb/* model/*)

# Take the changes back out of a copy of the sources and check the copy's checksums
# Arguments: copy folder, changes, checksums, release
define SOURCE_COPY
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/tb $(1)/model
	cp rtl/*.sv $(1)/rtl/
	cp tb/* $(1)/tb/
	cp model/* $(1)/model/
	$(foreach change,$(call REVERSE,$(2)),patch --quiet -R -p1 -d $(1) < $(change) &&) true
	cd $(1) && sha256sum --strict --quiet -c $(abspath $(3))
	test "$$(cd $(1) && ls rtl/*.sv)" = "$$(sed -n 's/^[0-9a-f]*  \(rtl\/\)/\1/p' $(3) | sort)"
	@echo "release $(4) RTL: $$(wc -l < $(3)) files equal to their checksums"
endef

base_rtl: $(BASE_DIR)/rtl.ok

$(BASE_DIR)/rtl.ok: $(BASE_SUMS) $(ECO_CHANGES) $(SOURCES)
	$(call SOURCE_COPY,$(BASE_DIR),$(ECO_CHANGES),$(BASE_SUMS),1.0)
	touch $@

# Release 1.2's sources
# Releases 1.1 and 1.2 share their RTL and testbench. Their sign-off configurations read
# this copy through the design description that it gets, which is design.json with the
# copy's paths.
RELEASE_1_2_SUMS = eco/release_1.2_rtl.sha256
RELEASE_1_2_DIR = $(BUILD)/release_1.2
RELEASE_1_2_RTL_FILES = $(addprefix $(RELEASE_1_2_DIR)/,$(shell sed -n 's/^[0-9a-f]*  \(rtl\/\)/\1/p' $(RELEASE_1_2_SUMS)))

release_1_2_rtl: $(RELEASE_1_2_DIR)/rtl.ok

$(RELEASE_1_2_DIR)/rtl.ok: $(RELEASE_1_2_SUMS) eco/bist_line_run.patch eco/power_2_0.patch eco/rapla_frm_j.patch $(SOURCES) \
  design.json
	$(call SOURCE_COPY,$(RELEASE_1_2_DIR),eco/bist_line_run.patch eco/power_2_0.patch eco/rapla_frm_j.patch,$(RELEASE_1_2_SUMS),1.2)
	python3 scripts/design_copy.py --design design.json --folder $(RELEASE_1_2_DIR) --output $(RELEASE_1_2_DIR)/design.json
	touch $@

# Release 1.3's sources
# Release 2.0 changes the RTL alone, so the copy keeps the testbench of rtl/ and tb/ as it is.
RELEASE_1_3_SUMS = eco/release_1.3_rtl.sha256
RELEASE_1_3_DIR = $(BUILD)/release_1.3
RELEASE_1_3_RTL_FILES = $(addprefix $(RELEASE_1_3_DIR)/,$(shell sed -n 's/^[0-9a-f]*  \(rtl\/\)/\1/p' $(RELEASE_1_3_SUMS)))

release_1_3_rtl: $(RELEASE_1_3_DIR)/rtl.ok

$(RELEASE_1_3_DIR)/rtl.ok: $(RELEASE_1_3_SUMS) eco/power_2_0.patch eco/rapla_frm_j.patch $(SOURCES) design.json
	$(call SOURCE_COPY,$(RELEASE_1_3_DIR),eco/power_2_0.patch eco/rapla_frm_j.patch,$(RELEASE_1_3_SUMS),1.3)
	python3 scripts/design_copy.py --design design.json --folder $(RELEASE_1_3_DIR) --output $(RELEASE_1_3_DIR)/design.json
	touch $@

# Release 2.0's sources
# The copy with the derivative's change taken out must equal release 2.0's sources, which
# shows that the change is all in the patch that the earlier releases' copies take out.
RELEASE_2_0_SUMS = eco/release_2.0_rtl.sha256
RELEASE_2_0_DIR = $(BUILD)/release_2.0

release_2_0_rtl: $(RELEASE_2_0_DIR)/rtl.ok

$(RELEASE_2_0_DIR)/rtl.ok: $(RELEASE_2_0_SUMS) eco/rapla_frm_j.patch $(SOURCES)
	$(call SOURCE_COPY,$(RELEASE_2_0_DIR),eco/rapla_frm_j.patch,$(RELEASE_2_0_SUMS),2.0)
	touch $@

# Write the derivative's change
# The patch holds every change of rtl/, tb/ and model/ since release 2.0's commit, new
# files included once git knows them (git add -N).
derivative_patch:
	git diff 843578d -- rtl tb model > eco/rapla_frm_j.patch
	@echo "eco/rapla_frm_j.patch: $$(grep -c '^diff --git' eco/rapla_frm_j.patch) files changed since release 2.0"

REVERSE = $(if $(1),$(call REVERSE,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# Releases 2.0 and 3.0 synthesize rtl/ itself
ifeq ($(LAYOUT),1.0)
$(STAMPS)/synth.sha: $(BASE_DIR)/rtl.ok
endif

# Release 1.0's layout
# The GDS holds its write time, so the rebuilt database is judged by its final DEF and
# netlist, whose checksums come from a build of release 1.0's commit (run r11).
BASE_LAYOUT_SUMS = eco/release_1.0_layout.sha256
CHECK_SUMS = scripts/check_sums.sh

base_check: $(STAMPS)/base_equal.ok

$(STAMPS)/base_equal.ok: $(BASE_FINAL)/6_final.gds $(BASE_LAYOUT_SUMS)
	set -o pipefail; $(CHECK_SUMS) $(BASE_FINAL) $(BASE_LAYOUT_SUMS) "release 1.0 database" | tee $@

# Expect a DEF with one cell moved by one site to stop the ECO
BASE_CASE = $(BUILD)/base_case

base_check_fails: $(BASE_FINAL)/6_final.gds
	rm -rf $(BASE_CASE) && mkdir -p $(BASE_CASE)
	cp $(BASE_FINAL)/6_final.v $(BASE_CASE)/
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \15 /' $(BASE_FINAL)/6_final.def > $(BASE_CASE)/6_final.def
	! $(CHECK_SUMS) $(BASE_CASE) $(BASE_LAYOUT_SUMS) "release 1.0 database" > $(BASE_CASE)/check.log 2>&1
	cat $(BASE_CASE)/check.log
	grep -q "FAIL release 1.0 database: 6_final.def differs from its checksum" $(BASE_CASE)/check.log
	grep -q "6_final.v equals its checksum" $(BASE_CASE)/check.log
	@echo "release 1.0 check stopped on the moved cell as it must"

# Synthesis of release 1.1's RTL
# Sign-off's equivalence checks of releases 1.1 and 1.2 compare their final netlists with
# it, and the patch copies its changed logic.
ECO_DIR = $(BUILD)/eco
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES = $(RELEASE_1_2_RTL_FILES)

$(STAMPS)/eco_synth.sha: $(RELEASE_1_2_DIR)/rtl.ok FORCE
	$(STAMP) $(call SETTING,$(call PORTABLE,$(subst THREADS=$(THREADS) ,,$(SYNTHESIZE)))) $(ECO_RTL_FILES) \
	  $(FLOW_SDC) $(call RELEASE_FILES,$(wildcard $(dir $(FLOW_SDC))*.sdc)) tools/synth.tcl

eco_synth: $(ECO_NETLIST)

$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	set -o pipefail; $(SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

equivalence_eco: SYNTH_DIR = $(ECO_SYNTH_DIR)
equivalence_eco: $(ECO_NETLIST)
	$(call EQUIVALENCE,$(ECO_NETLIST),$(BUILD)/equivalence/eco_synth)

# Logic patch
# Cones of the registers, macros and pads whose inputs changed are copied from the new
# synthesis, down to nets that the layout already drives with the same function.
ECO_NAME = eco_1_1
ECO_PATCH = $(ECO_DIR)/patch.tcl
ECO_LIBS = $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)

eco_patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_NETLIST) $(STAMPS)/base_equal.ok scripts/eco_patch.py
	python3 scripts/eco_patch.py --old-synth $(NETLIST) --new-synth $(ECO_NETLIST) --layout $(BASE_FINAL)/6_final.v \
	  --lib $(ECO_LIBS) --prefix $(ECO_NAME) --patch $@ --report $(ECO_DIR)/patch.rpt

# Apply the patch to release 1.0's final database, place and route it
ECO_VARIANT = eco
ECO_FINAL = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)

$(STAMPS)/eco_logic.sha: $(ECO_PATCH) FORCE
	$(STAMP) flow/scripts/eco_logic.tcl $(ECO_PATCH) $(BASE_FINAL)/6_final.def

eco_logic: $(ECO_FINAL)/6_1_fill.odb

$(ECO_FINAL)/6_1_fill.odb: $(STAMPS)/eco_logic.sha
	@mkdir -p $(ECO_FINAL)
	$(call ORFS_RUN,flow/scripts/eco_logic.tcl,eco_logic) FLOW_VARIANT=$(ECO_VARIANT) \
	  ECO_START_DB=$(abspath $(BASE_FINAL))/6_final.odb ECO_PATCH=$(abspath $(ECO_PATCH)) \
	  ECO_RESULTS_DIR=$(abspath $(ECO_FINAL)) ECO_FILL_PREFIX=$(ECO_NAME)_FILLER_

eco_finish: $(ECO_FINAL)/6_final.gds

$(ECO_FINAL)/6_final.gds: $(STAMPS)/final.sha $(ECO_FINAL)/6_1_fill.odb
	$(call ORFS_RUN,flow/scripts/final.tcl,final) FLOW_VARIANT=$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(MAKE) --no-print-directory stage_report STAGE=6_final VARIANT=$(ECO_VARIANT)

# Picture of the new cells in place, with their wires
eco_picture: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(ECO_REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(ECO_FINAL))/6_final.def IMAGE_FILE=$(abspath $(ECO_REPORTS))/eco_cells.png \
	  IMAGE_CELLS='$(ECO_NAME)_cell_*' IMAGE_NETS='$(ECO_NAME)_net_*' IMAGE_MARGIN=15 \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/eco_picture.tcl

# Nets and layers whose wires the ECO changed
eco_wires: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_wires.py --before $(BASE_FINAL)/6_final.def --after $(ECO_FINAL)/6_final.def \
	  --report $(ECO_REPORTS)/eco_wires.txt
