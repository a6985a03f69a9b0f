# Rapla-FRM layout settings, release 2.0

# Release 2.0 keeps release 1.0's floorplan, pad ring, power grid and stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock trees
# A clock gate keeps up to 64 registers, which the tree builder hangs on leaves of its own
# behind the gate, so that the leaves stop with the registers. The leaves aim at a slew of
# 150 ps at the slow corner in place of the library's 84 ps, which lets smaller buffers
# drive their eight sinks; the typical corner then sees about 90 ps against sign-off's
# 150 ps. The flags repeat the cluster size and buffer distance of clock_tree.mk.
export CLOCK_GATE_GROUP_SIZE = 64
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 450 -max_slew 0.15

# Power recovery after the trees
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/power_cts_repair.tcl
export POWER_RECOVERY_MARGIN = 0.5
