read_db $::env(CHECK_RESULTS)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# westmost SRAM turned back to R0, so its pins face the ring column instead of its way channel
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {$sram eq "" || [lindex [$inst getLocation] 0] < [lindex [$sram getLocation] 0]} { set sram $inst }
}
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# eastmost SRAM lifted past the top of the core
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {$east eq "" || [lindex [$inst getLocation] 0] > [lindex [$east getLocation] 0]} { set east $inst }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation $x [expr {$y + 60 * $dbu}]
$east setPlacementStatus FIRM

# a tap cell pushed into the halo on the far side of that SRAM
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]]} { set tap $inst; break }
}
set box [$sram getBBox]
$tap setPlacementStatus PLACED
$tap setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 10 * $dbu}]

# a flop dropped into the centre column blockage
set area [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set dropped $inst; break }
}
$dropped setLocation [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]

# a ring output moved to the north edge
place_pin -pin_name {ring_out_data[7]} -layer M5 -location {200.0 140.0} -pin_size {0.024 0.240} -force_to_die_boundary

# a flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
[$flop findITerm SI] disconnect

write_db $::env(CHECK_BAD)
