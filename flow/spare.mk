# Spare cells on the routed database

.PHONY: spare_cells spare_finish spare_report spare_report_fails spare_picture

SPARE_VARIANT = spare
SPARE_FINAL = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(SPARE_VARIANT)
SPARE_REPORTS = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(SPARE_VARIANT)

# Add the spare clusters with every cell of the routed database locked, and route their ties
# Both parts add them by release 1.2's rules. Release 3.0 runs the scripts through
# spare_j.tcl, which finds its packet buffer channel.
SPARE_SCRIPTS = $(addprefix flow/scripts/,spare_cells.tcl spare_common.tcl grt_prepare.tcl \
  $(if $(filter j,$(LAYOUT)),spare_j.tcl))
SPARE_START = $(BASE_FINAL)
SPARE_START_OK = $(BASE_FINAL)/6_final.gds
SPARE_RUN_SCRIPT = $(if $(filter j,$(LAYOUT)),flow/scripts/spare_j.tcl,flow/scripts/$(1))
SPARE_RUN_ARGUMENT = $(if $(filter j,$(LAYOUT)),SPARE_SCRIPT=$(1))

$(STAMPS)/spare_cells.sha: $(SPARE_START_OK) FORCE
	$(STAMP) $(SPARE_SCRIPTS) $(SPARE_START)/6_final.def

spare_cells: $(SPARE_FINAL)/6_1_fill.odb

$(SPARE_FINAL)/6_1_fill.odb: $(STAMPS)/spare_cells.sha $(SPARE_START_OK)
	@mkdir -p $(SPARE_FINAL)
	$(call ORFS_RUN,$(call SPARE_RUN_SCRIPT,spare_cells.tcl),spare_cells) $(call SPARE_RUN_ARGUMENT,spare_cells.tcl) \
	  FLOW_VARIANT=$(SPARE_VARIANT) \
	  SPARE_START_DB=$(abspath $(SPARE_START))/6_final.odb SPARE_RESULTS_DIR=$(abspath $(SPARE_FINAL)) \
	  SPARE_FILL_PREFIX=fill_1_2_ SPARE_CLEAR_HEIGHT=120 SPARE_UNIT_REACH=40

spare_finish: $(SPARE_FINAL)/6_final.gds

$(SPARE_FINAL)/6_final.gds: $(STAMPS)/final.sha $(SPARE_FINAL)/6_1_fill.odb
	$(call ORFS_RUN,flow/scripts/final.tcl,final) FLOW_VARIANT=$(SPARE_VARIANT)
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-gds
	$(MAKE) --no-print-directory stage_report STAGE=6_final VARIANT=$(SPARE_VARIANT)

# Report the clusters and write their list
# The report fails on a register over SPARE_DISTANCE_LIMIT from a spare flop, a unit with
# registers and no cluster among them, a cluster in a halo or channel, and a spare that
# is not tied and left open as the mix says.
# The list names the layout run that placed the spares.
SPARE_DISTANCE_LIMIT = 300
SPARE_LIST ?= $(TESTER_VIEWS)/spare_cells$(LAYOUT_SUFFIX).csv
SPARE_RUN = $(LAYOUT_RUN)
SPARE_REPORT = $(call ORFS_RUN,$(call SPARE_RUN_SCRIPT,spare_report.tcl),spare_report$(1)) \
  $(call SPARE_RUN_ARGUMENT,spare_report.tcl) FLOW_VARIANT=$(SPARE_VARIANT) \
  SPARE_DATABASE=$(abspath $(SPARE_FINAL))/6_final.odb SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) LAYOUT_RUN=$(SPARE_RUN)

spare_report: $(SPARE_FINAL)/6_final.gds
	@mkdir -p $(SPARE_REPORTS)
	set -o pipefail; $(call SPARE_REPORT,) SPARE_LIST=$(abspath $(SPARE_LIST)) 2>&1 | tee $(SPARE_REPORTS)/spare_report.log

# Expect the report to fail with the clusters of the packet buffer channel left out
spare_report_fails: $(SPARE_FINAL)/6_final.gds
	@mkdir -p $(SPARE_REPORTS)
	clusters="$$(grep ',packet buffer channel,' $(SPARE_LIST) | cut -d , -f 1 | sort -u | tr '\n' ' ')"; \
	  test -n "$$clusters"; \
	  ! $(call SPARE_REPORT,_fails) SPARE_LEAVE_OUT="$$clusters" > $(SPARE_REPORTS)/spare_report_fails.log 2>&1
	grep "Spare report\|FAIL" $(SPARE_REPORTS)/spare_report_fails.log
	grep -q "FAIL no cluster lies in the channel between the packet buffer pairs" $(SPARE_REPORTS)/spare_report_fails.log
	@echo "spare report failed with the channel's clusters left out as it must"

# Picture of the clusters over the placed cells
spare_picture: $(SPARE_FINAL)/6_final.gds
	@mkdir -p $(SPARE_REPORTS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(SPARE_FINAL))/6_final.def \
	  IMAGE_FILE=$(abspath $(SPARE_REPORTS))/spare_cells.png \
	  LEF_FILES="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  $(OPENROAD_VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/spare_picture.tcl
