# Rapla-FRM-J layout settings

# Rapla-FRM-J keeps release 2.0's clock gating, pad drivers, clock tree and routing settings
include $(dir $(lastword $(MAKEFILE_LIST)))config_2_0.mk

export DESIGN_NAME = rapla_frm_j
export DESIGN_NICKNAME = rapla_frm_j

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/../synth_j/rapla_frm_j.v
export SDC_FILE ?= $(DESIGN_HOME)/constraints/rapla_frm_j.sdc
export CLOCK_TREE_SDC = $(DESIGN_HOME)/constraints/rapla_frm_j.sdc

# Memories and corners
# The elastic store keeps its 2P_256x32, the descriptor FIFO takes a 2P_512x32 and each
# packet buffer bank one 1P_2048x64.
J_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
J_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(J_SRAMS),$(J_SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(J_SRAMS),$(J_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(J_SRAMS),$(J_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(J_SRAMS),$(J_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(J_SRAMS),$(J_SRAM_DIR)/gds/$(macro).gds)

# Floorplan
# The core is sized for 52% utilization, which here needs more than the pad ring's 1,796 um.
# The placed trial measured 0.606 mm2 of cells and 1.327 mm2 of macros, which at 52% need
# a core of 1,928 um: 4013 sites of 0.48 um by 510 rows of 3.78 um (1,926.24 x 1,927.80 um),
# from the site and row grid of release 2.0's core corner. Around it the supply ring takes about 62 um, the pads
# 180 um, and the bond pads and seal ring 140 um, so the die is 2,691 um and I/O fillers
# space the pads of each edge evenly.
export DIE_AREA = 0 0 2691 2691
export CORE_AREA = 382.08 381.78 2308.32 2309.58
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macro_place_j.tcl

# Placement
# The density cap holds room for a spare cluster in the packet buffer channel.
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/scripts/channel_room_j.tcl
