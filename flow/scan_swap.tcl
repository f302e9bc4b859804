set block [ord::get_db_block]
set db [ord::get_db]

# SE follows scan_en only in scan mode, through the kit cell of the scan enable wrapper
set enable_gate [$block findInst u_scan_enable.u_and]
if {$enable_gate eq "NULL"} { error "scan_swap: no scan enable gate u_scan_enable.u_and" }
set scan_enable [[$enable_gate findITerm Y] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: the scan enable gate drives no net" }

# DFFHQNx<n> becomes SDFHx<n> of the same flavour. SDFH has extra pins, so each flop is rebuilt under
# its own name rather than swapped in place. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# what stays unscanned must be a reset synchronizer flop, the only kind with an asynchronous reset
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match SDFH* $name] || [string match ICG* $name]} continue
  if {![string match DFFASRHQN* $name]} {
    error "scan_swap: [$inst getName] ($name) has no scan equivalent"
  }
  lappend kept [$inst getName]
}
puts "scan_swap: $swapped flops now scan flops, [llength $kept] reset synchronizer flops kept: $kept"
