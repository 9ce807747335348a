# scan links and register kinds of the routed base, for the netlist that the ECO brings in
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# source of a net through buffers and inverters: a flop's output, a port, or a tie
proc link_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} { return [list flop [$inst getName] $inverted] }
    if {[regexp {^TIE(HI|LO)} $master -> level]} { return [list tie $level $inverted] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list gate $master $inverted] }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inverted]
}

set out [open $::env(ECO_SCAN_MAP) w]
set links 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    puts $out [list kind [$inst getName] [$master getName]]
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  puts $out [list link [$inst getName] {*}[link_source [$scan_in getNet]]]
  incr links
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} continue
  puts $out [list port [$bterm getName] {*}[link_source [$bterm getNet]]]
}
close $out
puts "scan map: $links links"
