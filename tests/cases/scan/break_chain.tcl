# deliberate test bug: flop 100 of chain 3 takes its scan input from flop 98, so the chain loses a flop
# The database is changed in place, because the sign-off command runs this in a copy of the project of its own.
set results build/pnr/results/asap7/snoop_filter/base
read_db $results/3_place.odb

set chain_file [open $results/scan_chains.txt]
set flops {}
set current -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> current]} continue
  if {$current == 3 && [string index $line 0] ne "#"} { lappend flops $line }
}
close $chain_file

# the database escapes the brackets of bus bits in instance names
set block [ord::get_db_block]
set skipped [$block findInst [string map {[ \\[ ] \\]} [lindex $flops 98]]]
set victim [$block findInst [string map {[ \\[ ] \\]} [lindex $flops 100]]]
set input [$victim findITerm SI]
$input disconnect
$input connect [[$skipped findITerm QN] getNet]

write_db $results/3_place.odb
