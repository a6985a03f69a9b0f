# Hand-off views of the signed-off chip

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_FROM ?= $(FINAL)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture bist jtag

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

# List a mode's constraint files as the sign-off configuration gives them
MODE_SDC = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next((mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]), [])))' \
  $(SIGNOFF_CONFIG) $(1))

# Find the final stage's files when the rules are used
# The final folder is named further down the Makefile than this file is included.
.SECONDEXPANSION:

.PHONY: handoff handoff_check handoff_check_views handoff_check_timing handoff_check_fails

handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "hand-off views of $(HANDOFF_FROM)/6_final.odb in $(HANDOFF)"

# Copy the layout and the netlist as the final stage left them
$(HANDOFF)/$(DESIGN).gds: $$(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $$(HANDOFF_FROM)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Name the one extraction of the final stage after each corner
# The platform has a single rule file with a single model, so every corner gets the same
# parasitics.
$(HANDOFF)/$(DESIGN)_%.spef: $$(HANDOFF_FROM)/6_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# Write the abstract with a pin at each bond pad
$(HANDOFF)/$(DESIGN).lef: $$(HANDOFF_FROM)/6_final.odb flow/scripts/handoff_lef.tcl
	@mkdir -p $(HANDOFF)
	$(call ORFS_RUN,flow/scripts/handoff_lef.tcl,handoff_lef) FLOW_VARIANT=$(FINAL_VARIANT) \
	  HANDOFF_ODB=$(abspath $<) HANDOFF_LEF=$(abspath $@)

# Join each mode's constraint files in the order that sign-off reads them
$(HANDOFF)/$(DESIGN)_%.sdc: $$(SIGNOFF_CONFIG) $(call RELEASE_FILES,$(wildcard flow/constraints/*.sdc))
	@mkdir -p $(HANDOFF)
	@test -n "$(call MODE_SDC,$*)" || { echo "no constraint files for mode $*"; exit 1; }
	{ echo "# $(DESIGN) $* mode, joined by make handoff from $(call MODE_SDC,$*)"; \
	  echo; echo "# Propagate the routed clock trees"; echo "set ::clock_tree_built 1"; \
	  for file in $(call MODE_SDC,$*); do echo; echo "# $$file"; cat $$file; done; } > $@

# Leave the board's drivers out of the models, and add the model's own constraints
# The board that uses a model gives its own drivers, and a driving cell on a clock port
# can go into every arc of the model.
MODEL_CONSTRAINTS ?= flow/handoff_model.sdc

$(HANDOFF_WORK)/$(DESIGN)_func_model.sdc: $(HANDOFF)/$(DESIGN)_func.sdc $(MODEL_CONSTRAINTS)
	@mkdir -p $(HANDOFF_WORK)
	{ grep -v '^set_driving_cell' $<; echo; echo "# $(MODEL_CONSTRAINTS)"; cat $(MODEL_CONSTRAINTS); } > $@

# Write each corner's model in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $$(HANDOFF_FROM)/6_final.odb $(HANDOFF)/$(DESIGN)_%.spef \
    $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc flow/scripts/handoff_model.tcl
	$(call ORFS_RUN,flow/scripts/handoff_model.tcl,handoff_model_$*) FLOW_VARIANT=$(FINAL_VARIANT) CORNERS=$* \
	  HANDOFF_ODB=$(abspath $<) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(DESIGN)_$*.spef) \
	  HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc) HANDOFF_LIB=$(abspath $@)

# Read the views back
# The views are read as they stand, so that a missing one fails here instead of being built.
HANDOFF_CHECK = $(BUILD)/handoff_check
CHECK_LEF ?= $(HANDOFF)/$(DESIGN).lef
CHECK_LIB ?= $(HANDOFF)/$(DESIGN)_$(1).lib
CHECK_BOARD_SDC ?= $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc
CHECK_SDC ?= $(HANDOFF)/$(DESIGN)_$(1).sdc
CHECK_SPEF ?= $(HANDOFF)/$(DESIGN)_$(1).spef
CHECK_MODES ?= $(HANDOFF_MODES)
CHECK_CORNERS ?= $(HANDOFF_CORNERS)
VIEW_CHECKS = $(addprefix handoff_views_,$(CHECK_CORNERS))
TIMING_CHECKS = $(foreach mode,$(CHECK_MODES),$(addprefix handoff_timing_$(mode)_,$(CHECK_CORNERS)))

handoff_check: handoff_check_views handoff_check_timing
	@cat $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .rpt,$(VIEW_CHECKS) $(TIMING_CHECKS)))
	@echo "hand-off views read back"

handoff_check_views: $(VIEW_CHECKS)

handoff_check_timing: $(TIMING_CHECKS)

.PHONY: $(VIEW_CHECKS) $(TIMING_CHECKS)

# Read the abstract with each corner's model, and time a board that holds only the chip
$(VIEW_CHECKS): handoff_views_%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/$@.rpt
	$(call ORFS_RUN,flow/scripts/handoff_check_views.tcl,$@) FLOW_VARIANT=$(FINAL_VARIANT) CHECK_CORNER=$* \
	  CHECK_LEF=$(abspath $(CHECK_LEF)) CHECK_LIB=$(abspath $(call CHECK_LIB,$*)) \
	  CHECK_BOARD_SDC=$(abspath $(CHECK_BOARD_SDC)) CHECK_REPORT=$(abspath $(HANDOFF_CHECK))/$@.rpt

# Time the netlist in each mode at each corner
$(TIMING_CHECKS): handoff_timing_%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/$@.rpt
	$(call ORFS_RUN,flow/scripts/handoff_check_timing.tcl,$@) FLOW_VARIANT=$(FINAL_VARIANT) \
	  CORNERS=$(lastword $(subst _, ,$*)) CHECK_MODE=$(firstword $(subst _, ,$*)) \
	  CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN).v) \
	  CHECK_SDC=$(abspath $(call CHECK_SDC,$(firstword $(subst _, ,$*)))) \
	  CHECK_SPEF=$(abspath $(call CHECK_SPEF,$(lastword $(subst _, ,$*)))) \
	  CHECK_REPORT=$(abspath $(HANDOFF_CHECK))/$@.rpt

# Expect each broken view to fail the read-back
handoff_check_fails:
	@mkdir -p $(BUILD)/handoff_bad
	! $(MAKE) --no-print-directory handoff_views_slow HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_LEF=tests/cases/handoff_no_pins.lef > $(BUILD)/handoff_bad_lef.log 2>&1
	grep "FLW-0238.*which the abstract lacks" $(BUILD)/handoff_bad_lef.log
	! $(MAKE) --no-print-directory handoff_views_typ HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_LIB=tests/cases/handoff_truncated.lib > $(BUILD)/handoff_bad_lib.log 2>&1
	grep "FLW-0240" $(BUILD)/handoff_bad_lib.log
	! $(MAKE) --no-print-directory handoff_views_fast HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_LIB=tests/cases/handoff_one_pin.lib > $(BUILD)/handoff_bad_pins.log 2>&1
	grep "FLW-0231.*lacks pin line_data" $(BUILD)/handoff_bad_pins.log
	! $(MAKE) --no-print-directory handoff_timing_func_fast HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_SDC=tests/cases/handoff_no_clocks.sdc > $(BUILD)/handoff_bad_sdc.log 2>&1
	grep "FLW-0241" $(BUILD)/handoff_bad_sdc.log
	{ cat $(HANDOFF)/$(DESIGN)_func.sdc; echo 'set_case_analysis 0 [get_ports ring_clk]'; } \
	  > $(BUILD)/handoff_bad/func_ring_clock_held.sdc
	! $(MAKE) --no-print-directory handoff_timing_func_slow HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_SDC=$(BUILD)/handoff_bad/func_ring_clock_held.sdc > $(BUILD)/handoff_bad_clock.log 2>&1
	grep "FLW-0242.*registers without a clock" $(BUILD)/handoff_bad_clock.log
	! $(MAKE) --no-print-directory handoff_timing_jtag_slow HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_SPEF=tests/cases/handoff_one_net.spef > $(BUILD)/handoff_bad_spef.log 2>&1
	grep "FLW-0243" $(BUILD)/handoff_bad_spef.log
	$(MAKE) --no-print-directory $(BUILD)/handoff_bad/views/$(DESIGN)_slow.lib HANDOFF=$(BUILD)/handoff_bad/views \
	  HANDOFF_WORK=$(BUILD)/handoff_bad/work MODEL_CONSTRAINTS=tests/cases/handoff_model_case_only.sdc \
	  > $(BUILD)/handoff_bad_model.log 2>&1
	! $(MAKE) --no-print-directory handoff_views_slow HANDOFF_CHECK=$(BUILD)/handoff_bad \
	  CHECK_LIB=$(BUILD)/handoff_bad/views/$(DESIGN)_slow.lib \
	  CHECK_BOARD_SDC=$(BUILD)/handoff_bad/work/$(DESIGN)_func_model.sdc >> $(BUILD)/handoff_bad_model.log 2>&1
	grep "FLW-0245.*sys_clk setup.*line_data" $(BUILD)/handoff_bad_model.log
	@echo "hand-off read-back failed on each broken view as it must"
