read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# state before the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# plan lines hold database names with backslashes, which Tcl list parsing would eat
proc fields {line} {
  set result {}
  foreach field [split [string trim $line] " "] {
    if {$field ne ""} { lappend result $field }
  }
  return $result
}

proc plan_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco_net_* $name]} { error "patch: net $name is not in the database" }
  return [odb::dbNet_create $block $name]
}

proc connect_pins {block inst specs} {
  foreach spec $specs {
    if {![regexp {^([^=]+)=(.*)$} $spec -> pin name] || $pin eq "clock"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [plan_net $block $name]
  }
}

proc create_inst {block name master_name} {
  if {[$block findInst $name] ne "NULL"} { error "patch: $name is already in the database" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no master $master_name" }
  return [odb::dbInst_create $block $master $name]
}

# cells of the cones, new flops and register inputs
set new_insts {}
set new_flops [dict create]
set old_inputs {}
set plan [open $::env(ECO_PLAN)]
foreach line [split [read $plan] "\n"] {
  set line_fields [fields $line]
  if {![llength $line_fields] || [string match "#*" [lindex $line_fields 0]]} continue
  set kind [lindex $line_fields 0]
  set name [lindex $line_fields 1]
  switch $kind {
    flop - cell {
      set inst [create_inst $block $name [lindex $line_fields 2]]
      connect_pins $block $inst [lrange $line_fields 3 end]
      lappend new_insts $inst
      if {$kind eq "flop"} {
        regexp {clock=(\S+)} $line -> clock
        dict set new_flops $name $clock
      }
    }
    reconnect {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "patch: no register $name" }
      set old [[$inst findITerm D] getNet]
      connect_pins $block $inst [lrange $line_fields 2 end]
      lappend old_inputs [$old getName]
    }
    default { error "patch: plan line '$line' not understood" }
  }
}
close $plan
puts "patch: [llength $new_insts] cells created, [dict size $new_flops] of them flops, [llength $old_inputs] register inputs moved"

# old cones
# A gate goes when its output drives nothing, and its inputs are looked at next. The queue holds names, since
# a net can come up twice after it was destroyed.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} { incr count } }
  return $count
}
set removed {}
set queue $old_inputs
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "patch: [llength $removed] gates of the old cones removed"
set removed_file [open $::env(ECO_REMOVED) w]
puts $removed_file [join $removed "\n"]
close $removed_file

# placement
# every existing cell is locked, so the legalizer can move only the new ones
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the cells it connects to, with the new cells among them taken at their
# own current estimate, over a few rounds. Each net counts once, spread over its pins.
set estimate [dict create]
foreach inst $new_insts { dict set estimate [$inst getName] {} }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [lmap other [$net getITerms] { expr {[$other getInst] eq $inst ? [continue] : $other} }]
      if {![llength $others]} continue
      set share [expr {1.0 / [llength $others]}]
      foreach other $others {
        set other_inst [$other getInst]
        if {[dict exists $new_names [$other_inst getName]]} {
          set point [dict get $estimate [$other_inst getName]]
          if {![llength $point]} continue
        } else {
          set point [centre $other_inst]
        }
        set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
        set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} { dict set estimate [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] }
  }
}

# An estimate over an SRAM or in the closed part of the centre column moves to the nearest point of a row
# outside the placement blockages, so that the room made for it is where the cell can stand.
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set blockage_boxes [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
proc clamp {value low high} { return [expr {min(max($value, $low), $high)}] }
proc nearest_site {x y row_boxes blockage_boxes} {
  set best {}
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set candidates [list [list [clamp $x $x0 $x1] [clamp $y $y0 $y1]]]
    foreach blockage $blockage_boxes {
      lassign $blockage bx0 by0 bx1 by1
      lassign [lindex $candidates 0] cx cy
      if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
        set candidates [list]
        foreach edge [list [list $bx0 $cy] [list $bx1 $cy] [list $cx $by0] [list $cx $by1]] {
          lassign $edge ex ey
          if {$ex >= $x0 && $ex <= $x1 && $ey >= $y0 && $ey <= $y1} { lappend candidates $edge }
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate cx cy
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {![llength $best] || $gap < [lindex $best 2]} { set best [list $cx $cy $gap] }
    }
  }
  return [lrange $best 0 1]
}

# fillers and decaps around each estimate make room, and are put back around the new cells afterwards
set room [expr {int($::env(ECO_ROOM_UM) * $units)}]
set fill_masters [dict create]
set boxes {}
foreach inst $new_insts {
  set point [dict get $estimate [$inst getName]]
  if {![llength $point]} { error "patch: [$inst getName] connects to no placed cell" }
  lassign [nearest_site {*}$point $row_boxes $blockage_boxes] x y
  lappend boxes [list [expr {int($x) - $room}] [expr {int($y) - $room}] [expr {int($x) + $room}] [expr {int($y) + $room}]]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x) - $width / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set fills_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} continue
  dict set fill_masters [$master getName] 1
  set box [$inst getBBox]
  foreach room_box $boxes {
    lassign $room_box x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fills_removed
      break
    }
  }
}
puts "patch: $fills_removed fill cells removed to make room"

