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

# Other registers that the placer put below the strip, such as a queue's issue register beside its
# bank's stages, join the stages of the partition whose clock pin is nearest. On the register tree each
# took a branch of its own down across the north row and came about 30 ps after the rest (run 37).
set north_top 0
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} { error "u_bank$bank has no clock pin shape" }
  lappend bank_pins $bank $x $y
}
set moved 0
set ::stage_others [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y >= $north_top} continue
  set nearest ""
  foreach {bank pin_x pin_y} $bank_pins {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} { lassign [list $bank $distance] nearest best }
  }
  dict lappend ::stage_sinks $nearest [list [$inst getName] [[$iterm getMTerm] getName]]
  dict set ::stage_others [string map {\\ {}} [$inst getName]] $nearest
  $iterm disconnect
  incr moved
}
puts "partition clocks: $moved other clock pins below the strip join the nearest stages"

# The top's port registers take their own branch from the clock port, padded in cts.tcl to the mean
# arrival of all the top's registers, which the port budgets count from. They are the registers that an
# input port reaches, or that reach an output port, through logic alone; a clock gate whose registers
# include one is taken with its branch.
set ::port_sinks {}
proc port_walk {net depth forward} {
  if {$depth > 12} return
  foreach iterm [$net getITerms] {
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      dict set ::port_registers_found $inst 1
      continue
    }
    foreach other [$inst getITerms] {
      if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      if {[$other getNet] ne "NULL"} { port_walk [$other getNet] [expr {$depth + 1}] $forward }
    }
  }
}
set ::port_registers_found [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match scan_* $name] || $name in {clk hclk rst_n hresetn}} continue
  if {[$port getNet] eq "NULL"} continue
  port_walk [$port getNet] 0 [expr {[$port getIoType] eq "INPUT"}]
}
set stage_names [lmap sink [concat {*}[dict values $::stage_sinks]] { lindex $sink 0 }]
foreach inst [dict keys $::port_registers_found] {
  if {[$inst getName] in $stage_names} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  if {$net ne $clock_net} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} continue
    set pin [$gate findITerm CLK]
  }
  if {$pin ni $::port_sinks} { lappend ::port_sinks $pin }
}
foreach pin $::port_sinks { $pin disconnect }
puts "partition clocks: [dict size $::port_registers_found] port registers, [llength $::port_sinks] clock pins taken off the clock"
