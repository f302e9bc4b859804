# Long clock leaves split in two, before global routing
# The tree builder clusters a gated branch's registers by its own count, and a branch whose registers lie in two
# places gets leaves that reach both. In run 15 the leaf clknet_4_4__leaf_u_update1.control_clk drove seven
# registers over 63 um, from x 119 to x 182 um, and read 85 to 96 ps of clock slew at TT on its global route
# against the 60 ps limit; in run 11 such leaves of u_update1 read up to 135.6 ps once extracted. The leaf buffer
# cannot sit near both groups, so a leaf whose registers span more than LEAF_SPLIT_UM (half perimeter) is cut at
# the widest gap between its registers along its longer side: the group nearer the buffer keeps it, the other
# gets a copy of the buffer fed from the same net, beside the register nearest that group's middle. Both copies
# then stand at the same level of the tree. The split runs on the legalized tree, after its repair, so that it
# sees the leaves where they finally stand, and the route stage's repair then times the changed branches.

proc leaf_split_mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc leaf_split_span {flops} {
  set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
  set ys [lmap flop $flops { lindex [$flop getLocation] 1 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# the register nearest the middle of a group
proc leaf_split_centre {flops} {
  set x [leaf_split_mean [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set y [leaf_split_mean [lmap flop $flops { lindex [$flop getLocation] 1 }]]
  set ranked [lsort -real -index 0 [lmap flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop_x $flop_y
  }]]
  lrange [lindex $ranked 0] 1 2
}

proc split_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    # a leaf drives registers, and dummy loads that drive nothing, only
    set flops {}
    set others 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {$inst eq $buffer} continue
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops [list $inst $pin]
      } elseif {!([string match *INV* [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL")} {
        incr others
      }
    }
    if {[llength $flops] < 2 || $others} continue
    lassign [leaf_split_span [lmap entry $flops { lindex $entry 0 }]] span_x span_y
    if {$span_x + $span_y <= $limit} continue

    # cut at the widest gap along the longer side
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 2 [lmap entry $flops { list {*}$entry [lindex [[lindex $entry 0] getLocation] $axis] }]]
    set gap -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i 2] - [lindex $sorted [expr {$i - 1}] 2]}]
      if {$width > $gap} { set gap $width; set cut $i }
    }
    set first [lrange $sorted 0 [expr {$cut - 1}]]
    set second [lrange $sorted $cut end]
    # the buffer stays with the group whose middle is nearer to it
    lassign [$buffer getLocation] buffer_x buffer_y
    set distances {}
    foreach group [list $first $second] {
      lassign [leaf_split_centre [lmap entry $group { lindex $entry 0 }]] x y
      lappend distances [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    }
    if {[lindex $distances 0] <= [lindex $distances 1]} {
      set keep $first; set move $second
    } else {
      set keep $second; set move $first
    }

    set name [$buffer getName]
    set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach entry $move {
      set pin [lindex $entry 1]
      $pin disconnect
      $pin connect $copy_net
    }
    $copy setLocation {*}[leaf_split_centre [lmap entry $move { lindex $entry 0 }]]
    $copy setPlacementStatus PLACED
    lassign [leaf_split_span [lmap entry $keep { lindex $entry 0 }]] keep_x keep_y
    lassign [leaf_split_span [lmap entry $move { lindex $entry 0 }]] move_x move_y
    puts [format "clock_leaf_split: %s spanned %.1f um over %d registers; %d stay (%.1f um), %d move to %s (%.1f um)" \
      [$net getName] [expr {($span_x + $span_y) / double($dbu)}] [llength $flops] [llength $keep] \
      [expr {($keep_x + $keep_y) / double($dbu)}] [llength $move] [$copy getName] [expr {($move_x + $move_y) / double($dbu)}]]
    incr split
  }
  puts "clock_leaf_split: $split leaves split at $limit_um um"
  return $split
}
