source [file join [file dirname [info script]] wires.tcl]

proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set window_margin_um [env_or ECO_WINDOW_MARGIN_UM 3]
set clearance_um [env_or ECO_CLEARANCE_UM 0.1]
set keep_clear_um [env_or ECO_KEEP_CLEAR_UM 5]
# 0 for a block whose new cells are already legal and surrounded by fillers
set legalize [env_or ECO_LEGALIZE 1]
set fill_cells [env_or FILL_CELLS [concat {*}[lmap vt {R L SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt }
}]]]
set start [clock seconds]

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a line "cell NAME" for each new cell and "net NAME" for each changed net
set new_cells {}
set nets {}
set list_file [open $::env(ECO_LIST)]
foreach line [split [read $list_file] "\n"] {
  lassign $line kind name
  if {$kind eq "cell"} { lappend new_cells [$block findInst $name] }
  if {$kind eq "net"} { lappend nets [$block findNet $name] }
}
close $list_file
if {"NULL" in [concat $new_cells $nets]} { error "route_local: a cell or net of $::env(ECO_LIST) is not in the block" }
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set is_changed [dict create]
foreach net $nets { dict set is_changed [$net getName] 1 }

proc is_spacer {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }
proc overlaps {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  expr {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top}
}
proc grown {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# placement before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {$legalize} {
  # spacer cells under the new cells
  set footprints [lmap inst $new_cells { grown [$inst getBBox] 0 }]
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_spacer $inst]} continue
    set box [$inst getBBox]
    foreach footprint $footprints {
      if {[overlaps $footprint [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "route_local: $removed spacer cells under the new cells removed"

  # new cells legalized alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

# cells to keep clear of, one a line
if {[info exists ::env(ECO_KEEP_CLEAR)]} {
  set keep_clear_file [open $::env(ECO_KEEP_CLEAR)]
  set keep_clear [lmap name [split [string trim [read $keep_clear_file]] "\n"] { $block findInst $name }]
  close $keep_clear_file
}
if {[info exists keep_clear] && [llength $new_cells]} {
  set nearest 1e12
  foreach inst $new_cells {
    set box [$inst getBBox]
    foreach other $keep_clear {
      set other_box [$other getBBox]
      set dx [expr {max(0, [$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      if {$distance < $nearest} { set nearest $distance; set nearest_pair "[$inst getName] [$other getName]" }
    }
  }
  puts [format "route_local: nearest new cell to the cells kept clear: %s, %.1f um" $nearest_pair $nearest]
  if {$nearest < $keep_clear_um} { error "route_local: a new cell is within $keep_clear_um um of a cell kept clear" }
}

# guides of the changed nets alone
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  grt::add_net_to_route $net
}
global_route

# The router works only on this session's database, which becomes the window below, so the whole block is
# written now and read again for the routed wires.
set placed [file rootname $::env(ECO_RESULT)]_placed.odb
write_db $placed

# window: pins and guides of the changed nets, with a margin
set xs {}
set ys {}
foreach net $nets {
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  lappend boxes {*}[lmap guide [$net getGuides] { $guide getBox }]
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {round($window_margin_um * $dbu)}]
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set x1 [tcl::mathfunc::max {*}$xs]
set y1 [tcl::mathfunc::max {*}$ys]
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set reach [list [expr {$x0 - 2 * $margin}] [expr {$y0 - 2 * $margin}] [expr {$x1 + 2 * $margin}] [expr {$y1 + 2 * $margin}]]
puts [format "route_local: window %.2f %.2f %.2f %.2f um" {*}[lmap v $window { expr {$v / double($dbu)} }]]

# Wires of the other nets, by where they run. A net with M2 wire or a via onto M1 or M2 over a new cell would
# short to or crowd its pins, so it keeps its wires and guides and the router may move it. Clock nets and the
# nets of the cells kept clear are never moved. Every other net that reaches the window keeps its wires as
# fixed.
set held [dict create]
if {[info exists keep_clear]} {
  foreach inst $keep_clear {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set held [[$iterm getNet] getName] 1 }
    }
  }
}
dict for {name _} $held {
  if {[dict exists $is_changed $name]} { error "route_local: $name, a net of a cell kept clear, is in $::env(ECO_LIST)" }
}
set clearance [expr {round($clearance_um * $dbu)}]
set footprints [lmap inst $new_cells { grown [$inst getBBox] $clearance }]
set movable [dict create]
set fixed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $is_changed $name] || [$net getWire] eq "NULL"} continue
  set ops [wire_ops [$net getWire]]
  set reaches 0
  set over 0
  foreach shape [wire_shapes $block $ops] {
    lassign $shape kind layer left bottom right top
    if {[overlaps $reach $left $bottom $right $top]} { set reaches 1 }
    if {($kind eq "wire" && $layer eq "M2") || ($kind eq "via" && $layer in {M1 M2})} {
      foreach footprint $footprints {
        if {[overlaps $footprint $left $bottom $right $top]} { set over 1 }
      }
    }
  }
  if {$over && [$net getSigType] ne "CLOCK" && ![dict exists $held $name]} {
    dict set movable $name $ops
  } elseif {$reaches} {
    dict set fixed $name $ops
  }
}

# Cells outside the window go, except those on the movable nets, which keep all their pins.
set keep [dict create]
foreach name [dict keys $movable] {
  foreach iterm [[$block findNet $name] getITerms] { dict set keep [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $keep [$inst getName]] || [overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  odb::dbInst_destroy $inst
}

# supply wires out of reach
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $reach [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} { odb::dbSBox_destroy $sbox }
    }
  }
}

# A fixed net that has lost cells outside the window would leave its guides unvisited (DRT-0222), so the fixed
# nets go without guides. Nets out of reach go altogether.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $is_changed $name] || [dict exists $movable $name]} continue
  if {[dict exists $fixed $name]} {
    encode_wire $net [dict get $fixed $name] FIXED
    $net clearGuides
  } else {
    odb::dbNet_destroy $net
  }
}
puts "route_local: [llength [$block getInsts]] cells and [dict size $fixed] fixed nets in the window,\
  [dict size $movable] nets over the new cells movable"

