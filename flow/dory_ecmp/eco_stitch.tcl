# The flops that the ECO adds join the core chains once they are placed, one to a chain, each ahead
# of the nearest flop of a chain that has none yet, so that the chains stay balanced. Each takes its
# scan enable from that flop's leaf of the scan-enable tree, or from the next nearest leaf with room.
set block [ord::get_db_block]
set core_chains {32 33 34 35 36 37 38}
set leaf_loads 20

# the flop or port that feeds a scan input, through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] isSequential]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a pin onto a net, which may be held with dont_touch, as the scan-enable tree is
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc scan_enables {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE" ? 1 : [continue]} }]
}

# chains of the placed top, from each chain's scan input
set next {}
set new_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  if {[$scan_in getNet] eq "NULL"} { lappend new_flops $inst; continue }
  dict lappend next [scan_source [$scan_in getNet]] $inst
}
set chain_of {}
foreach chain $core_chains {
  set from "scan_in\[$chain\]"
  while {[dict exists $next $from]} {
    set successors [dict get $next $from]
    if {[llength $successors] != 1} { error "chain $chain forks after $from" }
    set inst [lindex $successors 0]
    dict set chain_of $inst $chain
    set from [$inst getName]
  }
}
if {![llength $new_flops]} { error "no new flop to stitch" }
if {[llength $new_flops] > [llength $core_chains]} { error "[llength $new_flops] new flops for [llength $core_chains] chains" }

set taken {}
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
  lassign [centre $flop] x y
  set near {}
  dict for {inst chain} $chain_of {
    lassign [centre $inst] ix iy
    lappend near [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst $chain]
  }
  set near [lsort -integer -index 0 $near]

  # ahead of the nearest flop of a chain without a new flop
  foreach entry $near {
    lassign $entry distance anchor chain
    if {$chain ni $taken} break
  }
  lappend taken $chain
  set anchor_in [$anchor findITerm SI]
  set source [$anchor_in getNet]
  $anchor_in disconnect
  attach [$flop findITerm SI] $source
  attach $anchor_in [[$flop findITerm QN] getNet]

  # scan enable from the nearest leaf with room
  foreach entry $near {
    set leaf [[[lindex $entry 1] findITerm SE] getNet]
    if {[scan_enables $leaf] < $leaf_loads} break
  }
  attach [$flop findITerm SE] $leaf
  puts [format "eco stitch: %s into chain %d ahead of %s (%.1f um), scan enable from %s" [$flop getName] $chain \
    [$anchor getName] [expr {[lindex $entry 0] / double([$block getDbUnitsPerMicron])}] [$leaf getName]]
}

# Legalization can stretch a leaf past the span that the tree is planned to, with or without the new
# flops. The scan enables farthest from such a leaf's driver move to the nearest leaf that has room
# for them within the span.
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {30 * $dbu}]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "leaf [$net getName] has no driver"
}

set leaves [lmap net [$block getNets] { expr {[string match scan_en_level1_* [$net getName]] ? $net : [continue]} }]
set moved 0
foreach leaf $leaves {
  while {[span_of [$leaf getITerms]] > $leaf_span} {
    lassign [pin_xy [leaf_driver $leaf]] x0 y0
    set farthest ""
    set distance -1
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [pin_xy $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) > $distance} {
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set farthest $iterm
      }
    }
    lassign [pin_xy $farthest] x y
    set best ""
    foreach other $leaves {
      if {$other eq $leaf || [scan_enables $other] >= $leaf_loads} continue
      if {[span_of [concat [$other getITerms] [list $farthest]]] > $leaf_span} continue
      lassign [pin_xy [leaf_driver $other]] ox oy
      set reach [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $reach < $best_reach} { lassign [list $other $reach] best best_reach }
    }
    if {$best eq ""} { error "no leaf has room for [[$farthest getInst] getName]/SE of [$leaf getName]" }
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $farthest disconnect
    $leaf setDoNotTouch $held
    attach $farthest $best
    incr moved
    puts [format "eco stitch: %s/SE moves from %s to %s, %.1f um from its driver" [[$farthest getInst] getName] \
      [$leaf getName] [$best getName] [expr {$best_reach / double($dbu)}]]
  }
}
puts "eco stitch: $moved scan enables moved to leaves with room"
