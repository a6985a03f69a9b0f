# Rapla-FRM layout settings, release 2.0

# Release 2.0 keeps release 1.0's floorplan, pad ring, power grid and stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock trees
# A clock gate keeps up to 64 registers, which the tree builder hangs on leaves of its own
# behind the gate, so that the leaves stop with the registers.
export CLOCK_GATE_GROUP_SIZE = 64

# Power recovery after the trees
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/power_cts_repair.tcl
export POWER_RECOVERY_MARGIN = 0.5
