source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] net_names.tcl]
puts "extract: [rename_clashing_nets] nets renamed apart from their instances"

# extraction drops the router's patches, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set name $::env(EXTRACT_NAME)
write_spef $::env(RESULTS_DIR)/$name.spef
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef }

# worst slack and total negative slack at each corner, in ps
foreach scene [sta::scenes] {
  set handle [sta::find_scene $scene]
  set figures {}
  foreach delay {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $handle $delay]}]
    lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $delay]}]
  }
  puts [format "extract: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $name $scene {*}$figures]
}

set report $::env(REPORTS_DIR)/$name.rpt
foreach scene [sta::scenes] {
  foreach delay {max min} {
    tee -append -file $report "report_checks -scenes $scene -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1"
  }
}
tee -append -file $report "report_check_types -max_slew -max_capacitance -max_fanout -violators"

