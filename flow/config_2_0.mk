# Rapla-FRM layout settings, release 2.0

# Release 2.0 keeps release 1.0's floorplan, pad ring, power grid and stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# The packet buffer channel fills up with the macros' capture registers. A density cap
# during global placement leaves runs of free sites there for a spare cluster.
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/power_channel_room.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/power_channel_release.tcl
export CHANNEL_DENSITY = 60

# Scan
# No synchronizer first stage feeds a lockup latch, which sign-off's crossing check
# counts as a second load of the stage.
export SCAN_GUARD_LOCKUPS = 1

# Clock trees
# A clock gate keeps up to 16 registers on leaves of its own behind it, which stop with
# the registers. With 64, the gated branches took the system clock's insertion to 3.67 ns
# after routing, over its limit of 3.5 ns.
export CLOCK_GATE_GROUP_SIZE = 16

# The leaves aim at 150 ps of slew at the slow corner, not the library's 84 ps, so that
# smaller buffers drive their eight sinks. The typical corner then sees about 90 ps, where
# sign-off allows 150 ps. The flags repeat the settings of clock_tree.mk.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 450 -max_slew 0.15

# Power recovery after the trees
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/power_cts_repair.tcl
export POWER_RECOVERY_MARGIN = 0.5
