# The layout's repairs run in mission mode, where scan_en is held low, so they never see the slew of its
# tree. The tree is planned here instead and held with dont_touch on its buffers and nets.

# The flow sources its hooks from within a proc, so the names that the procs below share are global.
global block db dbu rows first_floor row_height region_boxes reach repeater_master serial tree_buffers tree_nets
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# levels from the leaves up: cell, most loads of a net, largest half perimeter of a net (um)
# The last level repeats as often as it joins nodes.
set levels {
  {BUFx4_ASAP7_75t_L 20 30}
  {BUFx6f_ASAP7_75t_L 10 80}
  {BUFx12f_ASAP7_75t_L 6 160}
  {BUFx16f_ASAP7_75t_L 2 250}
}

# longest wire from a driver to one load before a repeater goes in (um)
# A row of partitions is 144 um tall with its halos and holds no cell, so the reach must cross it.
set reach 160
set repeater_master BUFx16f_ASAP7_75t_L
set port_master BUFx16f_ASAP7_75t_L
set port_fanout 4

# The tree is built once the clock tree is in, ahead of a legalization. Built after global placement,
# its leaves broke apart when the first legalization moved some flops by up to 44 um and the clock
# tree builder moved clock gates by more than 100 um. Leaves are cut this much below their span for
# the legalizer to fit the new buffers in among the flops (um). With 2 um, the tree stage's last
# legalization stretched one leaf 4.8 um past its cut.
set legalizer_allowance 6

# loads of scan_en, with the buffers that earlier steps put in front of them taken out
set port [$block findBTerm scan_en]
set port_net [$port getNet]
if {$port_net eq "NULL"} { error "scan_en has no net" }
set sinks {}
set old_buffers {}
set old_nets {}
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      $inst setDoNotTouch 0
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend queue $output
      }
    } elseif {[regexp {^INV} $master]} {
      error "scan_en reaches inverter [$inst getName], which this tree does not rebuild"
    } else {
      lappend sinks $iterm
    }
  }
}

set loads {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $iterm disconnect
  lappend loads [list $iterm $x $y]
}
foreach inst $old_buffers { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
puts "scan enable: [llength $loads] loads, [llength $old_buffers] buffers taken out"

# Buffers are put on the nearest row, since the channels between partitions hold none and the
# legalizer would otherwise move them far from their loads.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set first_floor [tcl::mathfunc::min {*}[dict keys $rows]]
set row_height [expr {[lindex [dict get $rows $first_floor] 0 2] - $first_floor}]

proc row_spot {x y width} {
  upvar #0 rows rows first_floor first_floor row_height row_height
  set floor [expr {$first_floor + ($y - $first_floor) / $row_height * $row_height}]
  if {[dict exists $rows $floor]} {
    foreach span [dict get $rows $floor] {
      lassign $span x0 x1 ceiling
      if {$x - $width / 2 >= $x0 && $x + $width / 2 <= $x1} { return [list $x [expr {($floor + $ceiling) / 2}] $floor] }
    }
  }
  set best ""
  dict for {floor spans} $rows {
    foreach span $spans {
      lassign $span x0 x1 ceiling
      set cx [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
      set cy [expr {($floor + $ceiling) / 2}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy $floor] }
    }
  }
  return [lrange $best 1 end]
}

# A buffer that lands in a placement region joins the region's group, since the legalizer keeps
# every other cell out of a region.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

# Verilog keeps nets and instances in one name space, so the buffer takes the name of its net with
# a suffix.
set serial 0
set tree_buffers {}
set tree_nets [list $port_net]
proc new_buffer {master_name name x y} {
  upvar #0 block block db db tree_buffers tree_buffers tree_nets tree_nets region_boxes region_boxes
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  lassign [row_spot $x $y [$master getWidth]] x y floor
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $floor
  $inst setPlacementStatus PLACED
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1 region
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    foreach group [$region getGroups] { $group addInst $inst }
    break
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  lappend tree_buffers $inst
  lappend tree_nets $net
  return [list $inst $net $x $y]
}

# A load farther than the reach from its driver is fed through repeaters set evenly along a path
# that runs along the driver's row first and then straight up or down to the load. A repeater on the
# way down over a partition goes to the row at its edge, so the wire crosses the partition straight.
proc attach {load net x0 y0} {
  upvar #0 reach reach dbu dbu repeater_master repeater_master serial serial
  lassign $load iterm x y
  set across [expr {abs($x - $x0)}]
  set distance [expr {$across + abs($y - $y0)}]
  set hops [expr {int(ceil($distance / ($reach * double($dbu))))}]
  for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
    set along [expr {$distance * $hop / double($hops)}]
    if {$along <= $across} {
      set px [expr {round($x0 + ($x > $x0 ? $along : -$along))}]
      set py $y0
    } else {
      set px $x
      set py [expr {round($y0 + ($y > $y0 ? 1 : -1) * ($along - $across))}]
    }
    lassign [new_buffer $repeater_master scan_en_repeater_[incr serial] $px $py] repeater repeater_net
    $iterm connect $repeater_net
    set iterm [$repeater findITerm A]
  }
  $iterm connect $net
}

# Loads are halved across the longer side of their box at the median until a part has few enough
# loads and a small enough half perimeter.
proc clusters {loads fanout span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && $width + $height <= $span} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [clusters [lrange $sorted $half end] $fanout $span]]
}

# Each band between rows of partitions gets a tree of its own, so that only the trunk from the
# port crosses a partition. A band stops at one buffer, or where its nodes are too far apart to join.
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_rows [expr {([$box yMin] + [$box yMax]) / 2}]
}
set macro_rows [lsort -unique -integer $macro_rows]
set bands {}
foreach load $loads {
  set band 0
  foreach row $macro_rows { if {[lindex $load 2] > $row} { incr band } }
  dict lappend bands $band $load
}

set tops {}
set counts {}
dict for {band loads} $bands {
  set level 0
  while {[llength $loads] > 1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master fanout span
    set parts [clusters $loads $fanout [expr {round(($span - ($level ? 0 : $legalizer_allowance)) * $dbu)}]]
    if {[llength $parts] == [llength $loads]} break
    incr level
    set next {}
    foreach part $parts {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
      dict incr counts $level
      lassign [new_buffer $master scan_en_level${level}_[dict get $counts $level] $x $y] inst net x y
      foreach load $part { attach $load $net $x $y }
      lappend next [list [$inst findITerm A] $x $y]
    }
    puts "scan enable: band $band level $level, [llength $parts] $master"
    set loads $next
  }
  lappend tops {*}$loads
}

# port buffer at the pin
set pin [[lindex [$port getBPins] 0] getBBox]
lassign [new_buffer $port_master scan_en_port [expr {([$pin xMin] + [$pin xMax]) / 2}] \
  [expr {([$pin yMin] + [$pin yMax]) / 2}]] inst net x y
[$inst findITerm A] connect $port_net
if {[llength $tops] > $port_fanout} { error "scan enable: [llength $tops] trunks for the port buffer, planned $port_fanout" }
foreach load $tops { attach $load $net $x $y }
puts "scan enable: [llength $tree_buffers] buffers, $serial of them repeaters"

# held, once every connection is made
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

global_connect