detailed_route -output_drc [file rootname $::env(ECO_RESULT)]_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# wires for the block
set routed [dict create]
foreach net $nets {
  if {[$net getWire] eq "NULL"} { error "route_local: [$net getName] was not routed" }
  dict set routed [$net getName] [wire_ops [$net getWire]]
}
dict for {name ops} $movable {
  set now [wire_ops [[$block findNet $name] getWire]]
  if {$now ne $ops} { dict set routed $name $now }
}

set full [odb::dbDatabase_create]
odb::read_db $full $placed
set full_block [[$full getChip] getBlock]
dict for {name ops} $routed {
  set net [$full_block findNet $name]
  encode_wire $net $ops
  if {[wire_ops [$net getWire]] ne $ops} { error "route_local: wire of $name differs after the copy" }
}

# against the block before
set moved {}
set spacers {}
foreach inst [$full_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[is_spacer $inst]} {
    lappend spacers "[expr {[dict exists $before $name] ? "changed" : "added"}] $name $now"
  } elseif {[dict exists $before $name]} {
    lappend moved "$name [dict get $before $name] -> $now"
  }
}
foreach name [dict keys $before] {
  if {[$full_block findInst $name] eq "NULL"} { lappend spacers "removed $name [dict get $before $name]" }
}
foreach inst $new_cells {
  set cell [$full_block findInst [$inst getName]]
  puts [format "route_local: new %s %s at %.3f %.3f %s" [$cell getName] [[$cell getMaster] getName] \
    {*}[lmap v [$cell getLocation] { expr {$v / double($dbu)} }] [$cell getOrient]]
}
puts "route_local: cells moved: [llength $moved]"
foreach line $moved { puts "route_local:   $line" }
puts "route_local: filler cells changed: [llength $spacers]"
foreach line $spacers { puts "route_local:   $line" }
puts "route_local: nets rerouted: [dict size $routed]: [lsort [dict keys $routed]]"
if {[info exists ::env(ECO_REROUTED)]} {
  set rerouted_file [open $::env(ECO_REROUTED) w]
  puts $rerouted_file [join [lsort [dict keys $routed]] \n]
  close $rerouted_file
}
puts "route_local: router violations: $violations"
odb::write_db $full $::env(ECO_RESULT)
file delete $placed
puts "route_local: [file tail $::env(ECO_RESULT)] written after [expr {[clock seconds] - $start}] s"
