# The partitions' chains 0 to 31 are wired in the RTL. The top's own flops are cut into chains here,
# after global placement: core_clk flops into chains 32 to 38 and fabric_clk flops into chain 39, so no
# chain changes clock and none needs a lockup latch. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core_chains {32 33 34 35 36 37 38}
set fabric_chain 39
set domain_of_port {clk core hclk fabric}

# clock source of a net, through the clock gates and buffers of the tree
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

# flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# every flop with its clock domain
set domain {}
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set net [$clock getNet]
  if {![dict exists $sources $net]} { dict set sources $net [clock_source $net] }
  set port [dict get $sources $net]
  if {![dict exists $domain_of_port $port]} { error "[$inst getName] is clocked from '$port', not clk or hclk" }
  dict set domain $inst [dict get $domain_of_port $port]
}

# A synchronizer's first stage takes data straight from a flop of the other domain and feeds nothing
# but its second stage. Each is stitched right ahead of that second stage, so that no chain ends on
# it and its output reaches no other flop. Registers that capture the bridge's held data also take it
# straight across, but feed logic, and stay plain chain members.
set second_stage {}
set captures {}
foreach inst [dict keys $domain] {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $domain $source]} continue
  if {[dict get $domain $source] ne [dict get $domain $inst]} {
    lappend captures $inst
  } else {
    dict lappend second_stage $source $inst
  }
}
set first_stages {}
foreach first $captures {
  if {![dict exists $second_stage $first]} continue
  set seconds [dict get $second_stage $first]
  set loads [llength [[[$first findITerm QN] getNet] getITerms]]
  if {[llength $seconds] != 1 || $loads != 2} continue
  lappend first_stages $first
  puts "scan stitch: synchronizer [$first getName] ahead of [[lindex $seconds 0] getName]"
}

# stitching units, one flop or one synchronizer, by domain
set followers {}
foreach first $first_stages { dict set followers [lindex [dict get $second_stage $first] 0] $first }
set units {core {} fabric {}}
dict for {inst clock} $domain {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[dict exists $followers $inst]} continue
  set members [list $inst]
  if {$inst in $first_stages} { lappend members [lindex [dict get $second_stage $inst] 0] }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $members $x $y]
}

# Core flops are cut into seven bands of equal count, west to east, in the order of their ports on
# the north edge. Each chain walks its band in rows of 5.4 um from the north, east and west by turns,
# so it crosses the north row only once, into the middle channel.
set row_height [expr {round(5.4 * $dbu)}]
set die_top [[$block getDieArea] yMax]
proc walk {units row_height die_top} {
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set row [expr {($die_top - $y) / $row_height}]
    lappend keyed [list $members $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set flops {}
  foreach unit $keyed { lappend flops {*}[lindex $unit 0] }
  return $flops
}

set core_units [lsort -integer -index 1 [dict get $units core]]
set core_count 0
foreach unit $core_units { incr core_count [llength [lindex $unit 0]] }
set chains {}
set band {}
set taken 0
set index 0
foreach unit $core_units {
  lappend band $unit
  incr taken [llength [lindex $unit 0]]
  if {$taken >= ($index + 1) * $core_count / [llength $core_chains]} {
    dict set chains [lindex $core_chains $index] [walk $band $row_height $die_top]
    set band {}
    incr index
  }
}
dict set chains $fabric_chain [walk [dict get $units fabric] $row_height $die_top]

# chain by chain
dict for {chain flops} $chains {
  # the scan input port gets its own buffer, placed at the pin
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $link
  set box [[lindex [$input getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  # held, since timing repair removed four of these buffers as needless and left their ports unbuffered
  $buffer setDoNotTouch 1

  foreach inst $flops {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $link
    }
  }

  # The scan output is tied low in the RTL: the tie cell in front of its buffer gives way to the last flop.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  set through ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
      set through [$driver findITerm A]
      set net [$through getNet]
      continue
    }
    if {$through eq ""} {
      $output disconnect
      $output connect $link
    } else {
      $through disconnect
      $through connect $link
    }
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    break
  }
  puts "scan chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
}

# the new port buffers take their supplies like every other cell
global_connect
