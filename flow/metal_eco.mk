# Metal-only ECO on release 1.2's database

.PHONY: release_1_2_check release_1_2_check_fails release_1_3_check release_1_3_check_fails metal_synth equivalence_metal_synth metal_netlist metal_sim metal_proof metal_proof_fails equivalence_metal metal_eco \
        metal_finish \
        metal_spares metal_picture metal_wires metal_masks

METAL_VARIANT = metal
METAL_FINAL = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(METAL_VARIANT)
METAL_REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(METAL_VARIANT)

# Release 1.2's layout
# Its final DEF and netlist are held to the checksums of a build of release 1.2's commit
# (run r18).
SPARE_LAYOUT_SUMS = eco/release_1.2_layout.sha256

release_1_2_check: $(STAMPS)/spare_equal.ok

$(STAMPS)/spare_equal.ok: $(SPARE_FINAL)/6_final.gds $(SPARE_LAYOUT_SUMS)
	set -o pipefail; $(CHECK_SUMS) $(SPARE_FINAL) $(SPARE_LAYOUT_SUMS) "release 1.2 database" | tee $@

# Expect a DEF with one spare moved by one site to stop the ECO
SPARE_CASE = $(BUILD)/spare_case

release_1_2_check_fails: $(SPARE_FINAL)/6_final.gds
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)
	cp $(SPARE_FINAL)/6_final.v $(SPARE_CASE)/
	sed '/^ *- spare_00_dff0 /,/;/s/+ PLACED ( \([0-9]*\)0 /+ PLACED ( \15 /' $(SPARE_FINAL)/6_final.def \
	  > $(SPARE_CASE)/6_final.def
	! $(CHECK_SUMS) $(SPARE_CASE) $(SPARE_LAYOUT_SUMS) "release 1.2 database" > $(SPARE_CASE)/check.log 2>&1
	cat $(SPARE_CASE)/check.log
	grep -q "FAIL release 1.2 database: 6_final.def differs from its checksum" $(SPARE_CASE)/check.log
	grep -q "6_final.v equals its checksum" $(SPARE_CASE)/check.log
	@echo "release 1.2 check stopped on the moved spare as it must"

# Synthesis of release 1.3's RTL
# Release 1.3's sign-off compares its final netlist with it.
METAL_SYNTH_DIR = $(BUILD)/metal/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/$(DESIGN).v
METAL_RTL_FILES = $(RELEASE_1_3_RTL_FILES)

$(STAMPS)/metal_synth.sha: $(RELEASE_1_3_DIR)/rtl.ok FORCE
	$(STAMP) $(call SETTING,$(call PORTABLE,$(subst THREADS=$(THREADS) ,,$(SYNTHESIZE)))) $(METAL_RTL_FILES) \
	  $(FLOW_SDC) $(call RELEASE_FILES,$(wildcard $(dir $(FLOW_SDC))*.sdc)) tools/synth.tcl

metal_synth: $(METAL_NETLIST)

$(METAL_NETLIST): SYNTH_DIR = $(METAL_SYNTH_DIR)
$(METAL_NETLIST): RTL_FILES = $(METAL_RTL_FILES)
$(METAL_NETLIST): $(STAMPS)/metal_synth.sha
	@mkdir -p $(METAL_SYNTH_DIR)
	set -o pipefail; $(SYNTHESIZE) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log

equivalence_metal_synth: $(METAL_NETLIST)
	$(call EQUIVALENCE,$(METAL_NETLIST),$(BUILD)/equivalence/metal_synth,$(METAL_SYNTH_DIR))

# Wire the spares in release 1.2's database and write the netlist to check
METAL_ECO = $(call ORFS_RUN,flow/scripts/metal_eco.tcl,metal_eco_$(1)) FLOW_VARIANT=$(METAL_VARIANT) \
  METAL_ECO_STEP=$(1) METAL_ECO_START_DB=$(abspath $(SPARE_FINAL))/6_final.odb \
  METAL_ECO_RESULTS_DIR=$(abspath $(METAL_FINAL)) METAL_ECO_PREFIX=eco_1_3 \
  METAL_ECO_NETLIST=$(abspath $(METAL_FINAL))/metal_eco_netlist.v

$(STAMPS)/metal_eco.sha: $(STAMPS)/spare_equal.ok FORCE
	$(STAMP) flow/scripts/metal_eco.tcl flow/scripts/grt_prepare.tcl $(SPARE_FINAL)/6_final.def

