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
  upvar #0 failures failures
  puts "FAIL $text"
  incr failures
}

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# partitions: two rows of four in R0, banks 0 to 3 north and 4 to 7 south, west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecmp_bank"} continue
  if {![regexp {^u_bank([0-7])$} [$inst getName] -> bank]} {
    fail "partition [$inst getName] has no bank number"
    continue
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 8} { fail "[dict size $banks] ecmp_bank partitions, planned 8" }
dict for {bank inst} $banks {
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], planned R0" }
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
}
set channel_limit [expr {12.0 * $dbu + 1}]
foreach row {{0 1 2 3} {4 5 6 7}} {
  set previous ""
  foreach bank $row {
    if {![dict exists $banks $bank]} continue
    set box [[dict get $banks $bank] getBBox]
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [$previous xMax]}]
      if {$gap < 0} { fail "u_bank$bank is not east of its west neighbour" }
      if {$gap > $channel_limit} { fail "channel west of u_bank$bank is [microns $gap] um, more than 12 um" }
      if {[$box yMin] != [$previous yMin]} { fail "u_bank$bank is not in line with its west neighbour" }
    }
    set previous $box
  }
}
foreach north {0 1 2 3} {
  set south [expr {$north + 4}]
  if {![dict exists $banks $north] || ![dict exists $banks $south]} continue
  set upper [[dict get $banks $north] getBBox]
  set lower [[dict get $banks $south] getBBox]
  set gap [expr {[$upper yMin] - [$lower yMax]}]
  if {$gap < 0} { fail "u_bank$south is not south of u_bank$north" }
  if {$gap > $channel_limit} { fail "channel between u_bank$north and u_bank$south is [microns $gap] um, more than 12 um" }
}

# strip of top logic along the north edge, as tall as the flow's setting within one row
set planned_strip ""
if {[info exists ::env(FLOW_CONFIG)]} {
  set file [open $::env(FLOW_CONFIG)]
  foreach line [split [read $file] \n] {
    regexp {^\s*export\s+STRIP_HEIGHT\s*=\s*([0-9.]+)} $line -> planned_strip
  }
  close $file
}
set north_row_top ""
foreach bank {0 1 2 3} {
  if {[dict exists $banks $bank]} { set north_row_top [[[dict get $banks $bank] getBBox] yMax] }
}
if {$planned_strip eq ""} {
  fail "the flow's settings give no STRIP_HEIGHT"
} elseif {$north_row_top ne ""} {
  set strip [expr {[$die yMax] - $north_row_top}]
  puts "strip [microns $strip] um"
  if {abs($strip - $planned_strip * $dbu) > 0.27 * $dbu} {
    fail "the strip above the north row is [microns $strip] um, planned $planned_strip um"
  }
}

# macros inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# pins: all on the north edge in the written order, the clock within 2 um of the middle
set order {}
set file [open flow/dory_ecmp/pin_order.txt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend order $line
}
close $file
set places {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "[$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] != [$die yMax]} { fail "[$bterm getName] is not on the north edge (y [microns [$box yMax]])" }
  dict set places [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$bterm getName] eq "clk"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {$offset > 2 * $dbu} { fail "clk is [microns $offset] um from the middle of the north edge" }
  }
}
foreach name [dict keys $places] {
  if {$name ni $order} { fail "$name is missing from the pin order" }
}
set previous ""
set unplaced {}
foreach name $order {
  if {![dict exists $places $name]} {
    lappend unplaced $name
    continue
  }
  set x [dict get $places $name]
  if {$previous ne "" && $x <= [lindex $previous 1]} { fail "$name is not east of [lindex $previous 0]" }
  set previous [list $name $x]
}
if {[llength $unplaced]} { fail "[llength $unplaced] ports of the pin order are not placed ports, from [lindex $unplaced 0]" }

# routing layers up to M7, in the flow's settings and in the layout; M8 and M9 carry only supplies
set layers {}
if {[info exists ::env(FLOW_CONFIG)]} {
  set file [open $::env(FLOW_CONFIG)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(MIN|MAX)_ROUTING_LAYER\s*=\s*(\S+)} $line -> side layer]} { dict set layers $side $layer }
  }
  close $file
}
if {![dict exists $layers MAX] || [dict get $layers MAX] ne "M7"} {
  fail "the flow routes up to '[expr {[dict exists $layers MAX] ? [dict get $layers MAX] : {}}]', not M7"
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set layered [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode ni $layered} continue
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "[$net getName] has a wire on [[$box getTechLayer] getName]" ; break }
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

