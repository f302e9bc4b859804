source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

if {!$::env(ECO_REPAIR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# The repair reads the extracted parasitics of every net that it leaves alone, from the extraction of the
# routed block in a session of its own. A net that it changes is estimated from placement, because with
# global-route parasitics as the source every move reroutes its nets, and the first iteration had not
# ended after ten minutes.
estimate_parasitics -placement
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_before.spef }

# state of every instance before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
remove_fillers

# With ECO_SRAM_NETS_REROUTE set, every net on an SRAM signal pin loses its wires and guides before the
# incremental route starts, and is routed again. The incremental route builds its routes from those guides,
# and on run 9's routed block it found an SRAM input that no segment reached (GRT-0703).
if {$::env(ECO_SRAM_NETS_REROUTE)} {
  set cleared 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: wires and guides of $cleared SRAM nets removed"
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
# Setup repair rebuffers along global routes, and on run 9's routed block it stopped there (GRT-0703) on an SRAM
# input. It runs only where the extracted block misses setup.
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "eco: worst setup slack %.1f ps" $setup_slack]
if {$setup_slack < $::env(ECO_SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -allow_setup_violations
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# wires of every net on a new, moved or resized instance are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set state [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed instances new, moved or resized, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
