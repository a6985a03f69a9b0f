# Netlist simulations of scan, BIST, the TAP and reset

SIM_NETLIST ?= $(RESULTS)/3_place.v
SIM_CHAINS ?= $(RESULTS)/scan_chains.txt
BIST_NETLIST ?= $(SIM_NETLIST)
SIM_WORK = $(BUILD)/sim

# Top cell of the netlist, and what its failing cases must report
SIM_DESIGN ?= $(DESIGN)
SIM_ARGS = --design $(SIM_DESIGN)
ifeq ($(SIM_DESIGN),rapla_frm_j)
STUCK_RESULT_stuck_cells = 0x05bf: .* failing macros: u_es_ram1 u_pb_ram0 u_df_ram
STUCK_RESULT_other_stuck_cells = 0x027f: .* failing macros: u_es_ram0 u_pb_ram1
TAP_IDCODE = 1524a001
TAP_IDCODE_STUCK = 9524a001
else
STUCK_RESULT_stuck_cells = 0x04bf: .* failing macros: u_es_ram1 u_pb_ram2
TAP_IDCODE = 15246001
TAP_IDCODE_STUCK = 95246001
endif
STUCK_LOG_stuck_cells = bist_fault
STUCK_LOG_other_stuck_cells = bist_fault_other

# Run one stuck-cell case of BIST and expect its result
# Arguments: case
STUCK_CELL_CASE = $(SIM_ENV) python3 scripts/run_bist_netlist.py --netlist $(BIST_NETLIST) $(SIM_ARGS) \
  --work $(SIM_WORK)/$(STUCK_LOG_$(1)) --fault $(1) > $(SIM_WORK)/$(STUCK_LOG_$(1)).log 2>&1; test $$? -eq 1 && \
  grep "result $(STUCK_RESULT_$(1))$$" $(SIM_WORK)/$(STUCK_LOG_$(1)).log

.PHONY: scan_shift scan_shift_fails bist_netlist bist_netlist_fails four_state four_state_fails netlist_sims \
        tap_netlist tap_netlist_fails bist_netlist_line_stop

netlist_sims: scan_shift scan_shift_fails four_state four_state_fails tap_netlist tap_netlist_fails \
  bist_netlist bist_netlist_fails

scan_shift:
	$(SIM_ENV) python3 scripts/run_scan_shift.py --netlist $(SIM_NETLIST) $(SIM_ARGS) --chains $(SIM_CHAINS) \
	  --work $(SIM_WORK)/scan_shift

# Expect a cut chain and two swapped flops to fail the scan shift
scan_shift_fails:
	@mkdir -p $(SIM_WORK)
	$(SIM_ENV) python3 scripts/run_scan_shift.py --netlist $(SIM_NETLIST) $(SIM_ARGS) --chains $(SIM_CHAINS) \
	  --work $(SIM_WORK)/scan_shift_cut --fault cut > $(SIM_WORK)/scan_shift_cut.log 2>&1; test $$? -eq 1
	grep "chain 7 FAIL, pattern never seen" $(SIM_WORK)/scan_shift_cut.log
	$(SIM_ENV) python3 scripts/run_scan_shift.py --netlist $(SIM_NETLIST) $(SIM_ARGS) --chains $(SIM_CHAINS) \
	  --work $(SIM_WORK)/scan_shift_swap --fault swap > $(SIM_WORK)/scan_shift_swap.log 2>&1; test $$? -eq 1
	grep "chain 7 FAIL, .* flop values out of the described order" $(SIM_WORK)/scan_shift_swap.log
	grep -q "15 of 16 chains passed" $(SIM_WORK)/scan_shift_cut.log
	grep -q "15 of 16 chains passed" $(SIM_WORK)/scan_shift_swap.log
	@echo "scan shift failed on the cut and the swapped chain as it must"

bist_netlist:
	$(SIM_ENV) python3 scripts/run_bist_netlist.py --netlist $(BIST_NETLIST) $(SIM_ARGS) --work $(SIM_WORK)/bist

