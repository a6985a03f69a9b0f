# Testbench runs in the simulator, and their failing cases

BENCH_RUNS ?=
BENCH_WORK = $(BUILD)/bench
BENCH_DESIGN = $(if $(filter j,$(LAYOUT)),design_j.json,design.json)

.PHONY: bench_sim bench_fails bench_fails_2_1 bench_fails_j

# Run the testbench in the simulator as well as in Verilator
# Every run of the release's design description, or those of BENCH_RUNS, each with its
# plusargs joined by commas as sign-off names the run. RELEASE=3.0 runs Rapla-FRM-J and
# RELEASE=2.1 Rapla-FRM.
bench_sim:
	$(SIM_ENV) python3 tests/mutants/bench_runs.py --design $(BENCH_DESIGN) $(addprefix --run ,$(BENCH_RUNS)) \
	  --work $(BENCH_WORK)/rtl$(LAYOUT_SUFFIX)

bench_fails: bench_fails_2_1 bench_fails_j

# Expect a packet writer that takes both banks, a capture gate that ignores test mode and a
# Pause-DR that skips Exit2-DR to fail the runs that check them
bench_fails_2_1:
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
	@echo "the testbench failed on the bank writer, the capture gate and Pause-DR as it must"
	$(MAKE) --no-print-directory $(BENCH_MEND_TARGETS)
	@echo "the testbench failed on each of the $(words $(BENCH_MEND_FAULTS)) units without their mends as it must"
	$(MAKE) --no-print-directory $(BENCH_2_1_TARGETS)
	@echo "the testbench of release 2.1 failed on each of its $(words $(BENCH_2_1_FAULTS)) faulty copies as it must"

