# Ring outputs, flop to pin
# Placement repair puts two or three buffers between the east ring register's inverter and its port buffer, and
# the ring column then stacks all of them at one point per bit. Legalized, they spread up to 10 um around the
# column, so that each ring bit crossed the column's last routing cells three times and the 52 um of the ring
# pins ran out of east-west tracks (run 37). Each output is reduced to its register, the inverter behind the
# register's QN and one port buffer, sized for the 4 fF port load and a few microns of wire, and every row's
# ring cells are packed against the core edge in that order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

set extra {}
set rows [dict create]
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match ring_out_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set chain {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "ring_out_chains: [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} break
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {![regexp {^(BUF|INV)} $master] || $pins != 2} {
      error "ring_out_chains: [$bterm getName] passes $master [$inst getName] on a net of $pins pins"
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  set flop $inst
  set inverters [lmap cell $chain { expr {[string match INV* [[$cell getMaster] getName]] ? $cell : [continue]} }]
  set port_buffer [lindex $chain 0]
  if {[llength $inverters] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "ring_out_chains: [$bterm getName] has [llength $inverters] inverters and port driver [[$port_buffer getMaster] getName]"
  }
  foreach cell [lrange $chain 1 end] {
    if {$cell ne [lindex $inverters 0]} { lappend extra [$cell getName] }
  }
  $port_buffer swapMaster $port_master
  dict lappend rows [lindex [$flop getLocation] 1] [list $flop [lindex $inverters 0] $port_buffer]
  incr outputs
}
if {$outputs != 576} { error "ring_out_chains: found $outputs ring outputs, expected 576" }
if {[llength $extra]} {
  remove_buffers {*}$extra
}
puts "ring_out_chains: removed [llength $extra] buffers between the ring registers and their port buffers"

# each row's bits, west to east in their registers' order, packed from the core edge
set moved 0
dict for {y bits} $rows {
  set x [$core xMax]
  foreach bit [lreverse [lsort -integer -index 0 [lmap bit $bits { list [lindex [[lindex $bit 0] getLocation] 0] {*}$bit }]]] {
    foreach cell [lreverse [lrange $bit 1 3]] {
      set x [expr {$x - [[$cell getMaster] getWidth]}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "ring_out_chains: $moved ring cells packed against the east edge"
