export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS = 16
export SCAN_HCLK_CHAIN = 15
export OR_SEED = 42

# the flow's own checks report timing, so the stock per-stage reports are left out to save time
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
