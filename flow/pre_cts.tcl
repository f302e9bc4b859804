# the platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at about 19
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers. Their clock
# pins leave the mesh clock net here and join the register tree after it is built, in post_cts.tcl.
set block [ord::get_db_block]
set ::sram_clock_net ""
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$::sram_clock_net eq ""} { set ::sram_clock_net $net }
  if {$net ne $::sram_clock_net || [$net getName] ne "mesh_clk"} {
    error "pre_cts: [$inst getName] is clocked from [$net getName], not mesh_clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
if {[llength $::sram_clock_pins] != 8} { error "pre_cts: found [llength $::sram_clock_pins] SRAM clock pins, expected 8" }
