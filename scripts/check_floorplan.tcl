set results $::env(CHECK_RESULTS)
set placed_path [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]
set misses 0

proc miss {text} {
  upvar #0 misses misses
  incr misses
  puts "MISS $text"
}

proc pass {text} {
  puts "ok   $text"
}

# settings of the flow, as make passes them to ORFS
set settings [dict create]
set setting_files [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : {flow/config.mk flow/floorplan.mk flow/place.mk}}]
foreach file $setting_files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $handle
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_HCLK_CHAIN} {
  if {![dict exists $settings $name]} { miss "setting $name not found in flow/" }
}

# routing layers
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  miss "signal layers are [dict get $settings MIN_ROUTING_LAYER]..[dict get $settings MAX_ROUTING_LAYER], not M2..M7"
} else {
  pass "signal layers M2..M7"
}

# start utilization, read from the floorplan before placement adds buffers
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$results/2_floorplan.odb"}]
set start_block [[$start_db getChip] getBlock]
set dbu [expr {double([$start_block getDbUnitsPerMicron])}]
set core [$start_block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < 45.0 || $utilization > 55.0} {
  miss [format "start utilization %.1f%%, outside 45%% to 55%%" $utilization]
} else {
  pass [format "start utilization %.1f%% of %.0f um2" $utilization $core_area]
}

