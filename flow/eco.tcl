source $::env(SCRIPTS_DIR)/load.tcl
# the routed block and its extraction by default, or an earlier repair's result and its extraction
foreach {name value} {ECO_FROM 5_route ECO_SPEF 5_4_eco_before.spef ECO_TO 5_4_eco} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
load_design $::env(ECO_FROM).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] net_names.tcl]
puts "eco: [rename_clashing_nets] nets renamed apart from their instances"

proc write_repaired_block {} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
}

if {!$::env(ECO_REPAIR)} {
  write_repaired_block
  exit
}

# The repair reads the extracted parasitics of every net that it leaves alone, from the extraction of the
# routed block in a session of its own. A net that it changes is estimated from placement, because with
# global-route parasitics as the source every move reroutes its nets, and the first iteration had not
# ended after ten minutes.
estimate_parasitics -placement
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_SPEF) }

set block [ord::get_db_block]

# In-place repair: a cell on a path that misses the setup margin takes the SLVT twin of its master, which has the
# same outline and pins, so that every routed wire stands and no net is routed again. The router is not run.
if {$::env(ECO_REPAIR) == 1} {
  # the pins of each path are taken before any cell changes, because a timing update frees the paths
  proc path_pins {ends} {
    set pins {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} { lappend pins $pin }
      }
    }
    return $pins
  }

  set margin $::env(ECO_SETUP_MARGIN_PS)
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set pins [path_pins $ends]
    set round_swaps 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr round_swaps
    }
    incr swapped $round_swaps
    puts [format "eco: round %d, %d endpoints under %s ps, %d cells to SLVT, worst setup %.1f ps" $round \
      [llength $ends] $margin $round_swaps [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {!$round_swaps} break
  }

  # Slew: the driver of a net with a pin over its limit takes its SLVT twin, which drives harder.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr drivers
    }
  }
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after $drivers drivers moved to SLVT"

  # Hold: a cell on a path under the hold margin takes its next slower twin, SLVT to LVT and LVT to RVT, where
  # its setup slack exceeds the setup margin by 25 ps, more than a slower twin adds to a cell. The cells are
  # chosen first and swapped together, so that timing is updated once.
  set slower [dict create]
  set pins [path_pins [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN_PS)]]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} continue
    if {[get_property $pin slack_max] < $margin + 25} continue
    dict set slower [$inst getName] [list $inst ${stem}[dict get {SL L L R} $vt]]
  }
  dict for {name entry} $slower {
    lassign $entry inst twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "eco: [dict size $slower] cells on hold paths moved to a slower twin"

  # clock buffers
  # A short path whose cells are all RVT has no slower twin left, and a setup path with every cell at SLVT has
  # no faster one. Such an endpoint is repaired at the clock instead: one of the ECO_CLOCK_LEVELS nearest
  # clock buffers above its launching or capturing register, the leaf buffers first, takes a twin of another
  # threshold voltage, which shifts the clock of every register below it by a few ps with no wire moved. A swap
  # stands only if the endpoint gains, every other check is no worse or above its margin at both corners, and
  # no pin goes over its slew limit. Buffers above a port register are left alone, because the port skew limit
  # allows no shift there.

  # port registers, without the scan ports, which reach every register
  set inputs {}
  foreach port [all_inputs -no_clocks] { if {![string match scan_* [get_full_name $port]]} { lappend inputs $port } }
  set outputs {}
  foreach port [all_outputs] { if {![string match scan_* [get_full_name $port]]} { lappend outputs $port } }
  set port_flops [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]
  }

  # registers under a clock net, through buffers and clock gates
  proc clock_sinks {net} {
    set sinks {}
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      set output NULL
      if {![$master isBlock] && ([string match ICG* [$master getName]] || ![$master isSequential])} {
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
      }
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        lappend sinks {*}[clock_sinks $output]
      } else {
        lappend sinks [string map {\\ {}} [$inst getName]]
      }
    }
    return $sinks
  }

  # clock buffers above a register, nearest first, up to the first that also clocks a port register
  proc clock_buffers {pin_name levels {guard_ports 1}} {
    global port_flops clock_pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin is_port]} { return {} }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins $cell_name]} { return {} }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [dict get $clock_pins $cell_name]] getNet]
    set buffers {}
    while {$net ne "NULL" && [llength $buffers] < $levels} {
      if {$guard_ports} {
        foreach sink [clock_sinks $net] { if {[dict exists $port_flops $sink]} { return $buffers } }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} break
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input [$iterm getNet] }
      }
      if {![$master isSequential]} { lappend buffers $inst }
      set net $input
    }
    return $buffers
  }

  proc worst_slacks {} {
    set worst {}
    foreach scene [sta::scenes] {
      set handle [sta::find_scene $scene]
      lappend worst [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::worst_slack_scene $handle min]}]
    }
    return $worst
  }

  # The clock slew limit is 60 ps at the clock pins of registers and SRAMs at the typical corner. It is held here
  # at every scene, the slow one included, which is stricter. A buffer above the leaves drives no such pin.
  proc leaf_slew {buffer} {
    set worst 0.0
    foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
    foreach sink [$output getITerms] {
      if {[$sink isOutputSignal]} continue
      set master [[$sink getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock]} continue
      set pin [get_pins [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
    }
    return $worst
  }

  proc no_worse {before after margins} {
    foreach old $before new $after margin $margins {
      if {$new < $old - 0.05 && $new < $margin} { return 0 }
    }
    return 1
  }

  set margins {}
  foreach scene [sta::scenes] { lappend margins $margin $::env(ECO_HOLD_MARGIN_PS) }

  # port registers against the mean arrival
  # Port budgets count from the mean clock arrival of the registers, and every port register must lie within 5%
  # of the period of it. The tree stage judges this on placement parasitics, and in run 19 the routed leaves of
  # the east ring column and the egress credit counters came out up to 70 ps late at SS. The clock buffers above
  # a port register outside ECO_PORT_WINDOW_PS take a faster twin when it is late and a slower one when it is
  # early, the leaf first, where that shortens the distance outside the window and timing keeps its margins
  # as above. Only mesh_clk
  # is judged, because the window of hclk is 200 ps.
  set mesh_pins {}
  set port_pins {}
  foreach pin [all_registers -clock [get_clocks mesh_clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend mesh_pins $pin
    if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} { lappend port_pins [get_full_name $pin] }
  }

  # port register clock pins outside the window, with their offset from the mean
  proc ports_outside {mesh_pins port_pins window} {
    set sum 0.0
    foreach pin $mesh_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum / [llength $mesh_pins]}]
    set outside {}
    foreach pin_name $port_pins {
      set offset [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $mean}]
      if {abs($offset) > $window} { lappend outside $pin_name $offset }
    }
    return $outside
  }

  proc excess {outside window} {
    set total 0.0
    foreach {pin_name offset} $outside { set total [expr {$total + abs($offset) - $window}] }
    return $total
  }

  set window $::env(ECO_PORT_WINDOW_PS)
  set outside [ports_outside $mesh_pins $port_pins $window]
  puts [format "eco: %d port registers of mesh_clk more than %s ps from the mean, %.1f ps over in all" \
    [expr {[llength $outside] / 2}] $window [excess $outside $window]]
  set port_swaps 0
  set tried_ports [dict create]
  while {[llength $outside]} {
    set buffer ""
    foreach {pin_name offset} $outside {
      foreach candidate [clock_buffers $pin_name $::env(ECO_CLOCK_LEVELS) 0] {
        if {![dict exists $tried_ports [$candidate getName]]} { set buffer $candidate; break }
      }
      if {$buffer ne ""} break
    }
    if {$buffer eq ""} break
    dict set tried_ports [$buffer getName] 1
    set old_master [$buffer getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old_master getName] -> stem vt]} continue
    set twins [expr {$offset > 0 ? {R L L SL} : {SL L L R}}]
    set twin [[ord::get_db] findMaster ${stem}[dict get $twins $vt]]
    if {$twin eq "NULL" || [$twin getName] eq [$old_master getName]} continue
    set before [worst_slacks]
    set slew_misses [sta::max_slew_violation_count]
    $buffer swapMaster $twin
    set now [ports_outside $mesh_pins $port_pins $window]
    if {[excess $now $window] < [excess $outside $window] - 0.1 && [no_worse $before [worst_slacks] $margins] &&
      [sta::max_slew_violation_count] <= $slew_misses && [leaf_slew $buffer] <= 60.0} {
      incr port_swaps
      puts [format "eco: clock buffer %s to %s, %d port registers outside, %.1f ps over in all" [$buffer getName] \
        [$twin getName] [expr {[llength $now] / 2}] [excess $now $window]]
      set outside $now
    } else {
      $buffer swapMaster $old_master
    }
  }
  puts "eco: $port_swaps clock buffers moved for the port registers, [expr {[llength $outside] / 2}] left outside"

  # hold and setup at the clock
  set clock_swaps 0
  set tried [dict create]
  foreach check {min max} {
    set limit [expr {$check eq "min" ? $::env(ECO_HOLD_MARGIN_PS) : $margin}]
    set slack_property [expr {$check eq "min" ? "slack_min" : "slack_max"}]
    # the names are taken before any query, because a timing update frees the paths
    set pairs {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 50 -endpoint_path_count 1 -slack_max $limit] {
      lappend pairs [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
    }
    foreach {end_name start_name} $pairs {
      # hold: later launch or earlier capture; setup: the opposite
      if {$check eq "min"} {
        set moves [list $start_name {SL L L R} $end_name {R L L SL}]
      } else {
        set moves [list $end_name {SL L L R} $start_name {R L L SL}]
      }
      # the leaf buffers first, then one level up on each side, and so on
      set candidates {}
      foreach {register_pin twins} $moves {
        set level 0
        foreach buffer [clock_buffers $register_pin $::env(ECO_CLOCK_LEVELS)] {
          lappend candidates [list $level $buffer $twins]
          incr level
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate level buffer twins
        set slack [get_property [get_pins $end_name] $slack_property]
        if {$slack >= $limit} break
        if {[dict exists $tried [$buffer getName]]} continue
        dict set tried [$buffer getName] 1
        set old_master [$buffer getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old_master getName] -> stem vt]} continue
        set twin [[ord::get_db] findMaster ${stem}[dict get $twins $vt]]
        if {$twin eq "NULL" || [$twin getName] eq [$old_master getName]} continue
        set before [worst_slacks]
        set slew_misses [sta::max_slew_violation_count]
        $buffer swapMaster $twin
        set after [worst_slacks]
        set gained [expr {[get_property [get_pins $end_name] $slack_property] > $slack + 0.1}]
        if {$gained && [no_worse $before $after $margins] && [sta::max_slew_violation_count] <= $slew_misses &&
          [leaf_slew $buffer] <= 60.0} {
          incr clock_swaps
          puts [format "eco: clock buffer %s to %s for %s %s, %.1f ps to %.1f ps" [$buffer getName] [$twin getName] \
            [expr {$check eq "min" ? "hold at" : "setup at"}] $end_name $slack \
            [get_property [get_pins $end_name] $slack_property]]
        } else {
          $buffer swapMaster $old_master
        }
      }
    }
  }
  puts "eco: $clock_swaps clock buffers moved to another threshold voltage"

  foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    puts [format "eco: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
      [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
  }
  puts "eco: $swapped cells moved to their SLVT twins"
  write_repaired_block
  exit
}

