# clock tree of BUFx12 buffers, estimated on M5 rather than at the platform's clock wire resistance
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# LVT buffers halve the insertion delay at SS against RVT, and with it the spread that OCV adds.
# The tree builder puts the clock gates on a tree of their own, as macros, which by default it clusters in fours
# within 176 um. In run 9 a clock gate at the end of such a cluster's 72 fF net was reached 176 ps after its
# buffer once extracted. Gate clusters are cut to 30 um and register leaves to 12 sinks within 30 um, and trunks
# get a buffer every 60 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-sink_clustering_size 12 -sink_clustering_max_diameter 30 -distance_between_buffers 60 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 30

# lead of each SRAM's clock over the registers that drive it, at the fast corner
export SRAM_CLOCK_LEAD_PS = 35

# Lateness of a port register's clock behind the mean at the slow corner, with placement parasitics, past which it
# gets a clock buffer of its own. Sign-off allows 58.8 ps, and extraction moved run 11's figures by -16 to +4 ps. At
# 45 ps ten egress registers took buffers on one trunk net, whose slew then made that quarter of the tree late.
export PORT_CLOCK_MARGIN_PS = 55

# a gated branch whose registers arrive earlier than this before the mean at the slow corner gets delay buffers
export GATE_EARLY_PS = 30

# the stock repair after the tree runs against ideal port budgets, so it is replaced by the one in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# the functional constraints with the scan controls left free, written by the floorplan stage
export FLOW_SDC_FILE = $(RESULTS_DIR)/flow.sdc

# Margins in ps, from run 11's global route against its extraction (runs/12_calibration.rst). At 80 ps no more
# than 5 endpoints that met on the route missed once extracted, most of the gap being the clock nets' estimate.
# Hold at the fast corner lost at most 14.4 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 80
