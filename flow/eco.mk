# repair on the extracted routed block, margins in ps
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 8
