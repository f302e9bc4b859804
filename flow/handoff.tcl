# the block as the sign-off reads it, with the func constraints of a timing view
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "handoff: write one corner a session, not '$corner'" }
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
source $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
suppress_message STA 1010
source [file join [file dirname [info script]] port_timing.tcl]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/snoop_filter.lef
}

# the block's own derated analysis at every timed port, which the models are corrected to
set ports [block_timed_ports]
set list [open $::env(RESULTS_DIR)/handoff_ports.txt w]
foreach entry $ports { puts $list $entry }
close $list
set lines [write_port_timing $::env(RESULTS_DIR)/handoff_block_$corner.txt $ports]
puts "handoff: $corner, [llength $ports] ports timed, $lines figures of the block written"

# the outputs again at a heavier load, for the growth of each arrival with the load
set outputs [lsearch -all -inline -index 1 $ports output]
set_load $::env(HANDOFF_SLOPE_LOAD) [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef
set lines [write_port_timing $::env(RESULTS_DIR)/handoff_block_${corner}_slope.txt $outputs]
puts "handoff: $corner, $lines output figures of the block at $::env(HANDOFF_SLOPE_LOAD) fF written"

# the writer's model holds nominal delays, so it is only the start of the corrected models
# Its output tables are indexed by the parent's load, so the constraints' own load comes off first, and the
# parasitics are read again for the timer to see it.
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name snoop_filter_${corner}_nominal $::env(RESULTS_DIR)/handoff_nominal_$corner.lib
