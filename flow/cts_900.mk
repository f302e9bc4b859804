# 900 MHz grade: settings of the tree stage and later, in place of release 1.0's

# clock tree
# Port registers must stay within 5% of the period (55.5 ps) of the mean arrival. Release 1.0 triggered 3.8 ps
# under its 58.8 ps limit, and the grade keeps that distance.
export PORT_CLOCK_MARGIN_PS = 51.7

# repair after the tree and at global route
# Release 1.0's stored route met hold at FF by 9.9 ps and extraction took 19.7 ps of it. The grade closes hold
# there with that loss and 5 ps in hand, while hold buffers can still be inserted.
export HOLD_SLACK_MARGIN = 25

# repair on the extracted routed block
export ECO_PORT_WINDOW_PS = 51.7

# Leaves of the ungated tree that arrive more than this after the mean at SS are fed from higher up (post_cts.tcl).
# In run 28 the register block's leaves at the south end of the centre column arrived up to 154 ps after the mean
# on the global route, and its worst paths, from the register block's command registers into bank 1's SRAM
# addresses, missed by up to 67.5 ps on the stored route.
export LEAF_LATE_PS = 40