# supplies: every supply pin of every instance on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net" }
      incr open_supplies
    }
  }
}
if {$open_supplies > 10} { fail "$open_supplies supply pins in all are on no net" }

# registers: every one a scan flop, except the reset synchronizers, which have an asynchronous clear
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm D] ne "NULL"} { return $driver }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set reset_synchronizers 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    incr reset_synchronizers
  } else {
    lappend plain_flops "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain_flops]} { fail "[llength $plain_flops] flops are not scan flops, from [lindex $plain_flops 0]" }
puts "registers: $scan_flops scan flops, $reset_synchronizers reset synchronizer flops"

# scan: 40 chains from scan_in[i] to scan_out[i]; 0 to 31 through the partitions' chains, 32 to 38
# through core_clk flops and 39 through fabric_clk flops, all of the top's scan flops in one of them
# next scan stage behind a net, through buffers and inverters (hold buffers among them); functional
# loads and ports that share the net are passed by
proc next_stage {net} {
  set queue [list $net]
  set block_pin ""
  set port ""
  for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          if {$block_pin eq "" && [string match scan_in* [[$iterm getMTerm] getName]]} { set block_pin $iterm }
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {$port eq "" && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
      }
    }
    set queue $next
  }
  if {$block_pin ne ""} { return [list block $block_pin] }
  if {$port ne ""} { return [list port $port] }
  return ""
}

set stitched 0
set core_lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { incr chains }
}
if {$chains != 40} { fail "$chains scan inputs, planned 40" }
set portless {}
for {set chain 0} {$chain < 40} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    lappend portless $chain
    continue
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  if {$chain < 32} {
    set step [next_stage $net]
    set expected [format "u_bank%d/scan_in\[%d\]" [expr {$chain / 4}] [expr {$chain % 4}]]
    if {[lindex $step 0] ne "block" || "[[[lindex $step 1] getInst] getName]/[[[lindex $step 1] getMTerm] getName]" ne $expected} {
      fail "scan_in\[$chain\] does not reach $expected"
      continue
    }
    set inst [[lindex $step 1] getInst]
    set out [$inst findITerm [string map {scan_in scan_out} [[[lindex $step 1] getMTerm] getName]]]
    set step [expr {[$out getNet] eq "NULL" ? "" : [next_stage [$out getNet]]}]
    if {$step ne [list port "scan_out\[$chain\]"]} { fail "[$inst getName]/[[$out getMTerm] getName] does not reach scan_out\[$chain\]" }
    continue
  }
  set want [expr {$chain == 39 ? "hclk" : "clk"}]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL"} {
    set step [next_stage $net]
    if {[lindex $step 0] ne "flop"} {
      set end [lindex $step 1]
      break
    }
    set last [lindex $step 1]
    set clock [clock_source [[$last findITerm CLK] getNet]]
    if {$clock ne $want} { fail "chain $chain passes [$last getName], clocked from '$clock', not $want" }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {[lindex $step 0] eq "block"} { set end "[[[lindex $step 1] getInst] getName]/[[[lindex $step 1] getMTerm] getName]" }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]" }
  if {$last ne ""} {
    set source [driving_flop [[$last findITerm D] getNet]]
    set stages 0
    foreach iterm [[[$last findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm CLK] ne "NULL"} { incr stages }
    }
    if {$source ne "" && $stages == 1 && [clock_source [[$source findITerm CLK] getNet]] ne $want} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
  puts "chain $chain: $length flops"
  incr stitched $length
  if {$chain < 39} { lappend core_lengths $length }
}
if {[llength $portless]} { fail "chains [join $portless {, }] have no scan_in or scan_out port" }
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  fail "core chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, not balanced"
}
if {$stitched != $scan_flops} { fail "chains hold $stitched of $scan_flops scan flops" }

if {$failures} {
  puts "CHECK FAILED: $failures findings"
  exit 1
}
puts "CHECK PASSED"
