# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# a clock leaf whose registers span more than this (half perimeter, um) is split in two before global routing:
# run 15's longest such leaf spanned 78.7 um and read 96 ps of clock slew at TT on its global route, against 60 ps
export LEAF_SPLIT_UM = 45
# repair on global-route parasitics, which in run 9 would have shown the hold misses of the long clock gate
# wires that placement parasitics hid (the incremental route of run 7 stopped there with GRT-0228)
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# The tech LEF has no antenna rule and the kit no diode (GRT-0246), and the antenna check after global route
# spent more than 14 minutes on one thread in avoidPinIntersection, so the repair and its check are skipped.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed route, then filler cells
export DETAILED_ROUTE_END_ITERATION = 64

# repair on the extracted routed block
include $(FLOW_DIR)/eco.mk
