set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell BUFx16f_ASAP7_75t_L
set ::trunk_insts {}
set ::trunk_nets {}

proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output
  return $output
}

proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {corner pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $corner $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# partition clock pins
set pins {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bank([0-7])$} [$inst getName] -> bank]} continue
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict set pins $bank [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set clock_x [expr {[$port_box xCenter] / double($dbu)}]

# Trunk from clk to the eight partition clock pins. Every pin sees the same path: root, half, column,
# branch and pin buffer, with the same wire lengths. The south pin's branch wire runs down over the north
# partition to the middle channel. The north pin's branch buffer stands that drop (the partition height
# and the channel) east or west of its pin, so its wire is as long, and the column buffer sits halfway
# between the two branch buffers.
set north_y [lindex [dict get $pins 0] 2]
set south_y [lindex [dict get $pins 4] 2]
set drop [expr {$north_y - $south_y}]
set trunk_y [expr {$north_y + 20.0}]
set pin_gap 2.5

set root [trunk_buffer clock_trunk_root $clock_net $clock_x $trunk_y]
set columns {}
foreach column {0 1 2 3} {
  set x [lindex [dict get $pins $column] 1]
  set side [expr {$column % 2 ? -1 : 1}]
  dict set columns $column [list $x $side [expr {$x + $side * $drop / 2.0}]]
}
foreach half {west east} pair {{0 1} {2 3}} {
  set half_x [expr {([lindex [dict get $columns [lindex $pair 0]] 2] + [lindex [dict get $columns [lindex $pair 1]] 2]) / 2.0}]
  set half_net [trunk_buffer clock_trunk_$half $root $half_x $trunk_y]
  foreach column $pair {
    lassign [dict get $columns $column] x side column_x
    set column_net [trunk_buffer clock_trunk_column$column $half_net $column_x $trunk_y]
    set north_net [trunk_buffer clock_trunk_north$column $column_net [expr {$x + $side * $drop}] $trunk_y]
    set south_net [trunk_buffer clock_trunk_south$column $column_net $x $trunk_y]
    foreach bank [list $column [expr {$column + 4}]] branch [list $north_net $south_net] {
      lassign [dict get $pins $bank] iterm pin_x pin_y
      set pin_net [trunk_buffer clock_trunk_pin$bank $branch $pin_x [expr {$pin_y + $pin_gap}]]
      $iterm connect $pin_net
      set group [$block findGroup stage$bank]
      if {$group ne "NULL"} { $group addInst [lindex $::trunk_insts end] }
    }
  }
}
global_connect
set_net_routing -layers M6-M7 [get_nets [lmap net $::trunk_nets { $net getName }]]
detailed_placement
estimate_parasitics -placement
puts "clock trunk: [llength $::trunk_insts] buffers"

# partition port registers' insertion behind their clock pin, at each corner
set inside {}
foreach corner $::env(CORNERS) {
  set file [open $::env(BANK_VIEWS_DIR)/latency_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {port_registers \d+ mean_ps ([0-9.]+)} $line -> mean]} { dict set inside $corner $mean }
  }
  close $file
}

# The top's stages meet the partitions' port registers, so the top's tree is aligned with them at the
# corner that repair times: the register tree or the trunk gets pad buffers at the root, whichever is
# early, until the two are within 6 ps or change places.
set corner [lindex $::env(CORNERS) 0]
set stage_pins [get_pins -of_objects [get_cells -filter "is_sequential" g_stage*] -filter "is_clock"]
set bank_pins [lmap bank [lsort -integer [dict keys $pins]] { get_pins u_bank$bank/clk }]
set pad_cell BUFx12f_ASAP7_75t_L
set trunk_side $::trunk_insts
set pads 0
while 1 {
  set target [expr {[mean_arrival $corner $bank_pins] + [dict get $inside $corner]}]
  set stages [mean_arrival $corner $stage_pins]
  set gap [expr {$stages - $target}]
  puts [format "clock trunk: stages at %.1f ps, partition port registers at %.1f ps" $stages $target]
  if {abs($gap) < 6.0 || $pads >= 16 || ($pads && ($gap > 0) != ($previous > 0))} break
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set on_trunk [expr {[$iterm getInst] in $trunk_side}]
    if {($gap > 0) == $on_trunk} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  insert_buffer -buffer_cell $pad_cell -net [get_nets [$clock_net getName]] -load_pins $loads \
    -location [list $clock_x [expr {$trunk_y + 8.0}]] -buffer_name clock_pad -net_name clock_pad
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
  if {$gap > 0} { lappend trunk_side [$block findInst [get_full_name $pad]] }
  incr pads
  set previous $gap
  estimate_parasitics -placement
}
puts "clock trunk: $pads pad buffers at the root"
detailed_placement
set_dont_touch [get_cells [concat [lmap inst $::trunk_insts { $inst getName }] clock_pad*]]
set_dont_touch [get_nets [lmap net $::trunk_nets { $net getName }]]

# latency at every partition clock pin
foreach corner $::env(CORNERS) {
  set latencies {}
  foreach pin $bank_pins {
    set latency [clock_arrival $corner $pin]
    lappend latencies $latency
    puts [format "clock trunk: %s %s %.1f ps" $corner [get_full_name $pin] $latency]
  }
  puts [format "clock trunk: %s pins %.1f to %.1f ps, stages at %.1f ps" $corner \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean_arrival $corner $stage_pins]]
}

# Port budgets count from the mean clock arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
