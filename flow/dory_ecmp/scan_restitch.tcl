# The stitch orders the top's chains before the clock tree exists, so consecutive flops often hang on
# different branches and hold repair pads the link between them. Once the tree is built each chain is
# walked again by its leaf nets. Every chain keeps its flops, its scan input buffer and its scan output,
# so no chain changes length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_chains {32 33 34 35 36 37 38 39}
set die_top [[$block getDieArea] yMax]
set restitch_start [clock milliseconds]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst {cells {^(BUF|HB)}}} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [regexp $cells [$master getName]]}]
}

# clock port of a net, through the gates and buffers of the tree
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# nearest clock gate above a leaf net, or the clock port for an ungated leaf
proc clock_gate {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Walks back from a pin's net through buffers to the instance that drives it. Returns the instance
# and the buffers passed, which the new links may leave without a load.
proc drive_back {net {cells {^(BUF|HB)}}} {
  set passed {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [list "" $passed] }
    set inst [$driver getInst]
    if {![is_buffer $inst $cells] || [string match scan_in_buffer_* [$inst getName]]} {
      return [list $inst $passed]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $passed]
}

# pins reached from a net through buffers and inverters
proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst {^(BUF|INV|HB)}]} {
      lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

proc pin_xy {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# scan predecessor of every top flop
set flops {}
set predecessor {}
set path_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  lassign [drive_back [$scan_input getNet]] source passed
  if {$source eq ""} continue
  if {![[$source getMaster] isSequential] && ![string match scan_in_buffer_* [$source getName]]} continue
  lappend flops $inst
  dict set predecessor $inst $source
  lappend path_buffers {*}$passed
}
set successor {}
dict for {inst source} $predecessor {
  if {[dict exists $successor $source]} {
    error "scan restitch: [$source getName] drives the scan inputs of two flops"
  }
  dict set successor $source $inst
}

# chains from the scan input buffer to the flop that reaches the scan output
proc trace_chain {block chain successor} {
  set head [$block findInst "scan_in_buffer_$chain"]
  if {$head eq "NULL"} { error "scan restitch: chain $chain has no scan input buffer" }
  set order {}
  set inst $head
  while {[dict exists $successor $inst]} {
    set inst [dict get $successor $inst]
    lappend order $inst
  }
  # The new last flop takes over the scan output below the first buffer that also drives other loads,
  # since repair may have buffered the old last flop's output for its function and the scan output alike.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  set connection $output
  set own 1
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan restitch: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$own && $sinks == 1} {
      set connection [$inst findITerm A]
    } else {
      set own 0
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$inst ne [lindex $order end]} {
    error "scan restitch: scan_out\[$chain\] is driven from [$inst getName], not from the chain's last flop"
  }
  return [list $order $connection]
}

set domain {}
set gate_of {}
foreach inst $flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} { error "scan restitch: [$inst getName] has no clock net, so its chain cannot be walked by the tree" }
  if {![dict exists $domain $leaf]} {
    dict set domain $leaf [clock_port $leaf]
    dict set gate_of $leaf [clock_gate $leaf]
  }
}
proc flop_domain {inst domain} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![dict exists $domain [$clock getNet]]} { return "" }
  return [dict get $domain [$clock getNet]]
}

# partition rows, for the region each flop sits in
set row_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set top [[$inst getBBox] yMax]
  if {$top ni $row_tops} { lappend row_tops $top }
}
proc region_of {y row_tops} {
  set region 0
  foreach top $row_tops {
    if {$top > $y} { incr region }
  }
  return $region
}

# link figures of a chain: shared leaf, shared gate and the pin-to-pin length
proc link_figures {order connection slot_driver gate_of} {
  set leaf_links 0
  set gate_links 0
  set length 0
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous eq ""} {
      lassign [pin_xy $slot_driver] x0 y0
    } else {
      if {$leaf eq $previous_leaf} { incr leaf_links }
      if {[dict get $gate_of $leaf] eq [dict get $gate_of $previous_leaf]} { incr gate_links }
      lassign [pin_xy [$previous findITerm QN]] x0 y0
    }
    lassign [pin_xy [$inst findITerm SI]] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
    set previous_leaf $leaf
  }
  lassign [pin_xy [$previous findITerm QN]] x0 y0
  lassign [pin_xy $connection] x1 y1
  incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [list $leaf_links $gate_links $length]
}

