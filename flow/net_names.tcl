# A net that has the name of an instance takes the suffix _net. The extracted SPEF would map both to one name, and
# a timer reading it leaves such a net partly unannotated: in run 19 the 17 nets of the clock gate delay chains,
# named after their buffers.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
  }
  return $renamed
}
