# Testbench runs in the simulator, and their failing cases

BENCH_RUNS ?=
BENCH_WORK = $(BUILD)/bench

.PHONY: bench_sim bench_fails

# Run the testbench in the simulator as well as in Verilator
# Every run of design.json, or those of BENCH_RUNS, each with its plusargs joined by commas
# as sign-off names the run.
bench_sim:
	$(SIM_ENV) python3 scripts/run_bench.py $(addprefix --run ,$(BENCH_RUNS)) --work $(BENCH_WORK)/rtl

# Expect a packet writer that takes both banks, a capture gate that ignores test mode, a
# Pause-DR that skips Exit2-DR, release 1.0's packet bus, which stays open during BIST, and
# release 1.2's system BIST engine, which passes its wait on a line done left from an earlier
# run, to fail the runs that check them. Each older release is release 1.3's RTL with the
# change of the next release taken back out, and run_bench.py leaves out the testbench
# part of that change.
bench_fails: release_1_3_rtl
	@mkdir -p $(BENCH_WORK)
	$(SIM_ENV) python3 scripts/run_bench.py --work $(BENCH_WORK)/bank_write --fault tests/cases/bench_bank_write.patch \
	  --run test=giant > $(BENCH_WORK)/bank_write.log 2>&1; test $$? -eq 1
	grep -m 1 "BENCH FAIL: .* pkt_val dropped after [0-9]* bytes of a packet" $(BENCH_WORK)/bank_write.log
	$(SIM_ENV) python3 scripts/run_bench.py --work $(BENCH_WORK)/capture_gate --fault tests/cases/bench_capture_gate.patch \
	  --run test=long > $(BENCH_WORK)/capture_gate.log 2>&1; test $$? -eq 1
	grep "BENCH FAIL: .* low words in test mode do not show the capture registers" $(BENCH_WORK)/capture_gate.log
	$(SIM_ENV) python3 scripts/run_bench.py --work $(BENCH_WORK)/pause_dr --fault tests/cases/bench_pause_dr.patch \
	  --run test=jtag > $(BENCH_WORK)/pause_dr.log 2>&1; test $$? -eq 1
	grep "BENCH FAIL: .* IDCODE shifted through Pause-DR" $(BENCH_WORK)/pause_dr.log
	$(SIM_ENV) python3 scripts/run_bench.py --work $(BENCH_WORK)/bus_open --rtl $(RELEASE_1_3_DIR)/rtl --fault eco/packet_bus_bist.patch --reverse \
	  --run test=bist_close > $(BENCH_WORK)/bus_open.log 2>&1; test $$? -eq 1
	grep "open packet not closed within 4 pkt_clk cycles of the BIST start" $(BENCH_WORK)/bus_open.log
	grep "SYS_STATUS during BIST: register 201 reads .*, expected 00000008 under mask 00000008" $(BENCH_WORK)/bus_open.log
	grep "during BIST: TX_CUT_PKTS = 0, expected 1" $(BENCH_WORK)/bus_open.log
	grep "pkt_clk cycles in all with a transfer on the closed bus" $(BENCH_WORK)/bus_open.log
	$(SIM_ENV) python3 scripts/run_bench.py --work $(BENCH_WORK)/stale_done --rtl $(RELEASE_1_3_DIR)/rtl --fault eco/bist_line_run.patch --reverse \
	  --run test=bist_close > $(BENCH_WORK)/stale_done.log 2>&1; test $$? -eq 1
	grep "BIST with line_clk stopped: BIST_STATUS 0015 [0-9.]* us after the load, done without a line run" \
	  $(BENCH_WORK)/stale_done.log
	grep "late line_clk: system done [0-9.]* us before the line done, though port B takes 102.5 us" \
	  $(BENCH_WORK)/stale_done.log
	grep "double load with line_clk stopped: BIST_STATUS [0-9a-f]* [0-9.]* us after the load, done without a line run" \
	  $(BENCH_WORK)/stale_done.log
	@echo "the testbench failed on the bank writer, the capture gate, Pause-DR, release 1.0's open bus and" \
	  "release 1.2's stale line done as it must"
