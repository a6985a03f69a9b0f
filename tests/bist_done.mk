# BIST done against the last fail bit, on the RTL of both parts

BIST_DONE_WORK = $(BUILD)/bist_done
BIST_DONE_DELAYS_NS ?= 0 35

.PHONY: bist_done_skew

# Run BIST once on each top with a fault in port B of u_es_ram1, with the system engine's
# fail bit 1 reaching the TAP's synchronizer together with done and 35 ns after it. Every
# run must read 0x00B7, and no tck edge may see done before that bit.
bist_done_skew:
	@mkdir -p $(BIST_DONE_WORK)
	failed=0; \
	for design in design.json design_j.json; do \
	  for delay in $(BIST_DONE_DELAYS_NS); do \
	    $(SIM_ENV) python3 tests/bist_done/run_bist_done.py --design $$design --delay-ns $$delay \
	      --work $(BIST_DONE_WORK)/$${design%.json}_$$delay || failed=$$((failed + 1)); \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "bist done: $$failed runs failed"; exit 1; }