# Orders the units of one cluster as a path from the given start to the given end point: nearest
# neighbour first, then 2-opt until no reversal shortens it.
proc order_cluster {points start finish} {
  set count [llength $points]
  set left {}
  for {set index 0} {$index < $count} {incr index} { lappend left $index }
  set path {}
  lassign $start x y
  while {[llength $left]} {
    set best ""
    foreach index $left {
      lassign [lindex $points $index] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set pick $index
      }
    }
    lappend path $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    lassign [lindex $points $pick] x y
  }
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach index $path {
    lappend xs [lindex $points $index 0]
    lappend ys [lindex $points $index 1]
  }
  lappend xs [lindex $finish 0]
  lappend ys [lindex $finish 1]
  set improved 1
  set passes 0
  while {$improved && $passes < 20} {
    set improved 0
    incr passes
    for {set i 1} {$i < $count} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {$ab + abs($dx - $cx) + abs($dy - $cy) - abs($cx - $ax) - abs($cy - $ay) - abs($dx - $bx) - abs($dy - $by)}]
        if {$gain > 0} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Walks each cluster ({centroid units}) from the end of the one before toward the centroid of the
# next, and returns the clusters with their units in walking order.
proc walk_clusters {walks start finish} {
  set walked {}
  for {set index 0} {$index < [llength $walks]} {incr index} {
    lassign [lindex $walks $index] centroid units
    set toward [expr {$index + 1 < [llength $walks] ? [lindex $walks [expr {$index + 1}] 0] : $finish}]
    set points [lmap unit $units { lrange $unit 1 2 }]
    set ordered [lmap pick [order_cluster $points $start $toward] { lindex $units $pick }]
    lappend walked [list $centroid $ordered]
    set start [lrange [lindex $ordered end] 1 2]
  }
  return $walked
}

# 2-opt over whole clusters: a run of clusters is taken in reverse, each walked backwards, where
# that shortens the links at the run's two ends.
proc order_walks {walks start finish} {
  set count [llength $walks]
  set heads [list $start]
  set tails [list $start]
  foreach walk $walks {
    lappend heads [lrange [lindex $walk 1 0] 1 2]
    lappend tails [lrange [lindex $walk 1 end] 1 2]
  }
  lappend heads $finish
  lappend tails $finish
  set improved 1
  set passes 0
  while {$improved && $passes < 20} {
    set improved 0
    incr passes
    for {set i 1} {$i < $count} {incr i} {
      lassign [lindex $tails [expr {$i - 1}]] ax ay
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        lassign [lindex $heads $i] bx by
        lassign [lindex $tails $j] cx cy
        lassign [lindex $heads [expr {$j + 1}]] dx dy
        set gain [expr {abs($bx - $ax) + abs($by - $ay) + abs($dx - $cx) + abs($dy - $cy)
          - abs($cx - $ax) - abs($cy - $ay) - abs($dx - $bx) - abs($dy - $by)}]
        if {$gain <= 0} continue
        set run [lmap walk [lreverse [lrange $walks [expr {$i - 1}] [expr {$j - 1}]]] {
          list [lindex $walk 0] [lreverse [lindex $walk 1]]
        }]
        set walks [lreplace $walks [expr {$i - 1}] [expr {$j - 1}] {*}$run]
        set new_heads [lreverse [lrange $tails $i $j]]
        set tails [lreplace $tails $i $j {*}[lreverse [lrange $heads $i $j]]]
        set heads [lreplace $heads $i $j {*}$new_heads]
        set improved 1
      }
    }
  }
  return $walks
}

