# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# In run 37 the router ended its 30 rounds with 16 overflows of one track each, all in the last column of cells
# at the east edge on M2, M4 and M6, where the ring outputs reach their pins (run 36 cleared the same column in
# round 20). It gets 50 rounds, and any overflow left there goes to the detailed router, whose count of
# violations is the check.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose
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
