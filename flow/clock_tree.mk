# Clock tree settings

# Prepare the trees
# The placement regions go, clock gates are copied beside their registers, and the line
# clock gets its trunk along the pad bands.
export PRE_CTS_TCL = $(DESIGN_HOME)/scripts/cts_prepare.tcl

# Build them
# The kit's fanout limit of 8 binds the leaves. Buffers 450 um apart keep the trunks of
# the trees shallow.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450

# Repair against the built trees
# The hold margin covers the SRAM inputs, whose hold the slow corner sets.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/scripts/cts_repair.tcl
export CLOCK_TREE_SDC = $(DESIGN_HOME)/constraints/rapla_frm.sdc
export HOLD_SLACK_MARGIN = 0.1
