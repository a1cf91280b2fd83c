# global routing, with the reserve for detailed routing set by layer, and a last repair on the global routes
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route_repair.tcl

# filler cells after detailed routing, without decaps, which can break spacing to wires laid before them.
# The platform appends its decaps for every other threshold, so the list is set with override.
override export FILL_CELLS := $(foreach vt,R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# the kit has no layout of the fake SRAMs, so the merged GDS keeps them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*
