source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb handoff_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# one corner a session, so that the view holds that corner's delays alone
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "handoff: write one corner a session, not '$corner'" }
write_timing_model -scene $corner $::env(HANDOFF_DIR)/snoop_filter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/snoop_filter.lef
}
