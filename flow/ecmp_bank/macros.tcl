source flow/ecmp_bank/plan.tcl

# flowlet ways by master and way index: ways 0 to 3 in the west stack, 4 to 7 in the east stack
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {g_way\\?\[(\d+)\\?\]} $name -> way]} {
    set flow_sram($way) $name
  }
  if {$master eq "fakeram_256x128" && [regexp {g_sram\\?\[(\d+)\\?\]} $name -> index]} {
    set bucket_sram($index) $name
  }
}
if {[array size flow_sram] != 8 || [array size bucket_sram] != 4} {
  error "macros: found [array size flow_sram] flowlet and [array size bucket_sram] bucket SRAMs, not 8 and 4"
}

# flowlet stacks from the south up, a row gap between macros
# place_macro moves each macro by less than a track so that its pins lie on the routing tracks.
for {set way 0} {$way < 8} {incr way} {
  set level [expr {$way % 4}]
  set y [expr {$macro_y0 + $level * ($flow_height + $stack_gap)}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  if {$way < 4} {
    place_macro -macro_name $flow_sram($way) -location [list [lindex [dict get $columns west_stack] 0] $y] -orientation MY
  } else {
    place_macro -macro_name $flow_sram($way) -location [list [lindex [dict get $columns east_stack] 0] $y] -orientation R0
  }
}

# bucket pairs on the south edge, pins facing their logic
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
  place_macro -macro_name $bucket_sram($index) -location [list [lindex [dict get $columns bucket_$index] 0] $macro_y0] \
    -orientation $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

