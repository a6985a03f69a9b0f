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