# Repair with new cells (ECO_REPAIR=2), whose detailed route stopped with DRT-1231 in run 13.
# state of every instance before the repair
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
# Only new and resized cells are legalized: every other cell is locked where it was routed, so that pins
# whose access the router has already worked out stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# New and resized cells keep a site clear on each side, because in run 11's trials the router found no access
# point on a pin of an unchanged register that a new cell had come to abut (DRT-1231).
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} { lappend moving [$inst getName] }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) + 1}] \
    -right [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) + 1}]
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
# and of every net on a cell that abuts a changed cell in its row, whose pin access the change can alter
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst [$block getInsts] {
  set state [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 < [$box xMin] || $x0 > [$box xMax] || $other eq $inst} continue
    incr neighbours
    foreach pin [$other getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $neighbours abutting cells"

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

# A pin that loses its access point (DRT-1231) stops the router, on nets that the repair did not touch (run 11's
# trial). The wires of every net on that pin's instance are removed and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -or_seed $::env(OR_SEED) -verbose 1
  } message]
  if {!$failed} break
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    foreach line [split [read $log] "\n"] { regexp {Pin (\S+) does not have access point} $line -> pin_name }
    close $log
  }
  if {$attempt == 3 || ![info exists pin_name]} {
    error "eco: detailed route failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
  set released 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr released }
  }
  puts "eco: attempt $attempt stopped at $pin_name, wires of $released nets on [$inst getName] removed"
  unset pin_name
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_repaired_block
