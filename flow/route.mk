# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# detailed route, then filler cells
export DETAILED_ROUTE_END_ITERATION = 64
