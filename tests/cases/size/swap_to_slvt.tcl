# deliberate test bug: every other RVT and LVT cell of the placed database becomes its SLVT twin
# The database is changed in place, because the sign-off command runs this in a copy of the project of its own.
set results build/pnr/results/asap7/snoop_filter/base
read_db $results/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
write_db $results/3_place.odb