metal_netlist: $(METAL_FINAL)/metal_eco_netlist.v

$(METAL_FINAL)/metal_eco_netlist.v: $(STAMPS)/metal_eco.sha
	@mkdir -p $(METAL_FINAL) $(METAL_REPORTS)
	$(call METAL_ECO,netlist)

# Simulate BIST with line_clk stopped, and the double load, on the wired netlist
metal_sim: $(STAMPS)/metal_sim.ok

$(STAMPS)/metal_sim.ok: $(METAL_FINAL)/metal_eco_netlist.v
	$(MAKE) --no-print-directory bist_netlist_line_stop BIST_NETLIST=$(METAL_FINAL)/metal_eco_netlist.v \
	  SIM_WORK=$(BUILD)/sim/metal_eco
	sha256sum $(METAL_FINAL)/metal_eco_netlist.v > $@

# Prove the wired netlist equal to release 1.3's RTL, in two steps
# The RTL's synthesis is proved equal to the RTL, and the wired netlist equal to
# that synthesis, netlist against netlist. Against the RTL itself the equivalence tool
# leaves two points of the B2 error count undecided on every routed netlist of the chip,
# release 1.2's included (make equivalence_metal, run apart).
metal_proof: $(STAMPS)/metal_proof.ok

$(STAMPS)/metal_proof.ok: $(METAL_FINAL)/metal_eco_netlist.v $(METAL_NETLIST)
	$(call EQUIVALENCE,$(METAL_NETLIST),$(BUILD)/equivalence/metal_synth,$(METAL_SYNTH_DIR))
	$(call EQUIVALENCE_NETLISTS,$(METAL_NETLIST),$(METAL_FINAL)/metal_eco_netlist.v,$(BUILD)/equivalence/metal_eco_synth)
	sha256sum $(METAL_NETLIST) $(METAL_FINAL)/metal_eco_netlist.v > $@

# Expect the wired netlist with the HOLD exit's line done input tied low to fail the proof
# A real difference can end without an answer as well as with one: only a pass counts.
METAL_PROOF_CASE = $(BUILD)/equivalence/metal_eco_fault

metal_proof_fails: EQUIVALENCE_BUDGET = 120

metal_proof_fails: $(METAL_FINAL)/metal_eco_netlist.v $(METAL_NETLIST)
	rm -rf $(METAL_PROOF_CASE) && mkdir -p $(METAL_PROOF_CASE)
	sed '/ spare_28_mux (/,/;/s/\.A1([^)]*)/.A1(spare_28_tie2_low)/' $(METAL_FINAL)/metal_eco_netlist.v \
	  > $(METAL_PROOF_CASE)/fault.v
	! cmp -s $(METAL_FINAL)/metal_eco_netlist.v $(METAL_PROOF_CASE)/fault.v
	! $(call EQUIVALENCE_NETLISTS,$(METAL_NETLIST),$(METAL_PROOF_CASE)/fault.v,$(METAL_PROOF_CASE)/work) \
	  > $(METAL_PROOF_CASE)/proof.log 2>&1
	tail -n 1 $(METAL_PROOF_CASE)/proof.log
	@echo "wired netlist proof failed on the tied HOLD exit as it must"

# Prove the wired netlist against release 1.3's RTL directly
# The synthesis folder is named in the call, since a target's own SYNTH_DIR would pass to
# the whole layout chain below it.
equivalence_metal: $(METAL_FINAL)/metal_eco_netlist.v $(METAL_NETLIST)
	$(call EQUIVALENCE,$(METAL_FINAL)/metal_eco_netlist.v,$(BUILD)/equivalence/metal_eco,$(METAL_SYNTH_DIR))

# Release 1.3's layout
# Release 2.0's frozen check starts from it, so its final DEF and netlist are held to the
# checksums of release 1.3's build (run r22).
METAL_LAYOUT_SUMS = eco/release_1.3_layout.sha256

release_1_3_check: $(STAMPS)/metal_equal.ok

$(STAMPS)/metal_equal.ok: $(METAL_FINAL)/6_final.gds $(METAL_LAYOUT_SUMS)
	set -o pipefail; $(CHECK_SUMS) $(METAL_FINAL) $(METAL_LAYOUT_SUMS) "release 1.3 database" | tee $@

