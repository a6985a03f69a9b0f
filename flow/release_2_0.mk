# Release 2.0, laid out again from the current RTL

.PHONY: release_1_3_layout synth_2_0 equivalence_synth_2_0 release_2_0_reports

# Release 1.3's database
# The frozen check of release 2.0 starts from its final DEF, held to release 1.3's checksums.
release_1_3_layout:
	$(MAKE) --no-print-directory RELEASE=1.3 release_1_3_check release_1_3_check_fails

# Synthesis of the current RTL and its proof
synth_2_0:
	$(MAKE) --no-print-directory RELEASE=2.0 synth

equivalence_synth_2_0:
	$(MAKE) --no-print-directory RELEASE=2.0 equivalence_synth

release_2_0_reports:
	@true

# Release 2.0's database
# Release 2.0 is laid out from rtl/ with its default parameters, which also serve
# Rapla-FRM-J. Its final DEF and netlist are held to the checksums of run r27, and the
# frozen check of Rapla-FRM-J starts from them.
.PHONY: release_2_0_check release_2_0_check_fails release_2_0_layout
RELEASE_2_0_LAYOUT_SUMS = eco/release_2.0_layout.sha256
RELEASE_2_0_FINAL = $(BUILD)/orfs_2_0/results/ihp-sg13g2/rapla_frm/$(SPARE_VARIANT)

release_2_0_check: $(BUILD)/stamps_2_0/release_equal.ok

$(BUILD)/stamps_2_0/release_equal.ok: $(RELEASE_2_0_FINAL)/6_final.gds $(RELEASE_2_0_LAYOUT_SUMS)
	set -o pipefail; $(CHECK_SUMS) $(RELEASE_2_0_FINAL) $(RELEASE_2_0_LAYOUT_SUMS) "release 2.0 database" | tee $@

release_2_0_layout:
	$(MAKE) --no-print-directory RELEASE=2.0 release_2_0_check

# Expect a DEF with one spare moved by one site to stop the check
RELEASE_2_0_CASE = $(BUILD)/release_2_0_case

release_2_0_check_fails: $(RELEASE_2_0_FINAL)/6_final.gds
	rm -rf $(RELEASE_2_0_CASE) && mkdir -p $(RELEASE_2_0_CASE)
	cp $(RELEASE_2_0_FINAL)/6_final.v $(RELEASE_2_0_CASE)/
	awk '$$2 == "spare_00_dff0" && $$5 == "PLACED" { $$7 += 480 } { print }' $(RELEASE_2_0_FINAL)/6_final.def \
	  > $(RELEASE_2_0_CASE)/6_final.def
	! cmp -s $(RELEASE_2_0_FINAL)/6_final.def $(RELEASE_2_0_CASE)/6_final.def
	! $(CHECK_SUMS) $(RELEASE_2_0_CASE) $(RELEASE_2_0_LAYOUT_SUMS) "release 2.0 database" > $(RELEASE_2_0_CASE)/check.log 2>&1
	cat $(RELEASE_2_0_CASE)/check.log
	grep -q "FAIL release 2.0 database: 6_final.def differs from its checksum" $(RELEASE_2_0_CASE)/check.log
	grep -q "6_final.v equals its checksum" $(RELEASE_2_0_CASE)/check.log
	@echo "release 2.0 check stopped on the moved spare as it must"
