# the writer's model alone in a top of its own, timed as the parent times it
read_liberty $::env(HANDOFF_MODEL)
# the func constraints name the SRAM's Liberty cell for its derate
read_liberty $::env(HANDOFF_SRAM_LIB)
set cell [get_lib_cells */snoop_filter]
set declarations {}
set names {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[string match {*\[*\]} $name]} continue
  set bits [lmap member [get_lib_pins -quiet [get_name $cell]/$name\[*\]] { regsub {.*\[(\d+)\]$} [get_name $member] {\1} }]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [get_property $pin direction] $range$name;"
  lappend names $name
}
set top [open $::env(HANDOFF_TOP) w]
puts $top "module handoff_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  snoop_filter u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);\nendmodule"
close $top
read_verilog $::env(HANDOFF_TOP)
link_design handoff_top

set ::clock_tree_built 1
set ::timing_view 1
source $::env(HANDOFF_SDC)
# the block's arcs already hold its own variation, so the parent's derates stay off the model cell
set_timing_derate -cell_delay -early 1.0 $cell
set_timing_derate -cell_delay -late 1.0 $cell

source [file join [file dirname [info script]] port_timing.tcl]
set handle [open $::env(HANDOFF_PORTS)]
set ports [split [string trim [read $handle]] \n]
close $handle
set lines [write_port_timing $::env(HANDOFF_FIGURES) $ports]
puts "handoff: [llength $ports] ports of the model timed, $lines figures written"

set_load $::env(HANDOFF_SLOPE_LOAD) [all_outputs]
set lines [write_port_timing $::env(HANDOFF_SLOPE_FIGURES) [lsearch -all -inline -index 1 $ports output]]
puts "handoff: $lines output figures of the model at $::env(HANDOFF_SLOPE_LOAD) fF written"
