if {[info exists ::env(LAYOUT_DEF)]} {
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  upvar failures failures
  puts "FAIL $text"
  incr failures
}

proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# utilization near 62%, counted as sign-off does: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 58.0 || $utilization > 68.0} { fail [format "utilization %.1f%% is not within 58 to 68%%" $utilization] }

# macro arrangement: flowlet stacks MY then R0, bucket pairs MY R0 MY R0 on the south edge
set keepout [expr {round(1.0 * $dbu)}]
set flowlet {}
set buckets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} { lappend flowlet [list $inst [[$inst getBBox] xMin]] }
  if {$master eq "fakeram_256x128"} { lappend buckets [list $inst [[$inst getBBox] xMin]] }
}
if {[llength $flowlet] != 8 || [llength $buckets] != 4} {
  fail "[llength $flowlet] flowlet and [llength $buckets] bucket SRAMs, not 8 and 4"
}
set index 0
foreach entry [lsort -integer -index 1 $flowlet] {
  set inst [lindex $entry 0]
  set planned [expr {$index < 4 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $planned} { fail "[$inst getName] is [$inst getOrient], planned $planned" }
  incr index
}
foreach entry [lsort -integer -index 1 $buckets] planned {MY R0 MY R0} {
  if {$entry eq ""} continue
  set inst [lindex $entry 0]
  if {[$inst getOrient] ne $planned} { fail "[$inst getName] is [$inst getOrient], planned $planned" }
  if {[[$inst getBBox] yMin] - [$core yMin] > 3 * $dbu} { fail "[$inst getName] is not on the south edge" }
}

# keep-outs: no standard cell within 1 um of a macro
set macros [lmap entry [concat $flowlet $buckets] { lindex $entry 0 }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $keepout && [$box xMin] < [$keep xMax] + $keepout &&
        [$box yMax] > [$keep yMin] - $keepout && [$box yMin] < [$keep yMax] + $keepout} {
      fail "[$inst getName] lies within 1 um of [$macro getName]"
    }
  }
}

# pins: all on the north edge, the clock within 2 um of its middle
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "[$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] != [$die yMax]} { fail "[$bterm getName] is not on the north edge (y [microns [$box yMax]])" }
  if {[$bterm getName] eq "clk"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {$offset > 2 * $dbu} { fail "clk is [microns $offset] um from the middle of the north edge" }
  }
}

# scan: four chains from scan_in to scan_out through every flop, buffers and inverters passed
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
  }
  foreach next $found {
    set result [next_stage $next]
    if {$result ne ""} { return $result }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr scan_flops }
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops are not scan flops" }
set chains 0
set stitched 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set step [next_stage $net]
    if {[lindex $step 0] ne "flop"} {
      set end [lindex $step 1]
      break
    }
    incr length
    set net [[[lindex $step 1] findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chains\]"} { fail "chain $chains ends at '$end' after $length flops, not at scan_out\[$chains\]" }
  puts "chain $chains: $length flops"
  incr stitched $length
  incr chains
}
if {$chains != 4} { fail "$chains scan chains, planned 4" }
if {$stitched != $scan_flops} { fail "chains hold $stitched of $scan_flops scan flops" }

# routing layers M1 to M6, in the flow's settings and in the layout
set layers {}
if {[info exists ::env(FLOW_CONFIG)]} {
  set file [open $::env(FLOW_CONFIG)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(MIN|MAX)_ROUTING_LAYER\s*=\s*(\S+)} $line -> side layer]} { dict set layers $side $layer }
  }
  close $file
}
if {![dict exists $layers MAX] || [dict get $layers MAX] ne "M6"} { fail "the flow routes up to '[expr {[dict exists $layers MAX] ? [dict get $layers MAX] : {}}]', not M6" }
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fail "[$net getName] has a wire on [$layer getName]" ; break }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
    }
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures findings"
  exit 1
}
puts "CHECK PASSED"
