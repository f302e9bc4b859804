# placed size and threshold-voltage mix of a database: about 50,000 placed instances, at most 25% SLVT cells
read_db $::env(SIZE_ODB)
set block [ord::get_db_block]

set placed 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr placed; continue }
  set name [$master getName]
  if {[string match -nocase *FILLER* $name] || [string match -nocase *DECAP* $name]} continue
  incr placed
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set failed 0
puts [format "placed instances %d (fill excluded), planned about 50,000" $placed]
if {$placed < 42500 || $placed > 57500} {
  puts "SIZE miss: placed instances more than 15% from 50,000"
  set failed 1
}
puts [format "SLVT cells %d of %d standard cells, %.1f%%" $slvt $cells $share]
if {$share > 25.0} {
  puts "SIZE miss: SLVT share above 25%"
  set failed 1
}
puts [expr {$failed ? "SIZE FAIL" : "SIZE PASS"}]
exit $failed
