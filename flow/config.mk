# Rapla-FRM layout settings

export DESIGN_NAME = rapla_frm
export DESIGN_NICKNAME = rapla_frm
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/../synth/rapla_frm.v
export SDC_FILE ?= $(DESIGN_HOME)/constraints/rapla_frm.sdc

# Memories and corners
export ADDITIONAL_LEFS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds
export CORNERS = slow fast

# Cells the repairs must not use
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2

# Floorplan
# 24 abutting pads of 80 um between corners of 180 um, 180 um deep, behind 70 um
# of bond pad and 70 um of seal ring: 1920 + 2 x 320 = 2560 um.
# The core stops about 62 um inside the pads to leave room for the supply ring,
# centred on the site and row grid: 3741 sites of 0.48 um by 475 rows of 3.78 um.
export DIE_AREA = 0 0 2560 2560
export CORE_AREA = 382.08 381.78 2177.76 2177.28
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/scripts/keep_cells.tcl
export FOOTPRINT_TCL = $(DESIGN_HOME)/scripts/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(DESIGN_HOME)/scripts/check_macros.tcl
export TAPCELL_TCL = $(DESIGN_HOME)/scripts/rows.tcl
export MAKE_TRACKS = $(DESIGN_HOME)/scripts/tracks.tcl
export PDN_TCL = $(DESIGN_HOME)/scripts/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/scripts/pad_supply.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/scripts/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/scripts/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Later stages
# Their settings stand in files of their own, so that a change reruns the layout only
# from that stage on.
STAGE_SETTINGS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(STAGE_SETTINGS_DIR)clock_tree.mk
include $(STAGE_SETTINGS_DIR)route.mk