read_db $placed_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# withdrawn macro
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster fakeram7_256x256] ne "NULL"} { miss "library [$lib getName] holds fakeram7_256x256" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { miss "[$inst getName] is a fakeram7_256x256" }
}
# odb keeps master names as plain strings, so a byte search covers every database of the stage as well
foreach written [glob -nocomplain $results/*.v $results/*.odb] {
  set handle [open $written rb]
  if {[string first fakeram7_256x256 [read $handle]] >= 0} { miss "[file tail $written] names fakeram7_256x256" }
  close $handle
}
if {[file exists $::env(PLATFORM_DIR)] && [llength [glob -nocomplain -directory $::env(PLATFORM_DIR) -types f */*fakeram7_256x256* */*/*fakeram7_256x256*]]} {
  miss "the platform copy still holds fakeram7_256x256 views"
}

# macros: inside the core, apart, fixed, with a halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { miss "[llength $macros] macros, expected 8" }
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is [$inst getPlacementStatus], not fixed" }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
    miss "$name has no halo of [dict get $settings MACRO_ROWS_HALO_X] um"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }
}

# keep-outs: no standard cell in a macro or its halo
# Global placement still lets cells overlap the macros, so on such a database only the fixed cells are judged.
set global_placement [expr {[info exists ::env(CHECK_GLOBAL_PLACEMENT)] && $::env(CHECK_GLOBAL_PLACEMENT)}]
if {$global_placement} { puts "note movable cells are judged against the keep-outs only after legalization" }
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {$global_placement && ![$inst isFixed]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax]} {
      incr intruders
      if {$intruders <= 5} { miss "[$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
if {!$intruders} { pass "no cell in a macro keep-out" }

# placement blockages: no cell centre inside one
set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      miss "row [$row getName] runs under the placement blockage"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {$global_placement && ![$inst isFixed]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      incr blocked
      if {$blocked <= 5} { miss "[$inst getName] stands in the placement blockage at [format {%.1f %.1f} [expr {[$area xMin] / $dbu}] [expr {[$area yMin] / $dbu}]] um" }
    }
  }
}
if {![llength [$block getBlockages]]} {
  miss "no placement blockage over the centre column"
} elseif {!$blocked} {
  pass "no cell in the [llength [$block getBlockages]] placement blockages"
}

# orientation: the pins face an 18 um way channel and the read data sits in the upper half
foreach inst $macros {
  set box [$inst getBBox]
  set pin_left 1e12; set pin_right -1e12; set read_low 1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pin_left [expr {min($pin_left, [$pin xMin])}]
    set pin_right [expr {max($pin_right, [$pin xMax])}]
    if {[string match rd_out* [[$iterm getMTerm] getName]]} { set read_low [expr {min($read_low, [$pin yMin])}] }
  }
  set side [expr {$pin_right - [$box xMin] < [$box xMax] - $pin_left ? "west" : "east"}]
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} { set distance [expr {[$other_box xMin] - [$box xMax]}] } \
    elseif {$side eq "west" && [$other_box xMax] <= [$box xMin]} { set distance [expr {[$box xMin] - [$other_box xMax]}] } \
    else continue
    if {$gap eq "" || $distance < $gap} { set gap $distance }
  }
  set name [$inst getName]
  if {$gap eq "" || abs($gap / $dbu - 18.0) > 0.05} {
    miss "$name has its pins on the $side edge, facing [expr {$gap eq "" ? "no macro" : [format "a %.2f um gap" [expr {$gap / $dbu}]]}] instead of an 18 um channel"
  } elseif {$read_low < ([$box yMin] + [$box yMax]) / 2} {
    miss "$name ([$inst getOrient]) has its read data in the lower half"
  } else {
    pass "$name [$inst getOrient], pins on the $side edge facing its channel"
  }
}

# pin sides
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set heights [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { miss "$name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x <= [$die xMin] + 1 * $dbu ? "west" : $x >= [$die xMax] - 1 * $dbu ? "east" : $y >= [$die yMax] - 1 * $dbu ? "north" : "south"}]
  switch -glob $name {
    ring_in_*  { set want west;  regexp {\w+(\[\d+\])} $name -> bit; dict set heights in[string range $name 8 11]$bit $y }
    ring_out_* { set want east;  regexp {\w+(\[\d+\])} $name -> bit; dict set heights in[string range $name 9 12]$bit $y }
    req_* - srsp_* { set want north; if {$x >= $centre} { miss "$name is east of centre" } }
    snp_* - cmp_*  { set want north; if {$x <= $centre} { miss "$name is west of centre" } }
    default { set want south }
  }
  if {$side ne $want} { miss "$name is on the $side edge, expected $want" }
}
set uneven 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ring_in_(data|side)(\[\d+\])$} $name -> kind bit]} continue
  set in_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set out_box [lindex [[lindex [[$block findBTerm ring_out_$kind$bit] getBPins] 0] getBoxes] 0]
  if {[$in_box yMin] != [$out_box yMin]} { incr uneven }
}
if {$uneven} { miss "$uneven ring_in pins differ in height from their ring_out pins" } else { pass "ring_in and ring_out pins at equal heights" }

# every supply pin on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 5} { miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {!$open_supply} { pass "every supply pin connected" }

# scan chains, traced from each scan_in through SI and QN to its scan_out
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# the next flop on a chain, or the scan output it reaches, through any buffer tree or hold cells that repair added
# (run 40's placement put eight buffers between the west ring's last flop and the gate of scan_out[1])
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[string match AND2* $master]} {
          set port [scan_output [[$inst findITerm Y] getNet]]
          if {$port ne ""} { lappend found [list out $port] }
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

# scan output port driven by a net, directly or through output buffers
proc scan_output {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return "" }
    set net [[$buffer findITerm Y] getNet]
  }
  return ""
}

# the flop that feeds a D pin, through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} { return "" }
    if {[[$source getMaster] isSequential]} { return $source }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return "" }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} { incr scan_flops; continue }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match DFFASRHQN* [$master getName]]} {
    miss "[$inst getName] ([$master getName]) is neither scanned nor a reset synchronizer flop"
  }
}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} { set stitched 1; break }
}
if {!$stitched} {
  puts "note scan chains not stitched yet in [file tail $placed_path]"
} else {
  set chain_count [dict get $settings SCAN_CHAINS]
  set on_chains 0
  set domains [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set end ""
    set tail ""
    while {1} {
      set step [next_in_chain $net]
      if {![llength $step]} { break }
      lassign $step kind target
      if {$kind eq "out"} { set end $target; break }
      lappend clocks [clock_port [$target findITerm CLK]]
      set tail $target
      incr length
      set net [[$target findITerm QN] getNet]
      if {$length > $scan_flops} break
    }
    set clocks [lsort -unique $clocks]
    incr on_chains $length
    if {$end ne "scan_out\[$chain\]"} {
      miss "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
    } elseif {[llength $clocks] != 1} {
      miss "chain $chain crosses clocks: $clocks"
    } elseif {[set source [data_source $tail]] ne "" && [clock_port [$source findITerm CLK]] ne [lindex $clocks 0]} {
      miss "chain $chain ends on [$tail getName], the first stage of a synchronizer"
    } else {
      dict lappend domains [lindex $clocks 0] $chain
      pass "chain $chain: $length flops on $clocks"
    }
  }
  if {$on_chains != $scan_flops} { miss "$on_chains flops on chains, $scan_flops scan flops placed" }
  set hclk_chains [expr {[dict exists $domains hclk] ? [dict get $domains hclk] : {}}]
  set mesh_chains [expr {[dict exists $domains mesh_clk] ? [llength [dict get $domains mesh_clk]] : 0}]
  if {$hclk_chains ne [dict get $settings SCAN_HCLK_CHAIN] || $mesh_chains != $chain_count - 1} {
    miss "chains by clock: mesh_clk $mesh_chains, hclk {$hclk_chains}"
  }
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
