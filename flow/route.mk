# Routing settings

# Global route
# Signals stay on Metal2 to Metal5, and the layer adjustments are set just before
# global routing, so that the placer keeps its own.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/scripts/grt_prepare.tcl

# Detailed route
# Each signal port then gets its pin on Metal5 across the joint of its bond pad and pad.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_HOME)/scripts/port_pins.tcl

# Fill cells
# Decap cells break the kit's rule M1.b, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
