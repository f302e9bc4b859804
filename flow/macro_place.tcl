set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# sram slots
# Bank 0 fills x 15 to 117.88 as two facing pairs around 18 um way channels, and bank 1 is its mirror image.
# R180 puts the pins on the east edge and MX on the west edge, and both put the read data (rd_out) at the top.
set sram_width 16.72
set way_channel 18.0
set bank_edge 15.0
set slot_offsets [list 0.0 [expr {$sram_width + $way_channel}] [expr {2 * $sram_width + $way_channel}] \
                      [expr {3 * $sram_width + 2 * $way_channel}]]
set slot_orients {R180 MX R180 MX}

# The pins of a flipped macro sit on M4 tracks (pitch 0.048) only when it starts 0.024 um above a multiple
# of the pitch, so the macros may stand up to one pitch above the core edge.
set core_bottom_nm [expr {round($core_bottom * 1000)}]
set sram_bottom [expr {($core_bottom_nm + (24 - $core_bottom_nm % 48 + 48) % 48) / 1000.0}]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {(\d+)[^0-9./]*[./]u_sram(\d+)[./]u_macro$} $name -> bank sram]} {
    error "macro_place: cannot read bank and SRAM index from $name"
  }
  if {$bank > 1 || $sram > 3 || [info exists slot($bank,$sram)]} {
    error "macro_place: unexpected or repeated SRAM $name"
  }
  set slot($bank,$sram) $name

  set orient [lindex $slot_orients $sram]
  set x [expr {$die_left + $bank_edge + [lindex $slot_offsets $sram]}]
  if {$bank == 1} {
    set x [expr {$die_right - $bank_edge - [lindex $slot_offsets $sram] - $sram_width}]
    set orient [dict get {R180 MX MX R180} $orient]
  }
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "macro_place: found $placed fakeram_256x128 instances, expected 8"
}

# placement halos
# the tap cell step cuts the rows 2 um around every macro, and the halo keeps the global placer out of the same band
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# centre column
# Cells in the centre column reach the way channels only across the inner SRAMs, where M6 is the one east-west layer
# left. The column is closed above the register block, so the state update and the transaction table stay in the
# north band and the crossings to the banks run there.
set register_band 25.0
set column_left [expr {$die_left + $bank_edge + [lindex $slot_offsets 3] + $sram_width + 2.0}]
set column_right [expr {$die_right - $bank_edge - [lindex $slot_offsets 3] - $sram_width - 2.0}]
set column_bottom [expr {$core_bottom + $register_band}]
set column_top [expr {$sram_bottom + 84.0 + 2.0}]
set left [expr {round($column_left * $dbu)}]
set right [expr {round($column_right * $dbu)}]
set bottom [expr {round($column_bottom * $dbu)}]
set top [expr {round($column_top * $dbu)}]
odb::dbBlockage_create $block $left $bottom $right $top

# The rows are split at the column as well, so that no tap or end cap is placed under the blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [$row getSiteCount]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set west_sites [expr {($left - $x) / $spacing}]
  set east_start [expr {($right - $x + $spacing - 1) / $spacing}]
  if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $spacing }
  if {$east_start < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $spacing}] $y $orient $direction \
      [expr {$sites - $east_start}] $spacing
  }
}
puts [format "macro_place: centre column closed from x %.2f to %.2f um, y %.2f to %.2f um" \
  $column_left $column_right $column_bottom $column_top]
