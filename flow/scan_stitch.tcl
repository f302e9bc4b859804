set block [ord::get_db_block]

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# the net a port reaches, past the buffer that port buffering put on it
proc port_net {block port} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} { error "scan_stitch: port $port has no net" }
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
  }
  return $net
}

# scan_gate cell in front of a scan output, past output buffers, and its input that is tied low
proc scan_gate_input {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      foreach pin {A B} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          return [$inst findITerm $pin]
        }
      }
      error "scan_stitch: [$inst getName] before $port has no input tied low"
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  error "scan_stitch: no scan_gate cell drives $port"
}

# two columns per chain, up the west half and down the east half, so that both ends lie at the south edge
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# flops by clock domain
set domains [dict create mesh_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not mesh_clk or hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# a synchronizer first stage is a flop fed from a flop of the other domain, through buffers and inverters at most
proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[dict exists $clock_of [$source getName]]} {
      return [expr {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
set clock_of [dict create]
dict for {clock flops} $domains {
  foreach flop $flops { dict set clock_of [[lindex $flop 0] getName] $clock }
}

# clock gate in front of a flop, or none
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Neighbours on a chain behind different clock gates see the skew between the gated and free branches of the
# tree on their shift path, and each such link needs hold buffers. Within a chain the flops of one gate are
# therefore kept together, in the order in which the path first meets the gate.
proc group_by_gate {flops} {
  set groups [dict create]
  foreach flop $flops { dict lappend groups [clock_gate_of [lindex $flop 0]] $flop }
  return [concat {*}[dict values $groups]]
}

# chains
# chain 15 takes the hclk flops and chains 0 to 14 share the mesh_clk flops in vertical bands of equal count
set chain_count $::env(SCAN_CHAINS)
set hclk_chain $::env(SCAN_HCLK_CHAIN)
set mesh_flops [lsort -integer -index 1 [dict get $domains mesh_clk]]
set mesh_chains [expr {$chain_count - 1}]
set chains [dict create]
for {set band 0} {$band < $mesh_chains} {incr band} {
  set first [expr {$band * [llength $mesh_flops] / $mesh_chains}]
  set last [expr {($band + 1) * [llength $mesh_flops] / $mesh_chains - 1}]
  dict set chains $band [list mesh_clk [group_by_gate [serpentine [lrange $mesh_flops $first $last]]]]
}
dict set chains $hclk_chain [list hclk [group_by_gate [serpentine [dict get $domains hclk]]]]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then one flop a line from scan_in to scan_out"
puts $chain_file "# SDFH has only QN, so every flop inverts: the bit in flop k (k = 0 at scan_in) is scan_in inverted k times"
puts $chain_file "# and scan_out shows the last flop of a chain of length L inverted L times"

dict for {chain entry} $chains {
  lassign $entry clock flops
  set order [lmap flop $flops { lindex $flop 0 }]
  if {![llength $order]} { error "scan_stitch: chain $chain has no flops" }

  # a tail on a synchronizer first stage would put the shift path into the crossing
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [first_stage [lindex $order $tail] $clock_of]} { incr tail -1 }
  if {$tail < [llength $order] - 1} {
    set moved [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $moved]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set gate_input [scan_gate_input $block "scan_out\[$chain\]"]
  set tie_net [$gate_input getNet]
  set tie_driver [$tie_net getFirstOutput]
  $gate_input disconnect
  $gate_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie_driver getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order { puts $chain_file [string map {\\ ""} [$inst getName]] }
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}
close $chain_file
