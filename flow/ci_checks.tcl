source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_DATABASE)
set mode $::env(CI_MODE)
set failures 0

# constraints of the mode, with every warning while they are read counted as a miss,
# so that a name that matches nothing stops the check
set sdc_warnings {}
rename sta::sta_warn sta::sdc_warn
proc sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sdc_warn $id $message
}
read_sdc $::env(CI_SDC)
rename sta::sta_warn {}
rename sta::sdc_warn sta::sta_warn
foreach warning $sdc_warnings { puts "FAIL $mode sdc: $warning" }
incr failures [llength $sdc_warnings]

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift the registers behind the
# clock gates and the ports they drive show up here. Those are counted apart, and sign-off times them.
proc gated_register {inst} {
  if {[$inst findITerm CLK] eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return 1 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# the registers that launch into a net, through combinational cells
proc launching_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} { lappend found $inst; continue }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend next [$pin getNet] }
      }
    }
    set nets $next
  }
  return $found
}

# an endpoint clocked or launched only through clock gates
proc gated_endpoint {block name} {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} { return 0 }
    if {[gated_register $inst]} { return 1 }
    set net [[$inst findITerm [file tail $name]] getNet]
  }
  set launchers [launching_registers $net]
  if {![llength $launchers]} { return 0 }
  foreach launcher $launchers {
    if {![gated_register $launcher]} { return 0 }
  }
  return 1
}

# an endpoint that only an unclocked input reaches, such as the slice strap, is held by its set_max_delay
proc bounded_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { set pins [get_ports -quiet $name] }
  if {![llength $pins]} { return 0 }
  return [expr {[llength [find_timing_paths -to $pins -path_delay max]] > 0}]
}

set block [ord::get_db_block]
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set open {}
  set gated 0
  set bounded 0
  foreach endpoint [lrange $error 1 end] {
    if {$mode eq "shift" && [gated_endpoint $block $endpoint]} { incr gated; continue }
    if {[bounded_endpoint $endpoint]} { incr bounded; continue }
    lappend open $endpoint
  }
  if {$gated} { puts "note $mode: $gated endpoints behind clock gates held open by scan_en are left to sign-off" }
  if {$bounded} { puts "note $mode: $bounded endpoints reached from unclocked inputs only, each bounded by set_max_delay" }
  if {[llength $open]} {
    puts "FAIL $mode: [llength $open] unconstrained endpoints"
    foreach endpoint [lrange $open 0 9] { puts "  $endpoint" }
    incr failures
  }
}

if {$mode eq "func"} {
  # macros fixed, inside the core, on the manufacturing grid and clear of each other
  # The standard cells are not legalized yet at global placement, so check_placement is left to the later stages.
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "FAIL macro $name is [$inst getPlacementStatus]"; incr failures }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name leaves the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { puts "FAIL macro $name is off the manufacturing grid"; incr failures }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAIL macro $name overlaps [$other getName]"
        incr failures
      }
    }
  }
  if {[llength $macros] != 8} { puts "FAIL [llength $macros] macros, expected 8"; incr failures }

}

# figures for the run record
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "instances %d, standard cells %d, SLVT %d (%.1f%%)" [llength [[ord::get_db_block] getInsts]] $cells $slvt \
  [expr {100.0 * $slvt / $cells}]]
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

if {$failures} {
  puts "ci_checks $mode: $failures failures"
  exit 1
}
puts "ci_checks $mode: clean"
