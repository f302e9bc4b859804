# The timing model writer gives nominal delays and one table per arc. Each arc of its model is moved here by
# the difference between the block's derated analysis and the writer's model at that port, clock and edge:
# checks in both models, output delays to the latest arrival in the late model and the earliest in the early one.
# An output delay grows with the load through the block's output buffer, which the block derates, and through
# the wire from it to the pin, whose resistance the writer's table leaves out. The part of each output table
# above or below the constraints' load is therefore scaled by the block's growth over the writer's between that
# load and a heavier one, at that port, clock, edge and end.
lassign $argv corner nominal block_file model_file late early changes load block_slope_file model_slope_file
if {$model_slope_file eq ""} {
  puts stderr "usage: tclsh flow/handoff_correct.tcl CORNER NOMINAL_LIB BLOCK_FIGURES MODEL_FIGURES LATE_LIB EARLY_LIB CHANGES LOAD BLOCK_SLOPE_FIGURES MODEL_SLOPE_FIGURES"
  exit 2
}

proc read_figures {file} {
  set figures {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 5} { error "handoff: unparsed line in $file: $line" }
    lassign $line port clock kind edge value
    dict set figures [list $port $clock $kind $edge] $value
  }
  close $handle
  return $figures
}
set block [read_figures $block_file]
set model [read_figures $model_file]
set block_slope [read_figures $block_slope_file]
set model_slope [read_figures $model_slope_file]

# the figure that each table of each timing type follows, and the sign of a check against a slack
set follows {
  setup_rising {rise_constraint {setup rise} fall_constraint {setup fall}}
  hold_rising {rise_constraint {hold rise} fall_constraint {hold fall}}
  rising_edge {cell_rise {latest rise earliest rise} cell_fall {latest fall earliest fall}}
}
set unchanged {min_clock_tree_path max_clock_tree_path}

proc offset {port clock kind edge} {
  set key [list $port $clock $kind $edge]
  foreach side {block model} {
    if {![dict exists [set ::$side] $key]} { error "handoff: no $side figure for $key" }
  }
  set difference [expr {[dict get $::block $key] - [dict get $::model $key]}]
  # a later arrival adds to the delay, a smaller slack to the check
  return [expr {$kind in {setup hold} ? -$difference : $difference}]
}

proc growth {port clock kind edge} {
  set key [list $port $clock $kind $edge]
  foreach side {block model block_slope model_slope} {
    if {![dict exists [set ::$side] $key]} { error "handoff: no $side figure for $key" }
  }
  set block [expr {[dict get $::block_slope $key] - [dict get $::block $key]}]
  set model [expr {[dict get $::model_slope $key] - [dict get $::model $key]}]
  if {$model <= 0.0 || $block <= 0.0} { error "handoff: arrival at $key does not grow with the load (block $block, model $model)" }
  return [expr {$block / $model}]
}

proc numbers {line} {
  if {![regexp {^(\s*(?:values|index_1)\(")([^"]*)("\);)\s*$} $line -> head text tail]} {
    error "handoff: unparsed table line: $line"
  }
  return [list $head [lmap value [split $text ,] { string trim $value }] $tail]
}

# a table's value at the load of the comparison, by the writer's own linear interpolation between its points
# The timer adds the output pin's own capacitance to the load on its net.
proc at_load {index values} {
  set load [expr {$::load + $::pin_capacitance}]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $load} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc shifted {line offset {index {}} {scale 1.0}} {
  lassign [numbers $line] head values tail
  set anchor [expr {[llength $index] ? [at_load $index $values] : 0.0}]
  if {[llength $index] && [llength $index] != [llength $values]} { error "handoff: table and index differ in length: $line" }
  set values [lmap value $values { format %.5f [expr {$value + $offset + ($scale - 1.0) * ($value - $anchor)}] }]
  return "$head[join $values ,]$tail"
}

set handle [open $nominal]
set lines [split [read $handle] \n]
close $handle

set outputs {late {} early {}}
set log [open $changes w]
set pin ""
set pin_capacitance 0.0
set related ""
set type ""
set table ""
set counts {}
set scales {}
foreach line $lines {
  set late_line $line
  set early_line $line
  if {[regexp {^library \((\S+)\) \{} $line -> name]} {
    set late_line "library (snoop_filter_${corner}_late) \{"
    set early_line "library (snoop_filter_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} {
    set related ""
    set type ""
    set pin_capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> pin_capacitance]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    if {![dict exists $follows $type] && $type ni $unchanged} { error "handoff: $pin has an arc of type $type" }
  } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\(} $line]} {
    set index [lindex [numbers $line] 1]
  } elseif {[regexp {^\s*values\(} $line]} {
    if {[dict exists $follows $type $table]} {
      set figure [dict get $follows $type $table]
      set late_offset [offset $pin $related {*}[lrange $figure 0 1]]
      if {[llength $figure] > 2} {
        set early_offset [offset $pin $related {*}[lrange $figure 2 3]]
        if {![llength $index]} { error "handoff: $pin $table of type $type has no load index" }
        set late_scale [growth $pin $related {*}[lrange $figure 0 1]]
        set early_scale [growth $pin $related {*}[lrange $figure 2 3]]
        set late_line [shifted $line $late_offset $index $late_scale]
        set early_line [shifted $line $early_offset $index $early_scale]
        dict lappend scales late [list $late_scale $pin]
        dict lappend scales early [list $early_scale $pin]
      } else {
        set early_offset $late_offset
        set late_scale 1.0
        set early_scale 1.0
        set late_line [shifted $line $late_offset]
        set early_line [shifted $line $early_offset]
      }
      puts $log [format "%s %s %s %s late %+.3f x%.3f early %+.3f x%.3f" $pin $related $type $table $late_offset $late_scale $early_offset $early_scale]
      dict lappend counts $type [list $late_offset $early_offset $pin]
    } elseif {$type ni $unchanged && $table ni {rise_transition fall_transition}} {
      error "handoff: $pin has a table $table of type $type that is not corrected"
    }
  }
  dict lappend outputs late $late_line
  dict lappend outputs early $early_line
}
close $log

foreach {side file} [list late $late early $early] {
  set handle [open $file w]
  puts -nonewline $handle [join [dict get $outputs $side] \n]
  close $handle
}

# what was changed, by arc type and model
dict for {type entries} $counts {
  foreach {side index} {late 0 early 1} {
    set sorted [lsort -real -index $index $entries]
    lassign [lindex $sorted 0] low_late low_early low_pin
    lassign [lindex $sorted end] high_late high_early high_pin
    set low [lindex [lindex $sorted 0] $index]
    set high [lindex [lindex $sorted end] $index]
    puts [format "handoff: %s %s model, %d tables of %s moved by %+.1f (%s) to %+.1f (%s) ps" \
      $corner $side [llength $entries] $type $low $low_pin $high $high_pin]
  }
}
dict for {side entries} $scales {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  puts [format "handoff: %s %s model, %d output tables scaled with the load by %.3f (%s) to %.3f (%s)" \
    $corner $side [llength $entries] $low $low_pin $high $high_pin]
}
puts "handoff: $corner, [llength [concat {*}[dict values $counts]]] tables corrected, listed in $changes"
