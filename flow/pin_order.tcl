set block [ord::get_db_block]

# the ports of one bus in bit order, or a scalar port, found in the database
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} { error "pin_order: no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# pins spread evenly from one point to another along an edge, each on a track of its layer
proc place_edge {order_file edge layer names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ports {}
  foreach name $names { lappend ports {*}[port_bits $block $name] }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set pitch 0.048
  set offset [dict get {M4 0.012 M5 0.012} $layer]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size {0.240 0.024} }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size {0.240 0.024} }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size {0.024 0.240} }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.240} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    puts $order_file [format "%-5s %-3s %4d %-20s %9.3f" $edge $layer $index $port $along]
    incr index
  }
}

set pin_order [open $::env(RESULTS_DIR)/pin_order.txt w]

# ring, west to east
# ring_in and ring_out bits share one height, so slices abut without a jog.
# The ring crosses in the north band, because over the SRAMs only M6 runs east-west and the macro field needs it.
place_edge $pin_order west M4 {ring_in_data ring_in_side} 86.0 138.0
place_edge $pin_order east M4 {ring_out_data ring_out_side} 86.0 138.0

# mesh channels, north edge
# ingress above the request queues west of centre, egress above the snoop and completion queues east of centre
place_edge $pin_order north M5 {req_valid req_flit req_credit srsp_valid srsp_flit srsp_credit} 24.0 132.0
place_edge $pin_order north M5 {snp_valid snp_flit snp_credit cmp_valid cmp_flit cmp_credit} 148.0 256.0

# clocks, resets, AHB-Lite, strap and scan, south centre
place_edge $pin_order south M5 {scan_in scan_en scan_mode mesh_rst_n mesh_clk slice_id} 119.0 133.0
place_edge $pin_order south M5 {hclk hresetn hsel haddr htrans hwrite hsize hready hwdata hrdata hreadyout hresp err_irq scan_out} 135.0 161.0
close $pin_order

# every port must have been given a side
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pin_order: port [$bterm getName] has no place"
  }
}
