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

# SRAM clock pins on the register tree
# The SRAM needs 50 ps of hold at its inputs at every corner. Each SRAM gets a BUFx12 of its own beside its clock
# pin, fed from the level of the ungated tree above its nearest leaf buffer that makes it arrive, at the fast
# corner, SRAM_CLOCK_LEAD_PS ahead of the mean of the registers that drive its inputs. Most of its hold is then
# met by that skew rather than by hold buffers, and the read gains the same time at the compare.
set lead [expr {$::env(SRAM_CLOCK_LEAD_PS)}]
set leaves [clock_leaves $::sram_clock_net]
if {![llength $leaves]} { error "post_cts: no leaf buffer found under [$::sram_clock_net getName]" }
set dbu [$block getDbUnitsPerMicron]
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

  # feed candidates, from the leaf's input up to the root
  set feeds {}
  set net [[$nearest findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend feeds $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }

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
