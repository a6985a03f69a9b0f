# Testbench runs in the simulator

BENCH_RUNS ?= test=bist_close
BENCH_WORK = $(BUILD)/sim/bench

.PHONY: bench_sim bench_sim_fails

# Run the testbench in the simulator as well as in Verilator
# Each run of BENCH_RUNS gives its plusargs with commas, as sign-off names the run.
bench_sim:
	$(SIM_ENV) python3 scripts/run_bench.py $(addprefix --run ,$(BENCH_RUNS)) --work $(BENCH_WORK)

# Expect the RTL of release 1.0, whose packet bus stays open during BIST, to fail the
# bist_close run on the bus, on SYS_STATUS and on the cut count. That RTL is the
# current one with the change of release 1.1 taken back out.
BUS_OPEN_RTL = $(BUILD)/cases/bus_open_at_bist

bench_sim_fails:
	rm -rf $(BUS_OPEN_RTL) && mkdir -p $(BUS_OPEN_RTL) $(BUILD)/sim
	cp -r rtl $(BUS_OPEN_RTL)/
	patch -s -R -p1 -d $(BUS_OPEN_RTL) < eco/packet_bus_bist.patch
	$(SIM_ENV) python3 scripts/run_bench.py --run test=bist_close --rtl $(BUS_OPEN_RTL)/rtl \
	  --work $(BUILD)/sim/bench_bus_open > $(BUILD)/sim/bench_bus_open.log 2>&1; test $$? -eq 1
	grep "open packet not closed within 4 pkt_clk cycles of the BIST start" $(BUILD)/sim/bench_bus_open.log
	grep "SYS_STATUS during BIST: register 201 reads .*, expected 00000008 under mask 00000008" $(BUILD)/sim/bench_bus_open.log
	grep "during BIST: TX_CUT_PKTS = 0, expected 1" $(BUILD)/sim/bench_bus_open.log
	grep "pkt_clk cycles in all with a transfer on the closed bus" $(BUILD)/sim/bench_bus_open.log
	@echo "bist_close run failed on the packet bus of release 1.0 as it must"
