# Packet buffer reads over two cycles

# Find each bank's macro clock and read data pins, and the two registers that load them
set buffer_clock_pins {}
set buffer_read_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"] {
  lappend buffer_clock_pins [get_pins [get_full_name $macro]/A_CLK]
  lappend buffer_read_pins [get_pins [get_full_name $macro]/A_DOUT*]
}
set buffer_read_registers [get_cells {u_pkt_core.u_pb_arbiter.g_two_cycle.bank_data* u_pb_ram*.capture*}]

# Time the read into the bank's read register and the wrapper's BIST capture register over two cycles
# A read of a 2048 x 64 bank applies its address at t0, and A_DOUT holds still from t1,
# since the bank starts no access then, until both registers sample it at t2. The bank
# arbiter's assertions a_read_t0, a_read_t1 and a_read_t2 hold the functional reads to
# this, and the wrapper's a_bist_idle_at_t1, a_bist_capture_at_t2 and a_bist_read_captured
# the BIST reads. Hold stays at the launch edge.
set_multicycle_path 2 -setup -from $buffer_clock_pins -through $buffer_read_pins -to $buffer_read_registers
set_multicycle_path 1 -hold -from $buffer_clock_pins -through $buffer_read_pins -to $buffer_read_registers
