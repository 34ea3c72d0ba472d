# clock tree set-up, ahead of the tree builder
# the tree is routed on M5 (set_routing_layers in flow/global_route.tcl), so its wires are
# estimated with M5's resistance rather than the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the tree builder puts the macros on a tree of their own, balanced to the register leaves.
# Their clock pins are taken off the net here, and flow/cts.tcl feeds them after the tree from
# taps about 40 ps ahead of the mean register arrival, for the macros' 50 ps hold time at FF
set ::sram_clock_pins {}
set clock_port [[ord::get_db_block] findBTerm clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [$clock_port getNet]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::sram_clock_pins] != 24} {
  error "clock tree: [llength $::sram_clock_pins] macro clock pins found on clk, 24 expected"
}
puts "clock tree: [llength $::sram_clock_pins] macro clock pins taken off clk"
