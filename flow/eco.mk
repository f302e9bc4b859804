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
# local repair with new cells (flow/eco_local.tcl): hold margin of its changes in ps, and
# the gap in um below which two changed nets share a routing window
export ECO_LOCAL_HOLD_MARGIN_PS = 3
export ECO_LOCAL_GAP_UM = 10
# delay cells for hold, and stronger buffers and inverters for a driver over the slew limit, each in the order
# tried, the buffer for loads far from their driver, and the room in um cleared of spacer cells beside each
# new or resized cell for its legalization
export ECO_LOCAL_HOLD_CELLS = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ECO_LOCAL_SLEW_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export ECO_LOCAL_SLEW_INVERTERS = INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx6_ASAP7_75t_SL
export ECO_LOCAL_SLEW_SPLIT_CELL = BUFx4f_ASAP7_75t_R
export ECO_LOCAL_ROOM_UM = 3
