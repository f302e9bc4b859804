# deliberate test bug: the twelve hit registers of bank 1 lose their D inputs, so no read of that bank reaches them
read_db $::env(LOOKUP_RESULTS)/6_final.odb
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  # the database escapes the brackets of bus bits in instance names
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_lookup1\.(hit_l|hit_way_l|any_hit_l)} $name]} continue
  [$inst findITerm D] disconnect
  incr cut
}
if {$cut != 12} { error "cut_bank: $cut hit registers found in bank 1, not 12" }
write_db $::env(LOOKUP_BAD)
