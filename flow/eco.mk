# repair on the extracted routed block, margins in ps
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 8
# nets on SRAM pins routed again from scratch in the repair (see flow/eco.tcl)
export ECO_SRAM_NETS_REROUTE ?= 0
