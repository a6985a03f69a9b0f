# Release 2.0's database, built at its own commit

.PHONY: release_2_0_layout

# Build release 2.0 at the commit where its build last ran, and hold it to its checksums
# Both parts keep release 2.0's pinout, so their frozen checks start from its final DEF.
# The build there checks its final DEF and netlist against the release build's (run r27)
# and fails on a moved spare, with the thread count of that build.
RELEASE_2_0_COMMIT = 7fb10ec
RELEASE_2_0_HOME = $(BUILD)/release_2_0
RELEASE_2_0_SOURCE = $(RELEASE_2_0_HOME)/src
RELEASE_2_0_BUILD = $(abspath $(RELEASE_2_0_HOME))/build

release_2_0_layout:
	rm -rf $(RELEASE_2_0_SOURCE) && mkdir -p $(RELEASE_2_0_SOURCE) $(RELEASE_2_0_BUILD)
	set -o pipefail; git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_SOURCE)
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_SOURCE) RELEASE=2.0 BUILD=$(RELEASE_2_0_BUILD) THREADS=6 \
	  release_2_0_check release_2_0_check_fails
