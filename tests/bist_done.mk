# BIST through the TAP, on the RTL of both parts

BIST_DONE_WORK = $(BUILD)/bist_done
BIST_DONE_DELAYS_NS ?= 0 35
BIST_RESTART_US ?= 90
BIST_DESIGNS = design.json design_j.json
RUN_BIST_TAP = $(SIM_ENV) python3 tests/bist_done/run_bist_done.py

.PHONY: bist_done_skew bist_line_restart bist_tap_fails

# Run BIST once on each top with a fault in port B of u_es_ram1, with the system engine's
# fail bit 1 reaching the TAP's synchronizer together with done and 35 ns after it, and
# once with a fault in port A, with the line engine's fail bit 1 reaching it just after
# the first tck edge that follows line done. No tck edge may see a done before its
# engine's fail bit, and the tester must read 0x00B7 and 0x008E.
bist_done_skew:
	@mkdir -p $(BIST_DONE_WORK)
	failed=0; \
	for design in $(BIST_DESIGNS); do \
	  for delay in $(BIST_DONE_DELAYS_NS); do \
	    $(RUN_BIST_TAP) --design $$design --case sys_skew --delay-ns $$delay \
	      --work $(BIST_DONE_WORK)/$${design%.json}_$$delay || failed=$$((failed + 1)); \
	  done; \
	  $(RUN_BIST_TAP) --design $$design --case line_skew \
	    --work $(BIST_DONE_WORK)/$${design%.json}_line || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bist done: $$failed runs failed"; exit 1; }

# Load BIST again 90 us after the first load, while the line engine marches u_es_ram1,
# on a fault-free chip of each part, which must read 0x0015 at the full run time
bist_line_restart:
	@mkdir -p $(BIST_DONE_WORK)
	failed=0; \
	for design in $(BIST_DESIGNS); do \
	  $(RUN_BIST_TAP) --design $$design --case line_restart --restart-us $(BIST_RESTART_US) \
	    --work $(BIST_DONE_WORK)/$${design%.json}_restart || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bist restart: $$failed runs failed"; exit 1; }

# Expect the same runs to fail on release 2.1's RTL without the mends
# Done through two stages, as the fail bits, must be caught by both skew cases, and a
# March engine that issues in its start cycle and compares the interrupted reads by the
# line restart, which then reads 0x005F (line engine and u_es_ram0 failed).
bist_tap_fails:
	@mkdir -p $(BIST_DONE_WORK)
	$(RUN_BIST_TAP) --case sys_skew --delay-ns 35 --fault tests/cases/bench_done_two_stages.patch \
	  --work $(BIST_DONE_WORK)/fault_sys > $(BIST_DONE_WORK)/fault_sys.log 2>&1; test $$? -eq 1
	grep -m 1 "BENCH FAIL: .* loads BIST_STATUS 0015, done before the fail bit of u_es_ram1" \
	  $(BIST_DONE_WORK)/fault_sys.log
	$(RUN_BIST_TAP) --case line_skew --fault tests/cases/bench_done_two_stages.patch \
	  --work $(BIST_DONE_WORK)/fault_line > $(BIST_DONE_WORK)/fault_line.log 2>&1; test $$? -eq 1
	grep -m 1 "BENCH FAIL: .* line done before the line engine's fail bit of u_es_ram1" \
	  $(BIST_DONE_WORK)/fault_line.log
	$(RUN_BIST_TAP) --case line_restart --restart-us $(BIST_RESTART_US) --fault tests/cases/bench_bist_restart.patch \
	  --work $(BIST_DONE_WORK)/fault_restart > $(BIST_DONE_WORK)/fault_restart.log 2>&1; test $$? -eq 1
	grep -m 1 "BENCH FAIL: .* BIST loaded again [0-9.]* us into a run: BIST_STATUS 005f, expected 0015" \
	  $(BIST_DONE_WORK)/fault_restart.log
	@echo "the BIST TAP bench failed on done through two stages and on the restart without its mend as it must"