# Expect stuck cells in u_es_ram1 and u_pb_ram2 to show in BIST_STATUS, a line engine
# that ends before its last compare to miss the cycle count, and a packet bus whose
# close logic does not see bist_en, as in release 1.0, to show the rest of the open packet.
# Rapla-FRM-J has a stuck cell in each of its five macros, in u_es_ram1, u_pb_ram0 and
# u_df_ram in one run and in u_es_ram0 and u_pb_ram1 in another.
bist_netlist_fails:
	@mkdir -p $(SIM_WORK)
	$(call STUCK_CELL_CASE,stuck_cells)
ifeq ($(SIM_DESIGN),rapla_frm_j)
	$(call STUCK_CELL_CASE,other_stuck_cells)
endif
	$(SIM_ENV) python3 scripts/run_bist_netlist.py --netlist $(BIST_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/bist_short_drain \
	  --fault short_drain > $(SIM_WORK)/bist_short_drain.log 2>&1; test $$? -eq 1
	grep "line engine took 10249 line_clk cycles .* 10253 expected" $(SIM_WORK)/bist_short_drain.log
	grep "FAIL, an engine's cycle count differs" $(SIM_WORK)/bist_short_drain.log
	$(SIM_ENV) python3 scripts/run_bist_netlist.py --netlist $(BIST_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/bist_open_bus --fault open_bus > $(SIM_WORK)/bist_open_bus.log 2>&1; test $$? -eq 1
	grep "fault: bist_en cut from the bus registers' close logic" $(SIM_WORK)/bist_open_bus.log
	grep "FAIL, pkt_val rose in .* cycles after BIST started" $(SIM_WORK)/bist_open_bus.log
	@echo "BIST failed on the faulty macros, the short line engine and the open packet bus as it must"

bist_netlist_line_stop:
	$(SIM_ENV) python3 scripts/run_bist_netlist.py --netlist $(BIST_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/bist_line_stop --case line_stop

tap_netlist:
	$(SIM_ENV) python3 scripts/run_tap_netlist.py --netlist $(SIM_NETLIST) $(SIM_ARGS) --work $(SIM_WORK)/tap

# Expect a TDO pad enabled at all times, a stuck IDCODE bit and TDO launched on the
# rising edge of TCK to fail
tap_netlist_fails:
	@mkdir -p $(SIM_WORK)
	$(SIM_ENV) python3 scripts/run_tap_netlist.py --netlist $(SIM_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/tap_tdo_enable --fault tdo_enable > $(SIM_WORK)/tap_tdo_enable.log 2>&1; test $$? -eq 1
	grep -m 1 "tdo driven (.) in Run-Test/Idle" $(SIM_WORK)/tap_tdo_enable.log
	$(SIM_ENV) python3 scripts/run_tap_netlist.py --netlist $(SIM_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/tap_idcode --fault idcode > $(SIM_WORK)/tap_idcode.log 2>&1; test $$? -eq 1
	grep "IDCODE reads 0x$(TAP_IDCODE_STUCK) after Test-Logic-Reset, not 0x$(TAP_IDCODE)" $(SIM_WORK)/tap_idcode.log
	$(SIM_ENV) python3 scripts/run_tap_netlist.py --netlist $(SIM_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/tap_tdo_edge --fault tdo_edge > $(SIM_WORK)/tap_tdo_edge.log 2>&1; test $$? -eq 1
	grep -m 1 "tdo changed to . at .* with tck at 1" $(SIM_WORK)/tap_tdo_edge.log
	@echo "TAP check failed on the driven pad, the wrong IDCODE and the rising-edge launch as it must"

four_state:
	$(SIM_ENV) python3 scripts/run_four_state.py --netlist $(SIM_NETLIST) $(SIM_ARGS) \
	  --work $(SIM_WORK)/four_state

# Expect an output register and an inner register without reset to leave pkt_val unknown
four_state_fails:
	@mkdir -p $(SIM_WORK)
	for register in u_pkt_core.u_pl3_out.pkt_val_o u_pkt_core.u_pkt_read.slot_count[0]; do \
	  $(SIM_ENV) python3 scripts/run_four_state.py --netlist $(SIM_NETLIST) $(SIM_ARGS) \
	    --work $(SIM_WORK)/four_state_unreset \
	    --unreset "$$register" > $(SIM_WORK)/four_state_unreset.log 2>&1; test $$? -eq 1 || exit 1; \
	  grep -m 1 "pkt_val is x" $(SIM_WORK)/four_state_unreset.log || exit 1; \
	done
	@echo "four-state check failed on the registers without reset as it must"
