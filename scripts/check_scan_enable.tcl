if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL $text"
  incr failures
}

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.1f [expr {$value / double($dbu)}]]
}

# limits, as the tree is built
set file [open $::env(SCAN_ENABLE_TCL)]
set settings [read $file]
close $file
if {![regexp {\nset levels \{(.*?)\n\}} $settings -> levels]} { error "no levels in $::env(SCAN_ENABLE_TCL)" }
if {![regexp {\nset reach ([0-9.]+)} $settings -> reach]} { error "no reach in $::env(SCAN_ENABLE_TCL)" }
if {![regexp {\nset port_fanout ([0-9]+)} $settings -> port_fanout]} { error "no port_fanout in $::env(SCAN_ENABLE_TCL)" }
set levels [lmap line [split $levels \n] { if {[string trim $line] eq ""} continue; lindex $line 0 }]
lassign [lindex $levels 0] leaf_master leaf_fanout leaf_span
set trunk_fanout 0
set trunk_span 0
foreach level [lrange $levels 1 end] {
  lassign $level master fanout span
  set trunk_fanout [expr {max($trunk_fanout, $fanout)}]
  set trunk_span [expr {max($trunk_span, $span)}]
}
puts "limits: leaf nets $leaf_fanout loads in $leaf_span um, trunk nets $trunk_fanout loads in $trunk_span um and $reach um to a load, port $port_fanout"

# every scan enable in the layout
set enables {}
foreach inst [$block getInsts] {
  set pin [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SE"}]
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} { dict set enables $iterm 1 }
}

# tree from the port, through buffers
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "scan_en has no port or no net"
  set queue {}
} else {
  set queue [list [$port getNet]]
}
set reached {}
set seen {}
set buffers 0
set leaf_nets 0
set worst_fanout 0
set worst_leaf_span 0
set worst_hop 0
set port_output ""
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $seen $name]} {
    fail "net $name is reached twice"
    continue
  }
  dict set seen $name 1
  if {![$net isDoNotTouch]} { fail "net $name is not held with dont_touch" }

  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] found x0 y0
  }
  set xs [list $x0]
  set ys [list $y0]
  set sinks 0
  set hop 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set hop [expr {max($hop, abs($x - $x0) + abs($y - $y0))}]
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      if {![$inst isDoNotTouch]} { fail "buffer [$inst getName] is not held with dont_touch" }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        fail "buffer [$inst getName] drives nothing"
      } else {
        lappend queue $output
      }
    } elseif {[dict exists $enables $iterm]} {
      dict set reached $iterm 1
      incr sinks
    } else {
      fail "$name reaches [$inst getName]/[[$iterm getMTerm] getName] ($master), not a scan enable"
    }
  }
  set count [llength $loads]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set worst_fanout [expr {max($worst_fanout, $count)}]

  # The port net feeds one buffer placed at the pin.
  if {$driver eq ""} {
    if {$count != 1 || $sinks} { fail "scan_en drives $count loads, planned one port buffer" }
    if {$hop > 10 * $dbu} { fail "the port buffer is [microns $hop] um from the scan_en pin" }
    if {$count == 1} { set port_output [[[[lindex $loads 0] getInst] findITerm Y] getNet] }
    continue
  }

  if {$sinks} {
    incr leaf_nets
    set worst_leaf_span [expr {max($worst_leaf_span, $span)}]
    if {$sinks != $count} { fail "$name drives [expr {$count - $sinks}] buffers besides $sinks scan enables" }
    if {$count > $leaf_fanout} { fail "$name drives $count scan enables, more than $leaf_fanout" }
    if {$span > $leaf_span * $dbu} { fail "$name spans [microns $span] um, more than $leaf_span um" }
  } else {
    set worst_hop [expr {max($worst_hop, $hop)}]
    # The port buffer feeds both ends of the die, so its net is bounded by the reach alone.
    if {$net eq $port_output} {
      if {$count > $port_fanout} { fail "$name drives $count buffers, more than $port_fanout" }
    } else {
      if {$count > $trunk_fanout} { fail "$name drives $count buffers, more than $trunk_fanout" }
      if {$span > $trunk_span * $dbu} { fail "$name spans [microns $span] um, more than $trunk_span um" }
    }
    if {$hop > $reach * $dbu} { fail "$name runs [microns $hop] um to a load, more than $reach um" }
  }
}

set missing [expr {[dict size $enables] - [dict size $reached]}]
if {$missing} {
  set first [lindex [lmap iterm [dict keys $enables] { if {[dict exists $reached $iterm]} continue; set iterm }] 0]
  fail "$missing of [dict size $enables] scan enables are not fed by the scan_en tree, from [[$first getInst] getName]"
}
puts "tree: $buffers buffers, $leaf_nets leaf nets, [dict size $reached] scan enables, largest fanout $worst_fanout"
puts "tree: largest leaf span [microns $worst_leaf_span] um, longest trunk wire to a load [microns $worst_hop] um"

if {$failures} {
  puts "CHECK FAILED: $failures findings"
  exit 1
}
puts "CHECK PASSED"
