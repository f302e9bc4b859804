read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set dump [open $::env(IMAGE_DUMP) w]
set die [$block getDieArea]
puts $dump "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

# cells by the top instance they came from, with taps, end caps and unnamed logic left grey
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group sram
  } elseif {[regexp {^(u_[a-z_]+?)[0-9]*[./]} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  # an SRAM line also carries its instance name, for the floorplan picture
  puts $dump [format "%s %.3f %.3f %.3f %.3f%s" $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {$group eq "sram" ? " $name" : ""}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $dump [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $dump