global_connect
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT_UM)
filler_placement -prefix ECO_FILL_ [dict keys $fill_masters]
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "patch: $name moved or changed"
    incr moved
  }
}
if {$moved} { error "patch: $moved existing cells moved" }
set placed_file [open $::env(ECO_PLACED) w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $estimate [$inst getName]] want_x want_y
  puts $placed_file [format "%s %s %.3f %.3f %s wanted %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] \
    [expr {$want_x / $units}] [expr {$want_y / $units}]]
}
close $placed_file
puts "patch: [llength $new_insts] cells placed, no existing cell moved"

# clock connection
# a new flop takes the leaf net of the nearest existing flop clocked from the same port without a clock gate,
# which also gives it the polarity of the tree there
proc ungated_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_roots [dict create]
set clock_sinks [dict create mesh_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_roots [$leaf getName]]} {
    dict set leaf_roots [$leaf getName] [ungated_root [$inst findITerm CLK]]
  }
  set root [dict get $leaf_roots [$leaf getName]]
  if {[dict exists $clock_sinks $root]} { dict lappend clock_sinks $root $inst }
}
dict for {name clock} $new_flops {
  set flop [$block findInst $name]
  set nearest [lindex [lsort -real -index 1 [lmap sink [dict get $clock_sinks $clock] { list $sink [distance $flop $sink] }]] 0 0]
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts "patch: $name clocked from [$leaf getName], the leaf of [$nearest getName]"
}

# scan stitching
# Each new flop goes into its domain's chain right after the nearest ungated flop of that chain that has a
# successor, so no chain ends on a new flop, and so none ends on a synchronizer first stage. The successor's
# scan input, with any hold buffers in front of it, moves to the new flop, and the successor takes the new QN.
set chains [dict create]
set chain_clock [dict create]
set chain_file [open $::env(ECO_SCAN_CHAINS_IN)]
set header {}
foreach line [split [read $chain_file] "\n"] {
  if {[string match "#*" $line]} { lappend header $line; continue }
  if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    dict set chains $chain {}
    dict set chain_clock $chain $clock
    continue
  }
  if {$line ne ""} { dict lappend chains $chain $line }
}
close $chain_file
set flop_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flop_of [string map {\\ ""} [$inst getName]] $inst }
}

dict for {name clock} $new_flops {
  set flop [$block findInst $name]
  set best ""
  dict for {chain order} $chains {
    if {[dict get $chain_clock $chain] ne $clock || ($clock eq "hclk") != ($chain == $::env(SCAN_HCLK_CHAIN))} continue
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      set previous [dict get $flop_of [lindex $order $position]]
      if {[dict exists $new_flops [$previous getName]]} continue
      if {[ungated_root [$previous findITerm CLK]] ne $clock} continue
      set gap [distance $flop $previous]
      if {$best eq "" || $gap < [lindex $best 2]} { set best [list $chain $position $gap] }
    }
  }
  if {$best eq ""} { error "patch: no $clock chain for $name" }
  lassign $best chain position
  set order [dict get $chains $chain]
  set previous [dict get $flop_of [lindex $order $position]]
  set next [dict get $flop_of [lindex $order [expr {$position + 1}]]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  dict set chains $chain [linsert $order [expr {$position + 1}] [string map {\\ ""} $name]]
  dict set flop_of [string map {\\ ""} $name] $flop
  puts "patch: $name on chain $chain between [$previous getName] and [$next getName]"
}

set chain_file [open $::env(ECO_SCAN_CHAINS) w]
puts $chain_file [join $header "\n"]
dict for {chain order} $chains {
  puts $chain_file "chain $chain [dict get $chain_clock $chain] scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  puts $chain_file [join $order "\n"]
}
close $chain_file

# every input of a new cell driven
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
    if {[$iterm getNet] eq "NULL"} { error "patch: [$inst getName] pin [[$iterm getMTerm] getName] is open" }
  }
}

write_db $::env(ECO_ODB)
write_verilog $::env(ECO_VERILOG)
