source [file join [file dirname [info script]] .. flow wires.tcl]

# wires of the nets in ECO_NETS, one a line, copied from ECO_FROM into ECO_DB, for windows routed side by side
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set from [odb::dbDatabase_create]
odb::read_db $from $::env(ECO_FROM)
set from_block [[$from getChip] getBlock]

set names_file [open $::env(ECO_NETS)]
set names [split [string trim [read $names_file]] "\n"]
close $names_file

foreach name $names {
  set from_net [$from_block findNet $name]
  set net [$block findNet $name]
  if {$from_net eq "NULL" || $net eq "NULL"} { error "merge_wires: $name is not in both blocks" }
  set ops [wire_ops [$from_net getWire]]
  encode_wire $net $ops
  if {[wire_ops [$net getWire]] ne $ops} { error "merge_wires: wire of $name differs after the copy" }
}
puts "merge_wires: [llength $names] wires copied from [file tail $::env(ECO_FROM)]"
write_db $::env(ECO_RESULT)
