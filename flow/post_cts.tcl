set block [ord::get_db_block]

# leaf buffers of the ungated mesh clock tree, with the flops they clock
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set flops 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          # dummy loads that balance the tree drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          incr flops
        }
      }
      set driver [$net getFirstOutput]
      if {$flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
    set nets $next
  }
  return $leaves
}

# registers whose outputs reach a group of input pins, through logic
proc fanin_flops {inst pattern} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [string match $pattern [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  set flops [dict create]
  set seen [dict create]
  for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        dict set flops [$source getName] 1
        continue
      }
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
      }
    }
    set nets $next
  }
  return [dict keys $flops]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# feed candidates for a new clock buffer, from a leaf's input up to the root
proc feeds_above {leaf} {
  set feeds {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend feeds $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $feeds
}

# leaf buffers beside their registers
# The tree builder pushes a buffer that falls on an SRAM out to the macro's edge. A gate whose registers sit in the
# channels on both sides of an SRAM pair then gets leaves that run 40 to 58 um over the macros to their registers,
# with up to 136 ps of clock slew there once extracted. Such a leaf buffer moves, with its dummy load, onto the
# register nearest the middle of its registers, so the long wire moves to the net above, which drives buffers only.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {15 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set flops {}
  set loads {}
  set others 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {$inst eq $buffer} continue
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $inst
    } elseif {[string match *INV* [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend loads $inst
    } else {
      incr others
    }
  }
  if {![llength $flops] || $others} continue
  set x [mean [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set y [mean [lmap flop $flops { lindex [$flop getLocation] 1 }]]
  lassign [$buffer getLocation] buffer_x buffer_y
  set offset [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  if {$offset <= $leaf_reach} continue
  set ranked [lsort -real -index 0 [lmap flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop_x $flop_y
  }]]
  lassign [lindex $ranked 0] _ new_x new_y
  foreach inst [concat [list $buffer] $loads] { $inst setLocation $new_x $new_y }
  puts [format "post_cts: leaf %s moved %.1f um to its %d registers" [$buffer getName] [expr {$offset / double($dbu)}] [llength $flops]]
}

# gated branches near the mean arrival
# The tree builder balances the clock gates, which it treats as macros, against the free registers only coarsely.
# On run 16's global route the gated groups arrived from 77 ps before to 32 ps after the mean of all registers at
# SS, and its one setup miss there ran from a free register clocked at 547 ps into a gated one at 361 ps. A gate whose
# registers arrive more than GATE_EARLY_PS before the mean gets up to four BUFx12 in series ahead of its clock
# pin, as many as bring its registers nearest the mean.
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend pins [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  return $arrivals
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set all_pins {}
foreach pin [all_registers -clock [get_clocks mesh_clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend all_pins [get_full_name $pin]
}
set register_mean [mean [register_arrivals $all_pins]]
set early_limit [expr {$::env(GATE_EARLY_PS)}]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set early {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  if {$feed eq "NULL"} continue
  set gate_name [string map {\\ {}} [$gate getName]]
  if {[lsearch -exact [lmap clock [get_property [get_pins $gate_name/CLK] clocks] { get_name $clock }] mesh_clk] < 0} continue
  set pins [gate_registers $gate]
  if {![llength $pins]} continue
  set offset [expr {[mean [register_arrivals $pins]] - $register_mean}]
  if {$offset >= -$early_limit} continue

  # a chain of four buffers beside the gate, of which the gate takes as many as it needs
  set label [string map {. _ / _ [ _ ] _ \\ {}} [$gate getName]]
  set chain {}
  set input $feed
  for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master clkdelay_${label}_$index]
    set output [odb::dbNet_create $block clkdelaynet_${label}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    lappend chain [list $buffer $output]
    set input $output
  }
  lappend early [dict create gate $gate name [$gate getName] pins $pins feed $feed chain $chain choice 0 error [expr {abs($offset)}]]
  puts [format "post_cts: gate %s, %d registers %.1f ps from the mean" [$gate getName] [llength $pins] $offset]
}
for {set depth 1} {$depth <= 4 && [llength $early]} {incr depth} {
  foreach entry $early {
    set clock_pin [[dict get $entry gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex [dict get $entry chain] [expr {$depth - 1}] 1]
  }
  estimate_parasitics -placement
  set updated {}
  foreach entry $early {
    set error [expr {abs([mean [register_arrivals [dict get $entry pins]]] - $register_mean)}]
    if {$error < [dict get $entry error]} {
      dict set entry choice $depth
      dict set entry error $error
    }
    lappend updated $entry
  }
  set early $updated
}
foreach entry $early {
  set clock_pin [[dict get $entry gate] findITerm CLK]
  set depth [dict get $entry choice]
  $clock_pin disconnect
  if {$depth} {
    $clock_pin connect [lindex [dict get $entry chain] [expr {$depth - 1}] 1]
  } else {
    $clock_pin connect [dict get $entry feed]
  }
  foreach link [lrange [dict get $entry chain] $depth end] {
    lassign $link buffer output
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts [format "post_cts: gate %s behind %d buffers, %.1f ps from the mean" [dict get $entry name] $depth [dict get $entry error]]
}
if {[llength $early]} { estimate_parasitics -placement }

# SRAM clock pins on the register tree
# The SRAM needs 50 ps of hold at its inputs at every corner. Each SRAM gets a BUFx12 of its own beside its clock
# pin, fed from the level of the ungated tree above its nearest leaf buffer that makes it arrive, at the fast
# corner, SRAM_CLOCK_LEAD_PS ahead of the mean of the registers that drive its inputs. Most of its hold is then
# met by that skew rather than by hold buffers, and the read gains the same time at the compare.
set lead [expr {$::env(SRAM_CLOCK_LEAD_PS)}]
set leaves [clock_leaves $::sram_clock_net]
if {![llength $leaves]} { error "post_cts: no leaf buffer found under [$::sram_clock_net getName]" }
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set srams {}
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
  }

  set feeds [feeds_above $nearest]
  set drivers [fanin_flops $sram *_in*]
  if {![llength $drivers]} { error "post_cts: no register drives [$sram getName]" }

  set name [string map {. _ / _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, on the channel side of the macro and clear of its halo
  set macro_box [$sram getBBox]
  set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$macro_box xMin] - 4 * $dbu : [$macro_box xMax] + 3 * $dbu}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend srams [dict create sram $sram buffer $buffer feeds $feeds drivers $drivers choice 0 error ""]
}

# try every level for all SRAMs at once, and keep the one nearest the target
set_propagated_clock [all_clocks]
for {set level 0} {1} {incr level} {
  set tried 0
  foreach entry $srams {
    set feeds [dict get $entry feeds]
    if {$level >= [llength $feeds]} continue
    set input [[dict get $entry buffer] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $feeds $level]
    incr tried
  }
  if {!$tried} break
  estimate_parasitics -placement
  set updated {}
  foreach entry $srams {
    if {$level < [llength [dict get $entry feeds]]} {
      set sram [[dict get $entry sram] getName]
      set target [expr {[mean [lmap flop [dict get $entry drivers] { get_property [get_pins $flop/CLK] arrival_min_rise }]] - $lead}]
      set arrival [get_property [get_pins $sram/clk] arrival_min_rise]
      set error [expr {abs($arrival - $target)}]
      puts [format "post_cts: %s level %d arrives %.1f ps, target %.1f ps" $sram $level $arrival $target]
      if {[dict get $entry error] eq "" || $error < [dict get $entry error]} {
        dict set entry choice $level
        dict set entry error $error
      }
    }
    lappend updated $entry
  }
  set srams $updated
}
foreach entry $srams {
  set input [[dict get $entry buffer] findITerm A]
  $input disconnect
  set feed [lindex [dict get $entry feeds] [dict get $entry choice]]
  $input connect $feed
  puts "post_cts: [[dict get $entry sram] getName] clocked from [$feed getName], level [dict get $entry choice] above its leaf"
}
estimate_parasitics -placement

# late leaves nearer the mean arrival
# The tree builder reaches some leaves over long wires from one buffer: in run 28 (the 900 MHz grade) the register
# block's leaves at the south end of the centre column hung on long nets from one buffer of the tree's fourth
# level and arrived up to 154 ps after the mean at SS on the global route, and the arbiter's leaf in the north band
# up to 104 ps, so that the paths they launch lost that time. With LEAF_LATE_PS set, the leaves of the ungated tree
# whose registers arrive more than that after the mean at SS are grouped by the buffer that drives them, and each
# group gets a BUFx12 of its own at the middle of its leaves, fed from the net above that buffer or the one above
# that, whichever brings the group's registers nearest the mean, as long as the paths into them keep their setup
# slack at the new arrival. The long wire then runs to one buffer instead of to each leaf, and no net of the tree
# gains more than one load. (Hanging the leaves themselves on a net two levels up, as run 29 did, put ten long
# branches on one net of the tree's second level, which made every register below that net later.) Unset, the
# tree stays as built.
if {[info exists ::env(LEAF_LATE_PS)] && $::env(LEAF_LATE_PS) ne ""} {
  set leaf_late [expr {$::env(LEAF_LATE_PS)}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaf_mean [mean [register_arrivals $all_pins]]
  set groups [dict create]
  set seen [dict create]
  foreach leaf [clock_leaves $::sram_clock_net] {
    if {[dict exists $seen [$leaf getName]]} continue
    dict set seen [$leaf getName] 1
    set pins {}
    set data {}
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$pin isOutputSignal]} continue
      set flop [$pin getInst]
      if {![[$flop getMaster] isSequential] || [string match ICG* [[$flop getMaster] getName]]} continue
      set name [string map {\\ {}} [$flop getName]]
      lappend pins $name/[[$pin getMTerm] getName]
      foreach d [get_pins -quiet $name/D] { lappend data $d }
    }
    if {![llength $pins]} continue
    set offset [expr {[mean [register_arrivals $pins]] - $leaf_mean}]
    if {$offset <= $leaf_late} continue
    set input_net [[$leaf findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set room 1e9
    if {[llength $data]} {
      set capture [lindex [find_timing_paths -path_delay max -to $data -group_path_count 1] 0]
      if {$capture ne ""} { set room [get_property $capture slack] }
    }
    set parent [[$driver getInst] getName]
    if {![dict exists $groups $parent]} {
      dict set groups $parent [dict create parent [$driver getInst] leaves {} pins {} room 1e9 net $input_net]
    }
    set group [dict get $groups $parent]
    dict lappend group leaves $leaf
    dict set group pins [concat [dict get $group pins] $pins]
    dict set group room [expr {min([dict get $group room], $room)}]
    dict set groups $parent $group
    puts [format "post_cts: leaf %s below %s, %d registers %.1f ps after the mean, %.1f ps of setup slack into them" \
      [$leaf getName] $parent [llength $pins] $offset $room]
  }
  set entries {}
  set index 0
  dict for {parent group} $groups {
    set leaves [dict get $group leaves]
    # the group's arrival as built, before its leaves leave their buffer
    set offset [expr {[mean [register_arrivals [dict get $group pins]]] - $leaf_mean}]
    set x [expr {round([mean [lmap leaf $leaves { lindex [$leaf getLocation] 0 }]])}]
    set y [expr {round([mean [lmap leaf $leaves { lindex [$leaf getLocation] 1 }]])}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_late_$index]
    set net [odb::dbNet_create $block clknet_late_$index]
    incr index
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend entries [dict merge $group [dict create buffer $buffer feeds [feeds_above [dict get $group parent]] \
      offset $offset choice -1 best $offset]]
  }
  foreach level {0 1} {
    foreach entry $entries {
      set input [[dict get $entry buffer] findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      if {$level < [llength [dict get $entry feeds]]} { $input connect [lindex [dict get $entry feeds] $level] }
    }
    estimate_parasitics -placement
    set updated {}
    foreach entry $entries {
      if {$level < [llength [dict get $entry feeds]]} {
        set offset [expr {[mean [register_arrivals [dict get $entry pins]]] - $leaf_mean}]
        set advance [expr {[dict get $entry offset] - $offset}]
        puts [format "post_cts: leaves below %s from the net %d above it, %.1f ps after the mean" \
          [[dict get $entry parent] getName] [expr {$level + 1}] $offset]
        if {abs($offset) < abs([dict get $entry best]) && $advance < [dict get $entry room]} {
          dict set entry choice $level
          dict set entry best $offset
        }
      }
      lappend updated $entry
    }
    set entries $updated
  }
  foreach entry $entries {
    set buffer [dict get $entry buffer]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    if {[dict get $entry choice] < 0} {
      # no level brings the group nearer the mean: its leaves go back to their buffer
      set net [[$buffer findITerm Y] getNet]
      foreach leaf [dict get $entry leaves] {
        set leaf_input [$leaf findITerm A]
        $leaf_input disconnect
        $leaf_input connect [dict get $entry net]
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      puts "post_cts: leaves below [[dict get $entry parent] getName] stay"
      continue
    }
    set feed [lindex [dict get $entry feeds] [dict get $entry choice]]
    $input connect $feed
    puts [format "post_cts: %d leaves below %s on %s, fed from %s, %.1f ps after the mean" [llength [dict get $entry leaves]] \
      [[dict get $entry parent] getName] [$buffer getName] [$feed getName] [dict get $entry best]]
    # a buffer left with no load goes
    set parent [dict get $entry parent]
    set output [dict get $entry net]
    if {[$output getITermCount] == 1 && ![llength [$output getBTerms]]} {
      puts "post_cts: [$parent getName] drives nothing and is removed"
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics -placement
}

# port registers near the mean arrival
# Port budgets count from the mean clock arrival at the registers, and every port register must stay within 5% of
# the period of it. The tree's branches into the channel below the hard blockage reach their leaves late. In run 11
# event_q[6] there was clocked 77 ps after the mean at the slow corner. The port registers of an ungated leaf that
# arrive more than PORT_CLOCK_MARGIN_PS after the mean at the slow corner get one BUFx12 at their middle, fed from
# the level above the leaf that brings them nearest the mean. A buffer for each register put 150 loads on one net
# above the register tree in run 37, whose 254 ps of slew made every ungated register about 130 ps later.
set margin [expr {$::env(PORT_CLOCK_MARGIN_PS)}]
# the scan ports are left out, because this session times the shift paths too
set inputs {}
foreach port [all_inputs -no_clocks] { if {![string match scan_* [get_full_name $port]]} { lappend inputs $port } }
set outputs {}
foreach port [all_outputs] { if {![string match scan_* [get_full_name $port]]} { lappend outputs $port } }
set port_flops [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
}
set arrivals {}
foreach pin [all_registers -clock [get_clocks mesh_clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} { lappend arrivals $arrival }
}
set mean_arrival [mean $arrivals]
set late {}
set index 0
foreach leaf $leaves {
  set pins {}
  set iterms {}
  set flops {}
  foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    set flop [$pin getInst]
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $port_flops $name]} continue
    set clock_pin $name/[[$pin getMTerm] getName]
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    if {$arrival - $mean_arrival <= $margin} continue
    lappend pins $clock_pin
    lappend iterms $pin
    lappend flops $flop
  }
  if {![llength $pins]} continue
  # one buffer for the late port registers of a leaf, at their middle
  set offset [expr {[mean [register_arrivals $pins]] - $mean_arrival}]
  set x [expr {round([mean [lmap flop $flops { lindex [$flop getLocation] 0 }]])}]
  set y [expr {round([mean [lmap flop $flops { lindex [$flop getLocation] 1 }]])}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
  set net [odb::dbNet_create $block clknet_port_$index]
  incr index
  $net setSigType CLOCK
  foreach pin $iterms {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %d port registers below %s arrive %.1f ps after the mean" [llength $pins] [$leaf getName] $offset]
  # Feeds stay inside the register tree. The series buffers above its root and the port net also clock the SRAMs
  # and every ungated register, and in run 39 the groups measured there all at once chose the port net.
  set feeds {}
  foreach feed [feeds_above $leaf] {
    if {[llength [$feed getBTerms]] || [string match delaynet_* [$feed getName]]} break
    lappend feeds $feed
  }
  lappend late [dict create name [$buffer getName] pins $pins iterms $iterms buffer $buffer net $net leaf $leaf \
    feeds $feeds choice -1 error $offset]
}
for {set level 0} {[llength $late]} {incr level} {
  set tried 0
  foreach entry $late {
    if {$level >= [llength [dict get $entry feeds]]} continue
    set input [[dict get $entry buffer] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex [dict get $entry feeds] $level]
    incr tried
  }
  if {!$tried} break
  estimate_parasitics -placement
  set updated {}
  foreach entry $late {
    if {$level < [llength [dict get $entry feeds]]} {
      set arrival [mean [register_arrivals [dict get $entry pins]]]
      set error [expr {abs($arrival - $mean_arrival)}]
      puts [format "post_cts: %s level %d arrives %.1f ps, mean %.1f ps" [dict get $entry name] $level $arrival $mean_arrival]
      if {$error < [dict get $entry error]} {
        dict set entry choice $level
        dict set entry error $error
      }
    }
    lappend updated $entry
  }
  set late $updated
}

# registers that no level brings nearer the mean go back to their leaf
foreach entry $late {
  set buffer [dict get $entry buffer]
  set input [$buffer findITerm A]
  $input disconnect
  if {[dict get $entry choice] < 0} {
    foreach pin [dict get $entry iterms] {
      $pin disconnect
      $pin connect [[[dict get $entry leaf] findITerm Y] getNet]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [dict get $entry net]
    puts "post_cts: the port registers of [dict get $entry name] stay on [[dict get $entry leaf] getName]"
    continue
  }
  set feed [lindex [dict get $entry feeds] [dict get $entry choice]]
  $input connect $feed
  puts "post_cts: [dict get $entry name] clocked from [$feed getName], level [dict get $entry choice] above its leaf"
}

# The levels were measured with every group on the same level, so the chosen mix is measured again, and a group
# that now arrives more than the margin before the mean moves one level down, up to three times.
set chosen [lmap entry $late { expr {[dict get $entry choice] < 0 ? [continue] : $entry} }]
for {set round 0} {$round < 3 && [llength $chosen]} {incr round} {
  estimate_parasitics -placement
  set mean_now [mean [register_arrivals $all_pins]]
  set moved 0
  set updated {}
  foreach entry $chosen {
    set offset [expr {[mean [register_arrivals [dict get $entry pins]]] - $mean_now}]
    if {$offset < -$margin && [dict get $entry choice] > 0} {
      dict incr entry choice -1
      set input [[dict get $entry buffer] findITerm A]
      $input disconnect
      $input connect [lindex [dict get $entry feeds] [dict get $entry choice]]
      puts [format "post_cts: %s %.1f ps before the mean, one level down" [dict get $entry name] [expr {-$offset}]]
      incr moved
    }
    lappend updated $entry
  }
  set chosen $updated
  if {!$moved} break
}
if {[llength $late]} { estimate_parasitics -placement }

# longest clock nets, by the half perimeter of their pins
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 2} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [[$pin getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  lappend spans [list $span [$net getName] [$net getITermCount]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 9] {
  puts [format "post_cts: clock net %s spans %.1f um with %d pins" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}

# port budgets count from the mean arrival at the registers, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# setup and hold repair at both corners
# The platform bars the HB delay cells with every *xp* cell, and hold repair needs about half as many of them as of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers come without supply connections
global_connect
