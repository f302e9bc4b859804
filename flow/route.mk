# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The incremental route after repair_design stopped with GRT-0228 (an edge usage of 65535) on this block, so
# the route stage keeps the tree stage's repaired netlist and routes it as it is.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route, then filler cells
export DETAILED_ROUTE_END_ITERATION = 64
