# The tree builder would put the eight partitions on a macro tree of their own. Their clock pins are
# taken off the clock before the tree and driven by the trunk afterwards (cts.tcl).
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecmp_bank"} continue
  [$inst findITerm clk] disconnect
  incr taken
}
puts "partition clocks: $taken pins taken off the clock"
