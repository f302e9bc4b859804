# wires as ops by name, for copies between databases
proc wire_ops {wire} {
  # The decoder hands out a patch rectangle only through reference arguments, which Tcl cannot pass, so the
  # rectangles are read from the wire's own entries: opcode 14 and the three operands after it.
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_POINT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] } \
      $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[lindex $rects 0]]; set rects [lrange $rects 1 end] } \
      $odb::dbWireDecoder_ITERM { set iterm [$decoder getITerm]; lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list bterm [[$decoder getBTerm] getName]] } \
      $odb::dbWireDecoder_RULE { lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]] } \
      default { error "wire of [[$wire getNet] getName]: opcode $op not decoded" }
  }
  return $ops
}

# type, when given, replaces the wire type of every path
proc encode_wire {net ops {type ""}} {
  set block [$net getBlock]
  set tech [$block getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  for {set i 0} {$i < [llength $ops]} {incr i} {
    set args [lassign [lindex $ops $i] kind]
    switch -- $kind {
      path - junction - short - vwire {
        if {$kind eq "path"} {
          lassign $args layer wire_type
        } else {
          lassign $args junction layer wire_type
          set junction [dict get $ids $junction]
        }
        if {$type ne ""} { set wire_type $type }
        set layer [$tech findLayer $layer]
        set rule NULL
        if {[lindex $ops $i+1 0] eq "rule"} {
          incr i
          set rule [$block findNonDefaultRule [lindex $ops $i 1]]
          if {$rule eq "NULL"} { set rule [$tech findNonDefaultRule [lindex $ops $i 1]] }
          set rule [$rule getLayerRule $layer]
        }
        switch -- $kind {
          path { if {$rule ne "NULL"} { $encoder newPath $layer $wire_type $rule } else { $encoder newPath $layer $wire_type } }
          junction { if {$rule ne "NULL"} { $encoder newPath $junction $wire_type $rule } else { $encoder newPath $junction $wire_type } }
          short { $encoder newPathShort $junction $layer $wire_type }
          vwire { $encoder newPathVirtualWire $junction $layer $wire_type }
        }
      }
      point { lassign $args id x y; dict set ids $id [$encoder addPoint $x $y] }
      point_ext { lassign $args id x y ext; dict set ids $id [$encoder addPoint $x $y $ext] }
      via {
        lassign $args id name
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "via $name of [$net getName] not in the block" }
        dict set ids $id [$encoder addVia $via]
      }
      tech_via { lassign $args id name; dict set ids $id [$encoder addTechVia [$tech findVia $name]] }
      rect { $encoder addRect {*}$args }
      iterm { lassign $args inst term; $encoder addITerm [[$block findInst $inst] findITerm $term] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
      default { error "wire of [$net getName]: $kind not encoded" }
    }
  }
  $encoder end
}

# segments and vias, as {wire layer box} and {via bottom_layer box}
proc wire_shapes {block ops} {
  set tech [$block getTech]
  set shapes {}
  set points [dict create]
  set layer ""
  set last {}
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path { set layer [lindex $args 0]; set last {} }
      junction - short - vwire {
        lassign $args junction layer
        set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
      }
      point - point_ext {
        lassign $args id x y
        if {[llength $last]} {
          lassign $last last_x last_y
          lappend shapes [list wire $layer [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] \
            [expr {max($y, $last_y)}]]
        }
        set last [list $x $y]
        dict set points $id $last
      }
      via - tech_via {
        lassign $args id name
        set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[llength $last]} { lappend shapes [list via $bottom {*}$last {*}$last] }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points $id $last
      }
    }
  }
  return $shapes
}
