set output $::env(LOOKUP_OUT)
set misses 0

proc miss {text} {
  upvar #0 misses misses
  incr misses
  puts "LOOKUP miss: $text"
}

proc give_up {text} {
  miss $text
  puts "LOOKUP FAIL"
  exit 1
}

# inputs
set libraries $::env(LOOKUP_LIBS)
if {![llength $libraries]} { give_up "no Liberty files for the slow corner" }
foreach file [list $::env(LOOKUP_ODB) $::env(LOOKUP_SPEF) $::env(LOOKUP_SDC) {*}$libraries] {
  if {![file readable $file]} { give_up "$file not found" }
}

# slow corner, extracted
foreach library $libraries { read_liberty $library }
read_db $::env(LOOKUP_ODB)
set ::clock_tree_built 1
set ::timing_view 1
source $::env(LOOKUP_SDC)
read_spef $::env(LOOKUP_SPEF)
set_propagated_clock [all_clocks]
# mesh_clk and hclk are asynchronous, and the warning would otherwise be written into each report
suppress_message STA 1010

# One path of the report, as lists of its data points (delay, time, pin, cell) and its figures.
# Every line must be known, so that a changed report format stops the check instead of dropping a term.
proc read_path {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set path [dict create points {} starts {} ends {}]
  set part launch
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[string trim $line] eq "No paths found."} { return [dict create empty 1] }
    if {[regexp {^Startpoint: (\S+)$} $line -> name]} { dict lappend path starts $name; continue }
    if {[regexp {^Endpoint: (\S+)$} $line -> name]} { dict lappend path ends $name; continue }
    if {[regexp {^\s+\((rising|falling) edge-triggered flip-flop clocked by \S+\)$} $line]} continue
    if {[regexp {^(Path Group|Path Type|Corner|Scene): \S+$} $line]} continue
    if {[regexp {^\s*Delay\s+Time\s+Description$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
      if {$part ne "data"} { error "pin with a delay outside the data path: $line" }
      dict lappend path points [list $delay $time $pin $cell]
      continue
    }
    if {[regexp {^\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> time pin cell]} {
      if {$part ne "capture"} { error "pin without a delay outside the capture clock: $line" }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock]} {
      if {$part eq "data"} { set part capture }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+clock network delay \(propagated\)$} $line -> delay time]} {
      if {$part eq "launch"} {
        dict set path launch $time
        set part data
      }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$} $line]} continue
    if {[regexp {^\s+(-?\d+\.\d)\s+data arrival time$} $line -> time]} {
      if {$part eq "data"} { dict set path arrival $time }
      continue
    }
    if {[regexp {^\s+(-?\d+\.\d)\s+data required time$} $line -> time]} { dict set path required $time; continue }
    if {[regexp {^\s+(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} { dict set path slack $slack; continue }
    error "unparsed line: $line"
  }
  return $path
}

# worst read of each bank, from its SRAM clock pins through the compare and the hit encode into a hit register
set summary {}
foreach bank {u_lookup0 u_lookup1} {
  set macros [get_cells -quiet $bank.u_sram*.u_macro]
  if {[llength $macros] != 4} { miss "$bank has [llength $macros] SRAMs, not 4"; continue }
  foreach macro $macros {
    if {[get_property $macro ref_name] ne "fakeram_256x128"} {
      miss "[get_full_name $macro] is a [get_property $macro ref_name], not a fakeram_256x128"
    }
  }
  set clock_pins [get_pins -quiet $bank.u_sram*.u_macro/clk]
  set hits [get_cells -quiet [list $bank.hit_l* $bank.hit_way_l* $bank.any_hit_l*]]
  if {[llength $clock_pins] != 4} { miss "$bank has [llength $clock_pins] SRAM clock pins, not 4"; continue }
  if {[llength $hits] != 12} { miss "$bank has [llength $hits] hit registers, not 12"; continue }

  set report $output/$bank.rpt
  report_checks -path_delay max -from $clock_pins -to $hits -group_path_count 1 -format full -fields {input_pin} -digits 1 > $report
  if {[catch {read_path $report} path]} { miss "$bank: $path"; continue }
  if {[dict exists $path empty]} { miss "$bank: no path from the SRAM clock pins to the hit registers"; continue }
  if {[llength [dict get $path starts]] != 1 || [llength [dict get $path ends]] != 1} {
    miss "$bank: [llength [dict get $path starts]] paths in $report, not 1"
    continue
  }
  set absent {}
  foreach key {launch arrival required slack} {
    if {![dict exists $path $key]} { lappend absent $key }
  }
  if {[llength $absent]} { miss "$bank: no [join $absent {, }] in $report"; continue }

  # clock pin, SRAM output, then an input and an output line for every cell, then the register input
  set points [dict get $path points]
  lassign [lindex $points 0] - clock_time clock_pin clock_cell
  lassign [lindex $points 1] macro_delay output_time output_pin output_cell
  set macro [file dirname $clock_pin]
  if {$clock_cell ne "fakeram_256x128" || ![string match $bank.u_sram?.u_macro/clk $clock_pin]} {
    miss "$bank: path starts at $clock_pin ($clock_cell), not at an SRAM clock pin"
    continue
  }
  if {$output_cell ne "fakeram_256x128" || ![string match $macro/rd_out* $output_pin]} {
    miss "$bank: $output_pin ($output_cell) follows $clock_pin, not an rd_out pin of $macro"
    continue
  }
  set stages [lrange $points 2 end]
  if {[llength $stages] % 2 != 1} { miss "$bank: [llength $stages] points after the SRAM, expected pairs and the register input"; continue }
  set wire 0.0
  set logic 0.0
  set broken ""
  foreach {input out} $stages {
    lassign $input delay - input_pin input_cell
    set wire [expr {$wire + $delay}]
    if {$out eq ""} break
    lassign $out delay - out_pin out_cell
    if {[file dirname $input_pin] ne [file dirname $out_pin] || $input_cell ne $out_cell} {
      set broken "$input_pin and $out_pin are not one cell"
      break
    }
    set logic [expr {$logic + $delay}]
  }
  if {$broken ne ""} { miss "$bank: $broken"; continue }
  set end_pin [lindex $points end 2]
  if {[file dirname $end_pin] ne [lindex [dict get $path ends] 0] || ![regexp {^u_lookup\d\.(hit_l|hit_way_l|any_hit_l)} $end_pin] || [string first $bank. $end_pin] != 0} {
    miss "$bank: path ends at $end_pin, not at a hit register"
    continue
  }

  # the split must add up to the arrival, to within the rounding of the report
  set arrival [expr {[dict get $path arrival] - $clock_time}]
  set parts [expr {$macro_delay + $wire + $logic}]
  if {abs($arrival - $parts) > 0.05 * [llength $points] + 0.1} {
    miss [format "%s: macro, wire and logic add to %.1f ps, the arrival after the clock pin is %.1f ps" $bank $parts $arrival]
    continue
  }
  set slack [dict get $path slack]
  lappend summary [format "%-9s %-40s %-48s %7.1f %6.1f %7.1f %6.1f %6.1f %6.1f" $bank $output_pin $end_pin $slack \
    [dict get $path launch] $arrival $macro_delay $wire $logic]
  if {$slack < 0} { miss "$bank: the lookup read misses the cycle by [expr {-$slack}] ps" }
}

puts [format "%-9s %-40s %-48s %7s %6s %7s %6s %6s %6s" bank startpoint endpoint slack clock arrival macro wire logic]
foreach line $summary { puts $line }
puts "times in ps at the slow corner; arrival is after the SRAM clock pin, and clock is the launch clock arrival there"
if {[llength $summary] != 2} { miss "[llength $summary] of 2 banks read" }
puts [expr {$misses ? "LOOKUP FAIL" : "LOOKUP PASS"}]
exit [expr {$misses ? 1 : 0}]