# Units of release 2.1 without their mends
# A giant that a raised MAX_LEN lets the writer resume, a March engine that issues in the
# start cycle and compares the reads of the interrupted run, and frame ends counted one a
# cycle. Each patch must fail its run of release 2.1's testbench with its message.
BENCH_MEND_FAULTS = giant_hold bist_restart frame_count
BENCH_RUN_giant_hold = test=giant
BENCH_SAYS_giant_hold = BENCH FAIL: .* packet with wrong bytes: frame [0-9]* (L=1600, good, MAX_LEN changed during it
BENCH_RUN_bist_restart = test=bist_close
BENCH_SAYS_bist_restart = BENCH FAIL: .* BIST loaded again [0-9.]* us into a run: BIST_STATUS 0137 .*, expected 0015
BENCH_RUN_frame_count = test=hdlc
BENCH_SAYS_frame_count = BENCH FAIL: .* RX_FRAMES rose by [0-9]* over 4000 frames ending at 1.5 a system cycle
BENCH_MEND_TARGETS = $(addprefix bench_mend_,$(BENCH_MEND_FAULTS))

.PHONY: $(BENCH_MEND_TARGETS)

$(BENCH_MEND_TARGETS): bench_mend_%:
	@mkdir -p $(BENCH_WORK)
	$(SIM_ENV) python3 tests/mutants/bench_runs.py --design design.json --work $(BENCH_WORK)/mend_$* \
	  --fault tests/cases/bench_$*.patch --run $(BENCH_RUN_$*) > $(BENCH_WORK)/mend_$*.log 2>&1; test $$? -eq 1
	grep -m 1 -e "$(BENCH_SAYS_$*)" $(BENCH_WORK)/mend_$*.log

# Faulty copies of release 2.1's units
# Each patch of tests/cases/bench_NAME.patch must fail release 2.1's run BENCH_RUN_NAME,
# which must print BENCH_SAYS_NAME. The writer that takes one word with no room left
# stores a frame that arrives with every buffer word in use.
BENCH_2_1_FAULTS = room_one_word
BENCH_RUN_room_one_word = test=giant
BENCH_SAYS_room_one_word = BENCH FAIL: .* 6-byte frame that found all 2048 buffer words in use arrived on the bus
BENCH_2_1_TARGETS = $(addprefix bench_fault_,$(BENCH_2_1_FAULTS))

.PHONY: $(BENCH_2_1_TARGETS)

$(BENCH_2_1_TARGETS): bench_fault_%:
	@mkdir -p $(BENCH_WORK)
	$(SIM_ENV) python3 tests/mutants/bench_runs.py --design design.json --work $(BENCH_WORK)/$* \
	  --fault tests/cases/bench_$*.patch --run $(BENCH_RUN_$*) > $(BENCH_WORK)/$*.log 2>&1; test $$? -eq 1
	grep -m 1 -e "$(BENCH_SAYS_$*)" $(BENCH_WORK)/$*.log

# Faulty copies of Rapla-FRM-J's units
# Each patch of tests/cases/bench_j_NAME.patch must fail the J testbench's run BENCH_RUN_NAME,
# which must print BENCH_SAYS_NAME. A fault of a unit that both parts share takes release
# 2.1's patch, named in BENCH_PATCH_NAME. The read register's enable must fail the RTL
# assertion at the bank, since only the timing of the macro's output would show it in silicon.
BENCH_J_FAULTS = j_read_enable j_staged_bank j_ready_bank j_room_spare j_length_count j_fcs_word j_read_length \
  j_desc_full j_desc_address j_desc_grow j_level_words j_level_descriptors j_byte_count j_tx_bytes j_idcode \
  j_bist_capture j_scan_observe j_bist_words j_bist_gap j_bist_compare j_room_one_word

# Bank arbiter: read register loaded at t1, reader let onto the staged word's bank, words
# taken from the wrong bank's register
BENCH_RUN_j_read_enable = test=workload
BENCH_SAYS_j_read_enable = read register enable is not the read delayed by two cycles
BENCH_RUN_j_staged_bank = test=slowsys,sys_period_ps=13200
BENCH_SAYS_j_staged_bank = a word arrived with the port waiting and the staging entry full
BENCH_RUN_j_ready_bank = test=slowsys,sys_period_ps=13200
BENCH_SAYS_j_ready_bank = BENCH FAIL: .* packet mismatch

# Packet writer: one word always kept free, a length count that stops at 16,383, and the
# word of FCS bytes alone stored as in release 2.0
BENCH_RUN_j_room_spare = test=giant
BENCH_SAYS_j_room_spare = BENCH FAIL: .* packet mismatch: expected frame [0-9]* (L=13,
BENCH_RUN_j_length_count = test=giant
BENCH_SAYS_j_length_count = BENCH FAIL: .* RX_GIANT = [0-2] after frames of 16384, 16484 and 32,790 bytes
BENCH_RUN_j_fcs_word = test=slowsys,sys_period_ps=13200
BENCH_SAYS_j_fcs_word = BENCH FAIL: .* packet mismatch

# Packet reader: the descriptor's length cut to 13 bits
BENCH_RUN_j_read_length = test=long
BENCH_SAYS_j_read_length = BENCH FAIL: .* packet mismatch: expected frame [0-9]* (L=12040,

# Descriptor FIFO and its macro: full at 1,022, the top address bit lost, and a push at
# 1,022 stored descriptors that leaves the early full flag low
BENCH_RUN_j_desc_full = test=giant
BENCH_SAYS_j_desc_full = BENCH FAIL: .* 1022 packets stored behind a 16383-byte packet before the first drop
BENCH_RUN_j_desc_address = test=giant
BENCH_SAYS_j_desc_address = BENCH FAIL: .* \(packet mismatch\|pkt_val unknown\)
BENCH_RUN_j_desc_grow = test=giant
BENCH_SAYS_j_desc_grow = BENCH FAIL: .* packet [0-9]* behind the 9224-byte packet arrived though packet [0-9]* was dropped

# System registers and counters: BUF_LEVEL's fields at release 2.0's widths, byte counts in 13 bits
BENCH_RUN_j_level_words = test=giant
BENCH_SAYS_j_level_words = BENCH FAIL: .* BUF_LEVEL never showed 4096 words while the buffer ran full
BENCH_RUN_j_level_descriptors = test=giant
BENCH_SAYS_j_level_descriptors = BENCH FAIL: .* BUF_LEVEL never showed 1023 or 1024 descriptors while the FIFO ran full
BENCH_RUN_j_byte_count = test=long
BENCH_SAYS_j_byte_count = BENCH FAIL: .* RX_GOOD_BYTES = [0-9]*, model expects

# Packet bus output: the byte count of a packet in 13 bits
BENCH_RUN_j_tx_bytes = test=long
BENCH_SAYS_j_tx_bytes = BENCH FAIL: .* TX_BYTES = [0-9]*, the bus showed [0-9]* bytes

# TAP: release 2.0's part number
BENCH_RUN_j_idcode = test=jtag
BENCH_SAYS_j_idcode = BENCH FAIL: .* IDCODE after rst_n: 15246001, expected 1524a001

# Packet writer shared with release 2.1: one word taken with no room left
BENCH_RUN_j_room_one_word = test=giant
BENCH_SAYS_j_room_one_word = BENCH FAIL: .* 6-byte frame that found all 4096 buffer words in use arrived on the bus
BENCH_PATCH_j_room_one_word = room_one_word

# Packet buffer wrapper: BIST capture at t1, capture register stopped in test mode
BENCH_RUN_j_bist_capture = test=jtag
BENCH_SAYS_j_bist_capture = BIST capture register loaded A_DOUT other than at t2 of a BIST read
BENCH_RUN_j_scan_observe = test=long
BENCH_SAYS_j_scan_observe = BENCH FAIL: .* low words in test mode do not show the capture registers

# BIST: half of each packet buffer macro, no idle cycle after pb_ram0's reads, and the
# compare one cycle early
BENCH_RUN_j_bist_words = test=jtag
BENCH_SAYS_j_bist_words = BENCH FAIL: .* BIST done between [0-9.]* and [0-9.]* us after the load, expected 1536.3 us
BENCH_RUN_j_bist_gap = test=jtag
BENCH_SAYS_j_bist_gap = BIST access at t1 of a BIST read
BENCH_RUN_j_bist_compare = test=jtag
BENCH_SAYS_j_bist_compare = BENCH FAIL: .* BIST_STATUS [0-9a-f]*, expected 0015

BENCH_J_TARGETS = $(addprefix bench_fault_,$(BENCH_J_FAULTS))

.PHONY: $(BENCH_J_TARGETS)

bench_fails_j: $(BENCH_J_TARGETS)
	@echo "the testbench of Rapla-FRM-J failed on each of its $(words $(BENCH_J_FAULTS)) faulty copies as it must"

$(BENCH_J_TARGETS): bench_fault_%:
	@mkdir -p $(BENCH_WORK)
	$(SIM_ENV) python3 tests/mutants/bench_runs.py --design design_j.json --work $(BENCH_WORK)/$* \
	  --fault tests/cases/bench_$(or $(BENCH_PATCH_$*),$*).patch --run $(BENCH_RUN_$*) > $(BENCH_WORK)/$*.log 2>&1; \
	  test $$? -eq 1
	grep -m 1 -e "$(BENCH_SAYS_$*)" $(BENCH_WORK)/$*.log
