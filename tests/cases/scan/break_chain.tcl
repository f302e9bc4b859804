# deliberate test bug: flop 100 of chain 3 takes its scan input from flop 98, so the chain loses a flop
set results build/pnr/results/asap7/snoop_filter/base
set broken build/scan-fault
file mkdir $broken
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

write_db $broken/3_place.odb
file copy -force $results/scan_chains.txt $broken/scan_chains.txt
