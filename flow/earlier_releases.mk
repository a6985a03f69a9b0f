# Releases 1.1 to 2.0, built at their own commit

.PHONY: release_2_0_layout

# Unpack the commit where the earlier releases' build last ran
# Releases 1.1 to 1.3 are ECOs on release 1.0's database and release 2.0 a layout of its
# own RTL, all built by that commit's make into a build folder of their own. The tree is
# unpacked once, so that builds of several parts can use it side by side.
EARLIER_COMMIT = 7fb10ec
RELEASE_2_0_HOME = $(BUILD)/release_2_0
RELEASE_2_0_SOURCE = $(RELEASE_2_0_HOME)/src
RELEASE_2_0_BUILD = $(abspath $(RELEASE_2_0_HOME))/build
EARLIER_UNPACKED = $(RELEASE_2_0_HOME)/src_$(EARLIER_COMMIT).ok

$(EARLIER_UNPACKED):
	rm -rf $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_HOME)/src_*.ok && mkdir -p $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_BUILD)
	set -o pipefail; git archive $(EARLIER_COMMIT) | tar -x -C $(RELEASE_2_0_SOURCE)
	touch $@

# Make of the earlier commit, for one release
# Layouts there repeat the release builds only at their thread count of 6. Each release
# writes its tester views into a folder of its own, since releases 1.1 to 1.3 would
# otherwise share one.
EARLIER_MAKE = $(MAKE) -j1 --no-print-directory -C $(RELEASE_2_0_SOURCE) RELEASE=$(RELEASE_OF_$(1)) \
  BUILD=$(RELEASE_2_0_BUILD) THREADS=6 LAYOUT_RUN=$(LAYOUT_RUN_$(1)) TESTER_VIEWS=$(RELEASE_2_0_BUILD)/tester_$(1)

# Build release 2.0 and hold it to its checksums
# Both current parts keep release 2.0's pinout, so their frozen checks start from its final
# DEF. The build checks its final DEF and netlist against the release build's (run r27)
# and fails on a moved spare.
release_2_0_layout: $(EARLIER_UNPACKED)
	$(call EARLIER_MAKE,2_0) release_2_0_check release_2_0_check_fails

# Releases, their configurations and the layout runs that their committed tester views name
RELEASE_OF_2_0 = 2.0
RELEASE_OF_1_3 = 1.3
RELEASE_OF_1_2 = 1.2
RELEASE_OF_1_1 = 1.1
CONFIG_OF_2_0 = rapla_frm_2_0
CONFIG_OF_1_3 = rapla_frm_1_3
CONFIG_OF_1_2 = rapla_frm_1_2
CONFIG_OF_1_1 = rapla_frm
LAYOUT_RUN_2_0 = r26
LAYOUT_RUN_1_3 = r20
LAYOUT_RUN_1_2 = r20
LAYOUT_RUN_1_1 = r20

# Checks and simulations of each release besides sign-off, as its own make signoff ran them
EARLIER_CHECKS_1_1 = base_check_fails eco_picture eco_wires
EARLIER_CHECKS_1_2 = $(EARLIER_CHECKS_1_1) release_1_1_check_fails spare_report spare_report_fails spare_picture spare_wires
EARLIER_CHECKS_1_3 = $(EARLIER_CHECKS_1_2) metal_synth metal_proof_fails release_1_2_check_fails metal_spares metal_picture \
  metal_wires metal_masks
EARLIER_CHECKS_2_0 = release_1_3_layout spare_report spare_report_fails spare_picture release_2_0_reports
EARLIER_SIMS_1_3 = bist_netlist_line_stop bist_netlist_line_stop_fails
EARLIER_SIMS_2_0 = bist_netlist_line_stop bist_netlist_line_stop_fails
EARLIER_AFTER_2_0 = power_breakdown power_breakdown_fails pad_edges pad_edges_fails

# Release 2.0's design description, with the paths of the unpacked tree
$(RELEASE_2_0_BUILD)/design_2_0.json: $(EARLIER_UNPACKED)
	python3 scripts/design_copy.py --design $(RELEASE_2_0_SOURCE)/design.json --folder $(abspath $(RELEASE_2_0_SOURCE)) \
	  --output $@

# Steps of one release: its layout and checks, sign-off from this checkout, and the
# netlist simulations and reports on its final database
define EARLIER_STEPS
.PHONY: before_$(1) sign_$(1) after_$(1)
before_$(1): $(EARLIER_UNPACKED) $(if $(filter 2_0,$(1)),$(RELEASE_2_0_BUILD)/design_2_0.json)
	$(call EARLIER_MAKE,$(1)) gds
	$(call EARLIER_MAKE,$(1)) $(EARLIER_CHECKS_$(1))
	$(call EARLIER_MAKE,$(1)) tester_views

sign_$(1):
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/$(CONFIG_OF_$(1)).toml -D build=$(RELEASE_2_0_BUILD) \
	  -D source=$(abspath $(RELEASE_2_0_SOURCE)) --out $(BUILD)/signoff/$(CONFIG_OF_$(1)) -j $$(THREADS) $$(SIGNOFF_FLAGS) \
	  2>&1 | tee $(BUILD)/signoff/$(CONFIG_OF_$(1)).log $$(SIGN_GOES_ON)

after_$(1):
	$(call EARLIER_MAKE,$(1)) check_pinout 'PINOUT_DEF=$$$$(FINAL)/6_final.def'
	$(call EARLIER_MAKE,$(1)) netlist_sims $(EARLIER_SIMS_$(1)) 'SIM_NETLIST=$$$$(FINAL)/6_final.v' \
	  'SIM_CHAINS=$$$$(TESTER_VIEWS)/scan_chains.txt'
	$(call EARLIER_MAKE,$(1)) clock_tree_report clock_tree_report_fails STAGE=6_final 'VARIANT=$$$$(FINAL_VARIANT)'
	$(if $(EARLIER_AFTER_$(1)),$(call EARLIER_MAKE,$(1)) $(EARLIER_AFTER_$(1)) \
	  POWER_DIR=$(abspath $(BUILD))/signoff/$(CONFIG_OF_$(1))/power)
endef

$(foreach part,2_0 1_3 1_2 1_1,$(eval $(call EARLIER_STEPS,$(part))))
