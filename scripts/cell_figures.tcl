source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  upvar dbu dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# Cells are counted as sign-off counts them: every standard cell but fill, decap and taps, so ties
# and buffers count. Macros and hardened partitions are counted apart.
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 unknown_flavour 0 hold_buffers 0 taps 0 fill 0 decap 0 \
  macros 0 unplaced 0]
set areas [dict create cells 0.0 slvt 0.0 lvt 0.0 rvt 0.0 unknown_flavour 0.0 hold_buffers 0.0 taps 0.0 fill 0.0 \
  decap 0.0 macros 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} { dict incr counts unplaced }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $size}]
  if {$kind ne "cells"} continue

  if {[regexp {_(SL|L|R)$} $name -> flavour]} {
    set flavour [dict get {SL slvt L lvt R rvt} $flavour]
  } else {
    set flavour unknown_flavour
    dict set unknown $name 1
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $size}]

  # hold repair names its buffers hold<N>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr counts hold_buffers
    dict set areas hold_buffers [expr {[dict get $areas hold_buffers] + $size}]
  }
}

set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [area [$row getBBox]]}] }

set file [open $::env(FIGURES) w]
puts $file "design [$block getName]"
# A DEF holds no core box: the core read from one is the extent of its rows, unless the flow's
# CORE_AREA is given.
set from_def [expr {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""}]
if {$from_def && [info exists ::env(LAYOUT_CORE_AREA)] && [llength $::env(LAYOUT_CORE_AREA)] == 4} {
  lassign $::env(LAYOUT_CORE_AREA) x0 y0 x1 y1
  puts $file [format "core_area_um2 %.3f" [expr {($x1 - $x0) * ($y1 - $y0)}]]
  puts $file "core_from setting"
} else {
  puts $file [format "core_area_um2 %.3f" [area [$block getCoreArea]]]
  puts $file "core_from [expr {$from_def ? "rows" : "database"}]"
}
puts $file "layout [expr {$from_def ? $::env(LAYOUT_DEF) : $::env(LAYOUT_DB)}]"
puts $file [format "row_area_um2 %.3f" $row_area]
foreach kind [dict keys $counts] {
  puts $file "${kind}_count [dict get $counts $kind]"
  if {[dict exists $areas $kind]} { puts $file [format "${kind}_area_um2 %.3f" [dict get $areas $kind]] }
}
puts $file "unknown_flavour_masters [lsort [dict keys $unknown]]"
close $file
puts "cell figures of [$block getName] written to $::env(FIGURES)"
