# Chains are cut from the scan flops by place, after global placement. The flops are split into
# horizontal bands of equal count, one chain a band from the south, and each band is walked west to
# east in columns, up and down by turns, so that every scan wire stays short. SDFH has only QN, so
# every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set column_width [expr {round(10.0 * $dbu)}]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

# band by band
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend band [list $inst $column $key]
  }
  set band [lsort -integer -index 2 $band]
  set band [lsort -integer -index 1 $band]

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
  set pin_box [lindex [$input getBPins] 0]
  set box [$pin_box getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED

  # flop to flop
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $link
    }
  }

  # The scan output is tied low in the RTL: the tie cell in front of its buffers gives way to the last flop.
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
      # no port buffer was left on this output, so the chain gets one at the pin
      set tie_net $net
      $output disconnect
      set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      [$buffer findITerm A] connect $link
      [$buffer findITerm Y] connect $port_net
      $output connect $port_net
      set box [[lindex [$output getBPins] 0] getBBox]
      $buffer setLocation [$box xMin] [expr {[$box yMin] - round(2.0 * $dbu)}]
      $buffer setPlacementStatus PLACED
      if {$driver ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
      }
      break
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
  puts "scan chain $chain: [llength $band] flops"
}
