set handoff $::env(READBACK_DIR)
set output $::env(READBACK_OUT)
set step $::env(READBACK_STEP)
set named {req_flit[17] snp_flit[40] ring_in_data[100] ring_out_data[100] haddr[3]}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc read_libraries {} {
  foreach library $::env(READBACK_LIBS) { read_liberty $library }
}

proc source_constraints {file} {
  set ::clock_tree_built 1
  set ::timing_view 1
  source $file
}

# worst max and min path through or to a port: slack, arrival and required, in ps
proc port_paths {port} {
  set line {}
  foreach side {max min} {
    set direction [get_property [get_ports $port] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $port] -path_delay $side]
    if {![llength $ends]} {
      append line [format " %s unconstrained" $side]
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    append line [format " %s slack %7.1f arrival %7.1f required %7.1f" $side $slack $arrival $required]
  }
  return $line
}

# data ports with a finite setup or hold slack, one "port setup hold" a line
# An input port that reaches no cell has a finite slack property too, so it is left out by its net.
proc timed_ports {} {
  set block [ord::get_db_block]
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || [get_property $port direction] ni {input output}} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} continue
    set setup [expr {abs([get_property $port slack_max]) < 1e20}]
    set hold [expr {abs([get_property $port slack_min]) < 1e20}]
    if {$setup || $hold} { lappend timed [list $name $setup $hold] }
  }
  return $timed
}

