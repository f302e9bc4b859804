# Repair on the extracted routed block: 1 moves cells on paths under the setup margin to their SLVT twins in place,
# and clock leaf buffers to another threshold voltage where a path has no such cell left,
# 2 also inserts cells and routes again (it stopped with DRT-1231 in run 13), 0 passes the block through.
export ECO_REPAIR = 1
# margins in ps
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 8
# nets on SRAM pins routed again from scratch in the repair (see flow/eco.tcl)
export ECO_SRAM_NETS_REROUTE ?= 0