# Clusters are walked by their centroids as the stitch walks its flops, in rows of 5.4 um from the
# north, east and west by turns. The height matters little: rows of 5.4 to 32.4 um gave link lengths
# within 1% of each other.
set cluster_row [expr {round(5.4 * $dbu)}]
set chains {}
set total {members 0 before_leaf 0 after_leaf 0 before_gate 0 after_gate 0 before_length 0 after_length 0}
foreach chain $top_chains {
  lassign [trace_chain $block $chain $successor] order connection
  set slot [[[lindex $order 0] findITerm SI] getNet]
  set slot_driver [net_driver $slot]
  lassign [link_figures $order $connection $slot_driver $gate_of] before_leaf before_gate before_length

  # A synchronizer's first stage takes its data from the other clock and feeds nothing but the next
  # flop of the chain. The two stay together, first stage ahead.
  set units {}
  set pairs 0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set members [list $inst]
    set next [lindex $order [expr {$index + 1}]]
    set source [lindex [drive_back [[$inst findITerm D] getNet] {^(BUF|INV|HB)}] 0]
    set source_domain [expr {$source eq "" ? "" : [flop_domain $source $domain]}]
    if {$next ne "" && $source_domain ne "" && $source_domain ne [flop_domain $inst $domain]} {
      set reach [loads_of [[$inst findITerm QN] getNet]]
      set only_next [expr {[llength $reach] > 0}]
      foreach pin $reach {
        if {[string match *dbBTerm* $pin] || [$pin getInst] ne $next} { set only_next 0 }
      }
      if {$only_next} {
        lappend members $next
        incr index
        incr pairs
      }
    }
    lassign [center $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend units [list [region_of $y $row_tops] [$leaf getName]] [list $members $x $y]
  }

  # clusters in serpentine order
  set clusters {}
  dict for {key members} $units {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 1]
      incr sum_y [lindex $unit 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {($die_top - $y) / $cluster_row}]
    lappend clusters [list $members [lindex $key 0] $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set clusters [lsort -integer -index 3 $clusters]
  set clusters [lsort -integer -index 2 $clusters]
  set clusters [lsort -integer -index 1 $clusters]

  # flops of each cluster, then the clusters' order, then the flops again between their new neighbours
  set start [pin_xy $slot_driver]
  set finish [pin_xy $connection]
  set walks [walk_clusters [lmap cluster $clusters { list [lrange $cluster 4 5] [lindex $cluster 0] }] $start $finish]
  set walks [order_walks $walks $start $finish]
  set walks [walk_clusters $walks $start $finish]
  set new_order {}
  foreach walk $walks {
    foreach unit [lindex $walk 1] { lappend new_order {*}[lindex $unit 0] }
  }
  if {[lsort $new_order] ne [lsort $order]} { error "scan restitch: chain $chain lost or gained flops" }

  # new links
  set previous ""
  foreach inst $new_order {
    set target [expr {$previous eq "" ? $slot : [[$previous findITerm QN] getNet]}]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $target} {
      $scan_input disconnect
      $scan_input connect $target
    }
    set previous $inst
  }
  set last_net [[$previous findITerm QN] getNet]
  if {[$connection getNet] ne $last_net} {
    $connection disconnect
    $connection connect $last_net
  }
  dict set chains $chain [list $new_order $connection $slot_driver $before_leaf $before_gate $before_length $pairs [llength $clusters]]
}

# buffers of the old links that drive nothing now
set old_buffers {}
foreach inst $path_buffers { dict set old_buffers [$inst getName] 1 }
set removed 0
set candidates [dict keys $old_buffers]
while {[llength $candidates]} {
  set next_round {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set driver [expr {$input eq "NULL" ? "" : [net_driver $input]}]
    if {$driver ne "" && [dict exists $old_buffers [[$driver getInst] getName]]} {
      lappend next_round [[$driver getInst] getName]
    }
  }
  set candidates [lsort -unique $next_round]
}

# The chains are traced once more from the netlist, to prove every link and end as intended.
set successor {}
foreach inst $flops {
  lassign [drive_back [[$inst findITerm SI] getNet]] source passed
  if {[dict exists $successor $source]} { error "scan restitch: [$source getName] drives two scan inputs" }
  dict set successor $source $inst
}
dict for {chain record} $chains {
  lassign $record new_order connection slot_driver before_leaf before_gate before_length pairs clusters
  lassign [trace_chain $block $chain $successor] traced
  if {$traced ne $new_order} { error "scan restitch: chain $chain does not trace as it was stitched" }
  lassign [link_figures $new_order $connection $slot_driver $gate_of] after_leaf after_gate after_length
  set links [expr {[llength $new_order] - 1}]
  puts [format "scan restitch: chain %d, %d flops, %d clusters, %d synchronizers, %d links between flops: shared leaf %d -> %d, shared gate %d -> %d, link length %.1f -> %.1f um" \
    $chain [llength $new_order] $clusters $pairs $links $before_leaf $after_leaf $before_gate $after_gate \
    [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
  dict incr total members [llength $new_order]
  foreach name {before_leaf after_leaf before_gate after_gate before_length after_length} {
    dict incr total $name [set $name]
  }
}
set sums [lmap name {members before_leaf after_leaf before_gate after_gate} { dict get $total $name }]
puts [format "scan restitch: %d flops, %d links between flops: shared leaf %d -> %d, shared gate %d -> %d, link length %.1f -> %.1f um" \
  [lindex $sums 0] [expr {[lindex $sums 0] - [dict size $chains]}] {*}[lrange $sums 1 end] \
  [expr {[dict get $total before_length] / double($dbu)}] [expr {[dict get $total after_length] / double($dbu)}]]
puts "scan restitch: $removed buffers of old links removed, [expr {[clock milliseconds] - $restitch_start}] ms"

estimate_parasitics -placement
