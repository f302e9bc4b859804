# Repair on the extracted routed block: 1 moves cells on paths under the setup margin to their SLVT twins in place,
# and clock buffers to another threshold voltage where a path has no such cell left,
# 2 also inserts cells and routes again (it stopped with DRT-1231 in run 13), 0 passes the block through.
export ECO_REPAIR = 1
# margins in ps
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 8
# clock buffers above a register that the repair may move to another threshold voltage
export ECO_CLOCK_LEVELS = 3
# distance of a port register's clock from the mean arrival at SS that the repair allows, under the 58.8 ps limit
export ECO_PORT_WINDOW_PS = 55
# nets on SRAM pins routed again from scratch in the repair (see flow/eco.tcl)
export ECO_SRAM_NETS_REROUTE ?= 0