# every timed port counted from its clock port, one line a port: "name output earliest latest" arrival
# or "name input setup hold" slack (hold "none" where the port has no hold check), with the input delays of
# clocked inputs set to 0, so that block and model compare alike
# A path found is read before the next search, which frees it.
proc port_figures {file timed {outputs_only 0}} {
  set out [open $file w]
  set inputs {}
  set clocked {}
  foreach entry $timed {
    lassign $entry name setup hold
    set port [get_ports $name]
    if {[get_property $port direction] eq "output"} {
      set arrivals {}
      foreach side {min max} {
        set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
        if {$path ne ""} { lappend arrivals [format %.1f [get_property [lindex [get_property $path points] end] arrival]] }
      }
      if {[llength $arrivals] == 2} { puts $out "$name output $arrivals" }
    } elseif {$setup && !$outputs_only} {
      lappend inputs $name
      if {$hold} {
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        lappend clocked $name [get_name [get_property $path startpoint_clock]]
      }
    }
  }
  foreach {name clock} $clocked { set_input_delay -clock [get_clocks $clock] 0 [get_ports $name] }
  set unclocked {}
  foreach name $inputs {
    set slacks {}
    foreach side {max min} {
      set slack 1e30
      foreach clock [all_clocks] {
        set path [lindex [find_timing_paths -from [get_ports $name] -to $clock -path_delay $side] 0]
        if {$path ne ""} { set slack [expr {min($slack, [get_property $path slack])}] }
      }
      lappend slacks [expr {abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]
    }
    puts $out "$name input $slacks"

    # a path that ends at no register, where case analysis stops it, has no check that a model can carry
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    if {$path ne "" && [get_property $path endpoint_clock] in {"" NULL}} {
      lappend unclocked [format "%s %.1f at %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
  return $unclocked
}

# the sign-off's analysis settings, and the parasitics read again, because a load set after the first reading
# is not timed until then
proc analysis_settings {spef} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
}

# worst setup and hold, and the named ports, in ps
proc mode_figures {label} {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "%s: worst %s slack %.1f" $label [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }
  foreach port $::named { puts "$label: [format %-18s $port][port_paths $port]" }
}

switch $step {
  abstract {
    # one instance of the abstract in a test floorplan
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $handoff/snoop_filter.lef
    set top [open $output/abstract_top.v w]
    puts $top "module readback_top ();\n  snoop_filter u_block ();\nendmodule"
    close $top
    read_verilog $output/abstract_top.v
    link_design readback_top
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    $block setDieArea [odb::new_Rect 0 0 [expr {320 * $dbu}] [expr {180 * $dbu}]]
    set instance [$block findInst u_block]
    $instance setOrigin [expr {20 * $dbu}] [expr {20 * $dbu}]
    $instance setPlacementStatus FIRM
    set box [$instance getBBox]
    set master [$instance getMaster]
    puts [format "abstract: master %s class %s, %.3f by %.3f um, placed at (%.1f, %.1f) in a %.0f by %.0f um die" \
      [$master getName] [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] 320 180]

    # signal pins against the pin order, in instance space
    set order {}
    foreach line [read_lines $handoff/pin_order.txt] {
      lassign $line edge layer index port along
      dict set order $port [list $edge $layer $along]
    }
    set signal 0
    set matched 0
    set supply {}
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] { dict incr supply "$name [[$geometry getTechLayer] getName]" }
        }
        continue
      }
      incr signal
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] { lappend layers [[$geometry getTechLayer] getName] }
      }
      set pin [$iterm getBBox]
      set edges {}
      if {[$pin xMin] == [$box xMin]} { lappend edges west }
      if {[$pin xMax] == [$box xMax]} { lappend edges east }
      if {[$pin yMin] == [$box yMin]} { lappend edges south }
      if {[$pin yMax] == [$box yMax]} { lappend edges north }
      if {![dict exists $order $name]} {
        puts "abstract: $name is not in pin_order.txt"
        continue
      }
      lassign [dict get $order $name] edge layer along
      if {$edge in {west east}} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]}]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
      }
      set offset [expr {$centre / $dbu - $along}]
      if {$edges eq [list $edge] && [lsort -unique $layers] eq [list $layer] && abs($offset) < 0.0015} {
        incr matched
      } else {
        puts [format "abstract: %s on %s %s at %.3f, pin order %s %s at %.3f" $name [join $edges /] [join [lsort -unique $layers] /] \
          [expr {$centre / $dbu}] $edge $layer $along]
      }
    }
    puts "abstract: $signal signal pins, $matched on the edge, layer and position of pin_order.txt ([dict size $order] lines)"
    dict for {key count} $supply { puts "abstract: supply pin [lindex $key 0] on [lindex $key 1], $count shapes" }

    set obstructions {}
    foreach obstruction [$master getObstructions] {
      set extent [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] { expr {$value / double($dbu)} }]]
      dict lappend obstructions $extent [[$obstruction getTechLayer] getName]
    }
    dict for {extent layers} $obstructions { puts "abstract: obstruction ($extent) on [join $layers {, }]" }
  }

  block {
    # the block's own timing on the extracted database
    read_libraries
    read_db $::env(READBACK_ODB)
    source_constraints $::env(READBACK_CONSTRAINTS).func.sdc
    read_spef $handoff/snoop_filter.spef
    set_propagated_clock [all_clocks]
    suppress_message STA 1010
    set corner $::env(READBACK_CORNER)
    set timed [timed_ports]
    set list [open $output/timed_ports_$corner.txt w]
    foreach entry $timed { puts $list $entry }
    close $list
    puts "block $corner: [llength $timed] ports timed, [llength [lsearch -all -exact -index 1 $timed 1]] with setup, [llength [lsearch -all -exact -index 2 $timed 1]] with hold"
    foreach name [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $name ,] clock pin
      puts [format "block %s: %s port delays from %s, mean clock arrival %.1f" $corner $clock $pin [mean_clock_arrival $clock]]
    }
    foreach port $named { puts "block $corner: [format %-18s $port][port_paths $port]" }

    # every port, with the derates of the constraints and without them, against the registers of each clock
    foreach entry [port_figures $output/ports_block_$corner.txt $timed] {
      puts "block $corner: worst setup path from [lindex $entry 0] ends at an unclocked pin, slack [lrange $entry 1 end]"
    }

    # output arrivals at the parent's other loads, from the same tables of the models
    foreach load $::env(READBACK_LOADS) {
      set_load $load [all_outputs]
      read_spef $handoff/snoop_filter.spef
      port_figures $output/ports_block_${corner}_${load}ff.txt $timed 1
      puts "block $corner: output figures at $load fF written"
    }
    set_load $::env(READBACK_SDC_LOAD) [all_outputs]
    read_spef $handoff/snoop_filter.spef
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128]
    port_figures $output/ports_nominal_$corner.txt $timed
    puts "block $corner: port figures written"
  }

  model {
    # the late and early models, alone in a top of their own, read as the parent reads them
    read_liberty -max $::env(READBACK_LATE)
    read_liberty -min $::env(READBACK_EARLY)
    # the func constraints name the SRAM's Liberty cell for its derate
    read_liberty $::env(READBACK_SRAM_LIB)
    set cells [get_lib_cells */snoop_filter]
    set cell [lindex $cells 0]
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[string match {*\[*\]} $name]} continue
      set direction [get_property $pin direction]
      set bits [lmap member [get_lib_pins -quiet [get_name $cell]/$name\[*\]] { regsub {.*\[(\d+)\]$} [get_name $member] {\1} }]
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      lappend declarations "  $direction $range$name;"
      lappend connections ".${name}(${name})"
    }
    set label $::env(READBACK_LABEL)
    set top [open $output/${label}_top.v w]
    puts $top "module readback_top ([join [lmap connection $connections { regsub {^\.(\S+)\(.*} $connection {\1} }] {, }]);"
    puts $top [join $declarations \n]
    puts $top "  snoop_filter u_block ([join $connections {, }]);\nendmodule"
    close $top
    read_verilog $output/${label}_top.v
    link_design readback_top
    source_constraints $::env(READBACK_SDC)
    # the models hold the block's own variation, so the parent's derates stay off the model cell
    set_timing_derate -cell_delay -early 1.0 $cells
    set_timing_derate -cell_delay -late 1.0 $cells
    set corner $::env(READBACK_CORNER)

    # arcs of the model against the ports that the block times
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set to [[$arc_set to] name]
      switch $role {
        setup { dict set arcs $to setup 1 }
        hold { dict set arcs $to hold 1 }
        "Reg Clk to Q" { dict set arcs $to setup 1; dict set arcs $to hold 1 }
      }
    }
    set timed [read_lines $output/timed_ports_$corner.txt]
    set missing {}
    foreach entry $timed {
      lassign $entry port setup hold
      foreach {kind wanted} [list setup $setup hold $hold] {
        if {$wanted && ![dict exists $arcs $port $kind]} { lappend missing "$port $kind" }
      }
    }
    puts "$label $corner: [llength [$cell timing_arc_sets]] arc sets, [dict size $arcs] ports with an arc,\
      [llength $timed] ports timed in the block, [llength $missing] of their checks without an arc"
    foreach entry [lrange $missing 0 9] { puts "$label $corner: no arc for $entry" }
    set names [lmap entry $timed { lindex $entry 0 }]
    set extra [lmap port [dict keys $arcs] { if {$port in $names} continue; set port }]
    puts [string trim "$label $corner: [llength $extra] ports with an arc that the block does not time [lrange $extra 0 9]"]
    foreach port $named { puts "$label $corner: [format %-18s $port][port_paths $port]" }
    port_figures $output/ports_${label}_$corner.txt $timed
    puts "$label $corner: port figures written"
    foreach load $::env(READBACK_LOADS) {
      set_load $load [all_outputs]
      port_figures $output/ports_${label}_${corner}_${load}ff.txt $timed 1
      puts "$label $corner: output figures at $load fF written"
    }
  }

  pins {
    # pin order against the routed database
    read_db $::env(READBACK_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set found 0
    set wrong 0
    set height {}
    set last {}
    set unordered 0
    set lines [read_lines $handoff/pin_order.txt]
    foreach line $lines {
      lassign $line edge layer index port along
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        puts "pins: $port not in the database"
        incr wrong
        continue
      }
      incr found
      set pins [$bterm getBPins]
      set boxes [concat {*}[lmap pin $pins { $pin getBoxes }]]
      set box [lindex $boxes 0]
      set layers [lsort -unique [lmap item $boxes { [$item getTechLayer] getName }]]
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {$edge in {west east}} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {[llength $pins] != 1 || [llength $boxes] != 1 || $edges ne [list $edge] || $layers ne [list $layer] || abs($centre - $along) > 0.0015} {
        puts [format "pins: %s on %s %s at %.3f, pin order %s %s at %.3f" $port [join $edges /] [join $layers /] $centre $edge $layer $along]
        incr wrong
      }

      # bus order, and the ring heights
      if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
        if {[dict exists $last $bus] && !($bit > [lindex [dict get $last $bus] 0] && $centre > [lindex [dict get $last $bus] 1])} {
          puts "pins: $port out of bus order"
          incr unordered
        }
        dict set last $bus [list $bit $centre]
      }
      if {[regexp {^ring_(in|out)_(.+)$} $port -> side rest]} { dict set height $side $rest $centre }
    }
    set unmatched 0
    set rings 0
    dict for {rest y} [dict get $height in] {
      incr rings
      if {![dict exists $height out $rest] || [dict get $height out $rest] != $y} {
        puts "pins: ring_out_$rest not at the height of ring_in_$rest"
        incr unmatched
      }
    }
    set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    puts "pins: [llength $lines] lines of pin_order.txt, $found signal ports found of $ports in the database, $wrong off their edge, layer or position"
    puts "pins: [dict size $last] buses, $unordered bits out of order"
    puts "pins: $rings ring_in bits, $unmatched ring_out bits at another height"
  }

  spef {
    # annotation of the extracted netlist
    read_libraries
    read_verilog $handoff/snoop_filter.v
    link_design snoop_filter
    read_spef $handoff/snoop_filter.spef
    report_parasitic_annotation -report_unannotated
  }

  constraints {
    # a hand-off constraint view on the netlist and parasitics, in a session that sources nothing else
    read_libraries
    read_verilog $handoff/snoop_filter.v
    link_design snoop_filter
    read_spef $handoff/snoop_filter.spef
    set label "constraints $::env(READBACK_MODE) $::env(READBACK_CORNER)"
    puts "$label: reading"
    source $handoff/snoop_filter.$::env(READBACK_MODE).$::env(READBACK_CORNER).sdc
    puts "$label: read, clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
    analysis_settings $handoff/snoop_filter.spef
    mode_figures "$label view"
  }

  project {
    # the project's own constraints on the database, read as the sign-off reads them
    read_libraries
    read_db $::env(READBACK_ODB)
    read_spef $handoff/snoop_filter.spef
    set ::clock_tree_built 1
    source $::env(READBACK_CONSTRAINTS).$::env(READBACK_MODE).sdc
    set_propagated_clock [all_clocks]
    analysis_settings $handoff/snoop_filter.spef
    mode_figures "constraints $::env(READBACK_MODE) $::env(READBACK_CORNER) project"
  }
}
