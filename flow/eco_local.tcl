source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] net_names.tcl]
puts "eco_local: [rename_clashing_nets] nets renamed apart from their instances"

# Nets that this step changes are estimated from placement, every other net keeps its extraction, as in the
# in-place repair.
estimate_parasitics -placement
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_SPEF) }

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc report_slacks {label} {
  foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    puts [format "eco_local: %s, %s setup WNS %.1f ps, hold WNS %.1f ps" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
  }
}
report_slacks "before"

# a buffer taken out again: its load goes back to the net that drives the buffer
proc remove_inserted {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set dbu [$block getDbUnitsPerMicron]

# hold
# An endpoint under the hold margin gets a delay cell ahead of its pin, the first of ECO_LOCAL_HOLD_CELLS that
# lifts it over the margin while its setup slack stays over the setup margin.
# The endpoints are named before any change, because a timing update frees the paths.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_LOCAL_HOLD_MARGIN_PS)] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { lappend ends [get_full_name $pin] }
}
set hold_cells 0
foreach pin_name $ends {
  set pin [get_pins $pin_name]
  set before_slack [get_property $pin slack_min]
  set name hold_eco_$hold_cells
  set chosen ""
  foreach cell $::env(ECO_LOCAL_HOLD_CELLS) {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set pin [get_pins $pin_name]
    if {[get_property $pin slack_min] >= $::env(ECO_LOCAL_HOLD_MARGIN_PS) &&
      [get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN_PS)} {
      set chosen $cell
      break
    }
    remove_inserted [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  }
  if {$chosen eq ""} {
    puts [format "eco_local: hold at %s, %.1f ps, no delay cell lifts it over the margin" $pin_name $before_slack]
    continue
  }
  incr hold_cells
  puts [format "eco_local: hold at %s from %.1f ps to %.1f ps with %s" $pin_name $before_slack \
    [get_property [get_pins $pin_name] slack_min] $chosen]
}
puts "eco_local: $hold_cells delay cells inserted for hold"

# slew
# The driver of a net with a pin over its slew limit first takes a stronger cell of its own function. Where the
# wire rather than the driver makes the slew, as on a net whose far loads sit together 18 um from it (run 40),
# those loads get a buffer of their own at their centre instead.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set over [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin_name
}
puts "eco_local: [sta::max_slew_violation_count] pins over their slew limit on [dict size $over] nets"
set split 0
dict for {net_name pin_names} $over {
  set net [$block findNet $net_name]
  set inst [[$net getFirstOutput] getInst]
  set old_master [$inst getMaster]
  set family {}
  if {[string match BUF* [$old_master getName]]} { set family $::env(ECO_LOCAL_SLEW_BUFFERS) }
  if {[string match INV* [$old_master getName]]} { set family $::env(ECO_LOCAL_SLEW_INVERTERS) }
  set misses [sta::max_slew_violation_count]
  set chosen ""
  foreach cell $family {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[sta::max_slew_violation_count] <= $misses - [llength $pin_names]} { set chosen $cell; break }
  }
  if {$chosen ne ""} {
    puts "eco_local: [$inst getName] on $net_name from [$old_master getName] to $chosen, [sta::max_slew_violation_count] pins over their slew limit"
    continue
  }
  $inst swapMaster $old_master
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    set box [[sta::sta_to_db_inst [[get_pins $pin_name] instance]] getBBox]
    set x [expr {$x + [$box xMin] / double($dbu)}]
    set y [expr {$y + [$box yMin] / double($dbu)}]
  }
  set count [llength $pin_names]
  insert_buffer -buffer_cell $::env(ECO_LOCAL_SLEW_SPLIT_CELL) -load_pins [get_pins $pin_names] -buffer_name slew_eco_$split \
    -net_name slew_eco_${split}_net -location [list [expr {$x / $count}] [expr {$y / $count}]]
  incr split
  puts [format "eco_local: %d loads of %s over the slew limit take a %s at %.1f %.1f um" $count $net_name \
    $::env(ECO_LOCAL_SLEW_SPLIT_CELL) [expr {$x / $count}] [expr {$y / $count}]]
}

# Every spacer cell near a new or resized cell goes, so that the legalization of the routing window finds room
# in rows that the filler cells had filled. The window fills them again.
proc is_changed {inst} {
  global before
  set name [$inst getName]
  expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]}
}
set room [expr {round($::env(ECO_LOCAL_ROOM_UM) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![is_changed $inst]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $room}] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
}
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach room_box $boxes {
    lassign $room_box x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr spacers
      break
    }
  }
}
puts "eco_local: $spacers spacer cells removed around the new and resized cells"
report_slacks "after the repair"

# new and resized cells, and the nets on their pins, in windows of nets that lie near each other
set cells {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} continue
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
puts "eco_local: [llength $cells] cells new or resized, [dict size $nets] nets to route"

# Each net's pins, grown by ECO_LOCAL_GAP_UM, form a box, and nets whose boxes meet share a window.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(ECO_LOCAL_GAP_UM) * $dbu)}]
set groups {}
dict for {name net} $nets {
  set box [$net getTermBBox]
  set grown [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  set merged [list $grown [list $name]]
  set rest {}
  foreach group $groups {
    lassign [lindex $group 0] x0 y0 x1 y1
    lassign [lindex $merged 0] a0 b0 a1 b1
    if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
      set merged [list [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]] \
        [concat [lindex $merged 1] [lindex $group 1]]]
    } else {
      lappend rest $group
    }
  }
  set groups [concat $rest [list $merged]]
}

set index 0
set lists {}
foreach group $groups {
  incr index
  set members [dict create]
  foreach name [lindex $group 1] { dict set members $name 1 }
  set file_name $::env(RESULTS_DIR)/5_4_eco_local_$index.txt
  set list_file [open $file_name w]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $members [$net getName]]} { puts $list_file "cell [$inst getName]"; break }
    }
  }
  foreach name [lindex $group 1] { puts $list_file "net $name" }
  close $list_file
  lassign [lindex $group 0] x0 y0 x1 y1
  puts [format "eco_local: window %d, %d nets around %.1f %.1f %.1f %.1f um" $index [llength [lindex $group 1]] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  lappend lists $file_name
}
set list_file [open $::env(RESULTS_DIR)/5_4_eco_local.lists w]
puts $list_file [join $lists \n]
close $list_file

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_local_placed.odb
