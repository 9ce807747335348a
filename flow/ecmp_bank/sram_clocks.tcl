# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the registers and
# well ahead of them. Their clock pins are taken off the clock before the tree and hung on the register
# tree afterwards (cts.tcl).
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
set ::sram_clock_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property [$pin instance] ref_name] in $blocks} { lappend ::sram_clock_pins $pin }
}
foreach pin $::sram_clock_pins { disconnect_pin clk $pin }
puts "sram clocks: [llength $::sram_clock_pins] pins taken off the clock"