# Expect a netlist with one spare's pin moved to stop the check
METAL_CASE = $(BUILD)/metal_case

release_1_3_check_fails: $(METAL_FINAL)/6_final.gds
	rm -rf $(METAL_CASE) && mkdir -p $(METAL_CASE)
	cp $(METAL_FINAL)/6_final.def $(METAL_CASE)/
	sed '/ spare_28_mux (/,/;/s/\.A1([^)]*)/.A1(spare_28_tie2_low)/' $(METAL_FINAL)/6_final.v > $(METAL_CASE)/6_final.v
	! cmp -s $(METAL_FINAL)/6_final.v $(METAL_CASE)/6_final.v
	! $(CHECK_SUMS) $(METAL_CASE) $(METAL_LAYOUT_SUMS) "release 1.3 database" > $(METAL_CASE)/check.log 2>&1
	cat $(METAL_CASE)/check.log
	grep -q "FAIL release 1.3 database: 6_final.v differs from its checksum" $(METAL_CASE)/check.log
	grep -q "6_final.def equals its checksum" $(METAL_CASE)/check.log
	@echo "release 1.3 check stopped on the moved pin as it must"

# Wire the spares again, check the netlist against the simulated one, and route
metal_eco: $(METAL_FINAL)/6_1_fill.odb

$(METAL_FINAL)/6_1_fill.odb: $(STAMPS)/metal_sim.ok $(STAMPS)/metal_proof.ok
	$(call METAL_ECO,route)

metal_finish: $(METAL_FINAL)/6_final.gds

$(METAL_FINAL)/6_final.gds: $(STAMPS)/final.sha $(METAL_FINAL)/6_1_fill.odb
	$(call ORFS_RUN,flow/scripts/final.tcl,final) FLOW_VARIANT=$(METAL_VARIANT)
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-gds
	$(MAKE) --no-print-directory stage_report STAGE=6_final VARIANT=$(METAL_VARIANT)

# List the spares, with the used ones and their nets
METAL_SPARE_LIST ?= $(TESTER_VIEWS)/spare_cells_1_3.csv

metal_spares: $(METAL_FINAL)/6_final.gds
	$(call REQUIRE_RUN,the spare list)
	$(call ORFS_RUN,flow/scripts/spare_use.tcl,spare_use) FLOW_VARIANT=$(METAL_VARIANT) \
	  SPARE_DATABASE=$(abspath $(METAL_FINAL))/6_final.odb SPARE_LIST=$(abspath $(METAL_SPARE_LIST)) \
	  LAYOUT_RUN=$(LAYOUT_RUN)

# Picture of the used spares and their new wires
metal_picture: $(METAL_FINAL)/6_final.gds
	@mkdir -p $(METAL_REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(METAL_FINAL))/6_final.def IMAGE_FILE=$(abspath $(METAL_REPORTS))/metal_eco.png \
	  IMAGE_CELLS="$$(awk -F ' [|] ' '$$2 ~ /^spare_/ {print $$2}' $(METAL_REPORTS)/metal_eco_route.rpt | sort -u | tr '\n' ' ')" \
	  IMAGE_NETS='eco_1_3_* u_mbist_sys.line_done_cleared' IMAGE_MARGIN=130 \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/eco_picture.tcl

# Nets and layers whose wires the ECO changed
metal_wires: $(METAL_FINAL)/6_final.gds
	@mkdir -p $(METAL_REPORTS)
	python3 scripts/eco_wires.py --before $(SPARE_FINAL)/6_final.def --after $(METAL_FINAL)/6_final.def \
	  --report $(METAL_REPORTS)/metal_wires.txt

# GDS layers that differ from release 1.2's
# The base layers, Metal1 and the top metals with their vias must not change.
METAL_UNCHANGED = Activ GatPoly Cont NWell pSD SalBlock ThickGateOx Metal1 Passiv dfpad TopVia1 TopMetal1 TopVia2 \
  TopMetal2

metal_masks: $(METAL_FINAL)/$(DESIGN).gds $(SPARE_FINAL)/$(DESIGN).gds
	@mkdir -p $(METAL_REPORTS)
	python3 scripts/mask_diff.py --before $(SPARE_FINAL)/$(DESIGN).gds --after $(METAL_FINAL)/$(DESIGN).gds \
	  --unchanged $(METAL_UNCHANGED) --report $(METAL_REPORTS)/metal_masks.txt
