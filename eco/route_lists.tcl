# the window lists of the local route: each new cell by the group it was placed in, each new or changed net
# with the window of its new cells, or of its driver where it has none
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups by x in um: u_update0 in the west of the north band, the register block at the centre, u_update1 east
proc window {x} {
  if {$x < 120} { return update0 }
  if {$x < 180} { return regs }
  return update1
}

set lines {regs {} update0 {} update1 {}}
set cell_window [dict create]
set placed [open $::env(ECO_PLACED)]
foreach line [split [string trim [read $placed]] \n] {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "route_lists: $name is not in the block" }
  set side [window [expr {[lindex [$inst getLocation] 0] / double($dbu)}]]
  dict set cell_window $name $side
  dict lappend lines $side "cell $name"
}
close $placed

set nets [open $::env(ECO_NETS)]
foreach line [split [string trim [read $nets]] \n] {
  set fields [split $line " "]
  lassign $fields kind name
  if {$kind ni {new changed}} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_lists: net $name is not in the block" }
  set sides {}
  set driver ""
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {[dict exists $cell_window $cell]} { lappend sides [dict get $cell_window $cell] }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] > 1} { error "route_lists: $name joins the windows $sides" }
  if {![llength $sides]} {
    if {$driver eq ""} { error "route_lists: $name has no new cell and no driver" }
    set sides [window [expr {[lindex [$driver getLocation] 0] / double($dbu)}]]
  }
  dict lappend lines $sides "net $name"
}
close $nets

dict for {side entries} $lines {
  set out [open $::env(ECO_LISTS)/$side.txt w]
  puts $out [join $entries \n]
  close $out
  puts "route_lists: $side, [llength [lsearch -all $entries {cell *}]] cells, [llength [lsearch -all $entries {net *}]] nets"
}
