set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# flops reached from a net through buffers and inverters only, in the given direction, and the cells passed
proc ring_flops {net direction} {
  set found {}
  set passed {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$direction eq "forward"} {
        set pins [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      } else {
        set driver [$net getFirstOutput]
        set pins [expr {$driver eq "NULL" ? {} : [list $driver]}]
      }
      foreach pin $pins {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend passed $inst
          foreach other [$inst getITerms] {
            if {$other eq $pin || [[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [list $found $passed]
}

# Global placement has no reason to pull the ring stages apart, since pin to stage 1 to stage 2 to pin is as long
# anywhere along the way. Stage 1 goes to the west column beside its ring_in pin and stage 2 to the east column
# beside its ring_out pin, two flops a row, with the port buffers and inverters between pin and flop. Otherwise
# those stay where the flops were and every ring bit crosses the block three times.
set die [$block getDieArea]
set placed 0
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    ring_in_*  {
      lassign [ring_flops [$bterm getNet] forward] flops passed
      set x [expr {[$die xMin] + 6 * $dbu}]
      set x_passed [expr {[$die xMin] + 2 * $dbu}]
    }
    ring_out_* {
      lassign [ring_flops [$bterm getNet] backward] flops passed
      set x [expr {[$die xMax] - 9 * $dbu}]
      set x_passed [expr {[$die xMax] - 4 * $dbu}]
    }
    default continue
  }
  if {[llength $flops] != 1} { error "ring_columns: [$bterm getName] reaches [llength $flops] flops, expected one" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # pins stand about three to a row, so neighbours along the edge take three staggered places
  regexp {_(data|side)\[(\d+)\]$} [$bterm getName] -> kind bit
  set order [expr {$kind eq "side" ? 512 + $bit : $bit}]
  set x_offset [expr {($order % 3) * 2 * $dbu}]
  [lindex $flops 0] setLocation [expr {$x + $x_offset}] $y
  foreach cell $passed { $cell setLocation $x_passed $y }
  incr placed
}
if {$placed != 2 * 576} { error "ring_columns: moved $placed ring flops, expected [expr {2 * 576}]" }
puts "ring_columns: $placed ring flops moved beside their pins"
