# Over the SRAMs M6 is the one east-west layer, and its long straight tracks there carry no pins or vias. Its
# reserve for the detailed router is cut from the platform's 0.25 to 0.15, so that the crossings between the
# way channels and the centre column fit. The placer never reads this setting.
set_global_routing_layer_adjustment M6 0.15

# The tree was built against M5 resistance, so its wires stay on M4 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

set flow_dir [file dirname [info script]]

# ring outputs reduced to register, inverter and port buffer, packed at the east edge
source $flow_dir/ring_out_chains.tcl

# clock leaves whose registers lie in two places are split in two
source $flow_dir/clock_leaf_split.tcl
split_clock_leaves $::env(LEAF_SPLIT_UM)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
# the new leaf buffers come without supply connections
global_connect
