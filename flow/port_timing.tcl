# data ports that the block times, one {name direction} each
# An input that reaches no cell has a finite slack property too, so it is left out by its net.
proc block_timed_ports {} {
  set block [ord::get_db_block]
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks || $direction ni {input output}} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} continue
    if {abs([get_property $port slack_max]) < 1e20 || abs([get_property $port slack_min]) < 1e20} {
      lappend timed [list $name $direction]
    }
  }
  return $timed
}

# one line "port clock kind edge value" for each clock and edge of each port, in ps:
# earliest and latest arrival at an output, counted from the edge at the clock port,
# and setup and hold slack at an input, with its input delay set to 0 against its own clock
# A path is read before the next search, which frees it.
proc write_port_timing {file ports} {
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set inputs {}
  foreach entry $ports {
    lassign $entry name direction
    if {$direction ne "input"} continue
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    if {$path eq ""} continue
    set clock [get_property $path startpoint_clock]
    if {$clock ni {"" NULL}} { lappend inputs $name [get_name $clock] }
  }
  foreach {name clock} $inputs { set_input_delay -clock [get_clocks $clock] 0 [get_ports $name] }

  set out [open $file w]
  set lines 0
  foreach entry $ports {
    lassign $entry name direction
    set port [get_ports $name]
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach side {min max} {
          if {$direction eq "output"} {
            set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side] 0]
            if {$path eq ""} continue
            set value [get_property [lindex [get_property $path points] end] arrival]
            set kind [expr {$side eq "max" ? "latest" : "earliest"}]
          } else {
            set path [lindex [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side] 0]
            if {$path eq ""} continue
            set value [get_property $path slack]
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
          }
          if {abs($value) > 1e20} continue
          puts $out [format "%s %s %s %s %.3f" $name $clock $kind $edge $value]
          incr lines
        }
      }
    }
  }
  close $out
  return $lines
}
