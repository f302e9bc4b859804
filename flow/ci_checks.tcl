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
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach error $unconstrained {
  puts "FAIL $mode [lindex $error 0]"
  foreach endpoint [lrange $error 1 10] { puts "  $endpoint" }
  incr failures
}

if {$mode eq "func"} {
  # legal placement, macros included
  if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
  }

  # supply nets reach every instance
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
      puts "FAIL power grid $net: $message"
      incr failures
    }
  }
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
