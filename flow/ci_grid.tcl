# supply grid before placement, with straps, rails, taps and macros only
# Cells stand off the rails until legalization, so check_power_grid cannot judge the globally placed database.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}
if {$failures} { exit 1 }
puts "ci_grid: VDD and VSS connected"
