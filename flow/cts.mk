# clock tree of BUFx12 buffers, estimated on M5 rather than at the platform's clock wire resistance
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# LVT buffers halve the insertion delay at SS against RVT, and with it the spread that OCV adds. The gated
# branches get as many levels as the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L

# lead of each SRAM's clock over the registers that drive it, at the fast corner
export SRAM_CLOCK_LEAD_PS = 35

# the stock repair after the tree runs against ideal port budgets, so it is replaced by the one in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT)/constraints/snoop_filter.func.sdc

# margins in ps, for the hold misses that sign-off sees one corner at a time
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
