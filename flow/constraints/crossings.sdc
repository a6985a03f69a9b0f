# Clock-domain crossings

# Find the first stages of the synchronizers that a clock samples with
proc first_stage_inputs {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*u_sync_*.stage?0?*/D} [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Bound the synchronizers of the line domain (Gray read pointer, ring request, soft reset, BIST start)
# Half a system period keeps the Gray bits well inside one read cycle of each other.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks {sys_clk ring_clk tck}] -to [first_stage_inputs line_clk]
# Skip their hold, which the two flops make irrelevant
set_false_path -hold -from [get_clocks {sys_clk ring_clk tck}] -to [first_stage_inputs line_clk]

# Bound the synchronizers of the system domain (Gray write pointer, heartbeat, line state, ring request, BIST)
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks {line_clk ring_clk tck}] -to [first_stage_inputs sys_clk]
# Skip their hold, which the two flops make irrelevant
set_false_path -hold -from [get_clocks {line_clk ring_clk tck}] -to [first_stage_inputs sys_clk]

# Bound the synchronizers of the ring (acknowledges and domain reset states)
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks {line_clk sys_clk}] -to [first_stage_inputs ring_clk]
# Skip their hold, which the two flops make irrelevant
set_false_path -hold -from [get_clocks {line_clk sys_clk}] -to [first_stage_inputs ring_clk]

# Bound the synchronizers of the TAP (BIST done and fail flags)
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks {line_clk sys_clk}] -to [first_stage_inputs tck]
# Skip their hold, which the two flops make irrelevant
set_false_path -hold -from [get_clocks {line_clk sys_clk}] -to [first_stage_inputs tck]

# Bound the ring's held command, address and write data into the line domain
# The channel holds them from its request toggle to the acknowledge, and reg_target samples them
# only after the synchronized request.
set_max_delay -ignore_clock_latency 10.0 -from [get_cells {*u_line_channel.bus_*}] -to [get_clocks line_clk]
# Skip their hold, which the handshake makes irrelevant
set_false_path -hold -from [get_cells {*u_line_channel.bus_*}] -to [get_clocks line_clk]

# Bound the ring's held command, address and write data into the system domain
set_max_delay -ignore_clock_latency 10.0 -from [get_cells {*u_sys_channel.bus_*}] -to [get_clocks sys_clk]
# Skip their hold, which the handshake makes irrelevant
set_false_path -hold -from [get_cells {*u_sys_channel.bus_*}] -to [get_clocks sys_clk]

# Bound the held read data of both domains into the ring
# reg_target holds it from its acknowledge toggle until the next request, and the ring loads it
# only after the synchronized acknowledge.
set_max_delay -ignore_clock_latency 10.0 -from [get_cells {*.bus_rdata*}] -to [get_clocks ring_clk]
# Skip its hold, which the handshake makes irrelevant
set_false_path -hold -from [get_cells {*.bus_rdata*}] -to [get_clocks ring_clk]

# Drive the reset pin from the board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports rst_n]

# Bound the chip reset, which no clock launches
# It asserts every domain reset at once, through the reset synchronizers or past them in
# test mode.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# Skip its hold, which the synchronizers or the tester take care of
set_false_path -hold -from [get_ports rst_n]
