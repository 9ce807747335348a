# The tree builder would put the eight partitions on a macro tree of their own, and hang the bank stages,
# which sit far from the strip in the middle channel, on long branches of the register tree. Both are
# taken off the clock before the tree. The trunk drives them afterwards (cts.tcl): the partition clock
# pins directly, each bank's stages through a tap beside its partition's pin.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecmp_bank"} continue
  [$inst findITerm clk] disconnect
  incr taken
}
puts "partition clocks: $taken pins taken off the clock"

set ::stage_sinks [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  set group [$block findGroup stage$bank]
  if {$group eq "NULL"} { error "no stage group for bank $bank" }
  set sinks {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $clock_net} continue
      lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  if {[llength $sinks] == 0} { error "bank $bank has no stage register on the clock" }
  dict set ::stage_sinks $bank $sinks
  puts "partition clocks: bank $bank stages, [llength $sinks] pins taken off the clock"
}
