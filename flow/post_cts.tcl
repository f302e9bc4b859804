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

# SRAM clock pins on the register tree
# Each SRAM gets a BUFx12 of its own beside its clock pin, fed from the net ahead of the nearest leaf buffer of the
# ungated tree. It is then clocked a little ahead of its channel registers, and hold at its inputs is met mostly
# by that skew rather than by hold buffers.
set leaves [clock_leaves $::sram_clock_net]
if {![llength $leaves]} { error "post_cts: no leaf buffer found under [$::sram_clock_net getName]" }
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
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
  set feed [[$nearest findITerm A] getNet]

  set name [string map {. _ / _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, on the channel side of the macro and clear of its halo
  set macro_box [$sram getBBox]
  set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$macro_box xMin] - 4 * $dbu : [$macro_box xMax] + 3 * $dbu}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$sram getName] clocked by [$buffer getName] from [$feed getName], beside [$nearest getName]"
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
