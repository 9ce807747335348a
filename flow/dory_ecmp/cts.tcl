set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Trunk and pad buffers are RVT, as are most buffers of the register trees, the partitions' included.
# With LVT the trunk was 1.5 times slower at the slow corner than at the fast one and the trees 1.8
# times, so a trunk aligned at the slow corner came 50 ps late at the fast one.
set ::trunk_cell BUFx16f_ASAP7_75t_R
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
      $group addInst [lindex $::trunk_insts end]
      dict set branches $bank $branch
    }
  }
}
global_connect
source $::env(NET_LAYERS_TCL)
keep_nets_on_layers [get_nets [lmap net $::trunk_nets { $net getName }]] M6-M7

# Trunk wires keep twice the spacing from their neighbours. At the default rule the router's neighbours
# decided each branch's coupling: bank 0's branch wire read 36.7 fF against 25.7 fF for bank 3's of the
# same length, and its pin came 30 ps late at the slow corner. Wires of twice the width were tapered by
# the router and read 45% over their estimate, which put the partitions 70 ps later than the tree was
# balanced for.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $::trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Each bank's stages hang on a tap beside its partition's clock pin, fed from the same branch, so that
# stages and partition follow each other at every corner. The tree below the taps and the stages'
# clock gates is built here, since the tree builder above did not see them.
# The stages' clock gates come from synthesis at the smallest size, which the tree builder above sized
# up for the strip's gates only. They get the size that it chose there.
set stage_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set stage_nets {}
foreach bank [lsort -integer [dict keys $pins]] {
  lassign [dict get $pins $bank] iterm pin_x pin_y
  set tap_net [trunk_buffer clock_stage_tap$bank [dict get $branches $bank] [expr {$pin_x + 4.0}] [expr {$pin_y + $pin_gap}]]
  [$block findGroup stage$bank] addInst [lindex $::trunk_insts end]
  lappend stage_nets [$tap_net getName]
  foreach sink [dict get $::stage_sinks $bank] {
    lassign $sink name mterm
    [[$block findInst $name] findITerm $mterm] connect $tap_net
  }
  foreach inst [[$block findGroup stage$bank] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $stage_gate
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend stage_nets [$gated getName] }
  }
}
puts "clock trunk: [llength $stage_nets] stage clock nets"

# The port registers' branch starts at the clock port, beside the register tree's root, and its clock
# gates get the size that the stages' have.
set port_tap [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] clock_port_tap]
set port_net [odb::dbNet_create $block clock_port_tap_out]
$port_net setSigType CLOCK
[$port_tap findITerm A] connect $clock_net
[$port_tap findITerm Y] connect $port_net
$port_tap setLocation [expr {round($clock_x * $dbu)}] [expr {round(($trunk_y + 4.0) * $dbu)}]
$port_tap setPlacementStatus PLACED
global_connect
lappend stage_nets [$port_net getName]
foreach pin $::port_sinks {
  $pin connect $port_net
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $stage_gate
  lappend stage_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock trunk: port branch with [llength $::port_sinks] clock pins"
# Leaves of up to 60 um under the table-write gates gave their registers 73 ps of clock slew at the
# typical corner, over the 60 ps limit, so the stage leaves are kept to 30 um.
clock_tree_synthesis -clk_nets $stage_nets {*}$::env(CTS_ARGS) -sink_clustering_max_diameter 30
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

# The top's registers meet the stages, and the stages meet the partitions' port registers, so all three
# are aligned at the corner that repair times. First the register tree or the trunk gets pad buffers at
# the root, whichever is early, until the two are within 6 ps or change places. The registers are
# sampled, one clock pin in eight.
set corner [lindex $::env(CORNERS) 0]
set bank_pins [lmap bank [lsort -integer [dict keys $pins]] { get_pins u_bank$bank/clk }]
set register_pins {}
set stage_pins [dict create]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_clock"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  if {[regexp {^g_stage\[([0-7])\]\.} $name -> bank]} {
    dict lappend stage_pins $bank $pin
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::stage_others $cell_name]} {
    dict lappend stage_pins [dict get $::stage_others $cell_name] $pin
    continue
  }
  if {[string match u_bank* $name]} continue
  if {[incr index] % 8 == 0} { lappend register_pins $pin }
}
set pad_cell BUFx12f_ASAP7_75t_R
set trunk_side $::trunk_insts
set pads 0
while 1 {
  set target [expr {[mean_arrival $corner $bank_pins] + [dict get $inside $corner]}]
  set registers [mean_arrival $corner $register_pins]
  set gap [expr {$registers - $target}]
  puts [format "clock trunk: registers at %.1f ps, partition port registers at %.1f ps" $registers $target]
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

# Then each bank's stages are padded at their tap up to the mean arrival of its partition's port
# registers, and each of their leaf nets that is still early on its own (the ungated stage registers,
# whose branch has no clock gate) is padded first. Leaf pads are BUFx4f, since a BUFx2 gave a leaf of 20
# registers 105 ps of clock slew at the slow corner, and a pad is about 20 ps there, so taps stop within
# half a pad of their target.
proc pad_ahead {net loads cell name} {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $loads]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] -buffer_name $name -net_name $name
}

# early leaves of a tap's branch, up to its latest leaf or the target if that is earlier, each by pads
# that drive only that leaf's registers, so that no clock gate or buffer on the same net moves with them
proc pad_leaves {corner sinks target name} {
  set leaves 0
  set leaf_loads [dict create]
  foreach pin $sinks { dict lappend leaf_loads [get_full_name [get_nets -of_objects $pin]] $pin }
  set latest [tcl::mathfunc::max {*}[lmap loads [dict values $leaf_loads] { mean_arrival $corner $loads }]]
  set target [expr {min($target, $latest)}]
  dict for {net loads} $leaf_loads {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {[string match clock_* [get_full_name $driver]]} continue
    set leaf_pads 0
    while {$leaf_pads < 8 && [mean_arrival $corner $loads] < $target - 8.0} {
      pad_ahead [get_nets -of_objects [lindex $loads 0]] $loads $::leaf_pad_cell $name
      incr leaf_pads
      incr leaves
      estimate_parasitics -placement
    }
  }
  return $leaves
}

set stage_pad_cell BUFx4f_ASAP7_75t_R
set ::leaf_pad_cell BUFx4f_ASAP7_75t_R
foreach bank [lsort -integer [dict keys $pins]] {
  set target [expr {[clock_arrival $corner [get_pins u_bank$bank/clk]] + [dict get $inside $corner]}]
  set sinks [dict get $stage_pins $bank]
  set leaves [pad_leaves $corner $sinks $target clock_leaf_pad$bank]
  set tap_input [get_pins clock_stage_tap$bank/A]
  set pads 0
  while {$pads < 16} {
    set gap [expr {[mean_arrival $corner $sinks] - $target}]
    if {$gap > -10.0} break
    pad_ahead [get_nets -of_objects $tap_input] [list $tap_input] $stage_pad_cell clock_stage_pad$bank
    incr pads
    estimate_parasitics -placement
  }
  puts [format "clock trunk: bank %d stages at %.1f ps against %.1f ps, %d pads at the tap, %d on leaves" \
    $bank [mean_arrival $corner $sinks] $target $pads $leaves]
}

# The port branch is padded at its tap up to the mean arrival of all the top's registers.
set port_pins {}
foreach inst [dict keys $::port_registers_found] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] && [clock_arrival $corner $pin] ne ""} { lappend port_pins $pin }
}
set port_input [get_pins clock_port_tap/A]
set leaves [pad_leaves $corner $port_pins [mean_arrival $corner $register_pins] clock_port_leaf_pad]
set pads 0
while {$pads < 16} {
  set gap [expr {[mean_arrival $corner $port_pins] - [mean_arrival $corner $register_pins]}]
  if {$gap > -10.0} break
  pad_ahead [get_nets -of_objects $port_input] [list $port_input] $stage_pad_cell clock_port_pad
  incr pads
  estimate_parasitics -placement
}
puts [format "clock trunk: %d port registers at %.1f ps against %.1f ps, %d pads at the tap, %d on leaves" [llength $port_pins] \
  [mean_arrival $corner $port_pins] [mean_arrival $corner $register_pins] $pads $leaves]

detailed_placement
set_dont_touch [get_cells [concat [lmap inst $::trunk_insts { $inst getName }] clock_port_tap clock_pad* clock_stage_pad* \
  clock_leaf_pad* clock_port_pad* clock_port_leaf_pad*]]
set_dont_touch [get_nets [lmap net $::trunk_nets { $net getName }]]

# latency at every partition clock pin
foreach corner $::env(CORNERS) {
  set latencies {}
  foreach pin $bank_pins {
    set latency [clock_arrival $corner $pin]
    lappend latencies $latency
    puts [format "clock trunk: %s %s %.1f ps" $corner [get_full_name $pin] $latency]
  }
  set all_stages [concat {*}[dict values $stage_pins]]
  puts [format "clock trunk: %s pins %.1f to %.1f ps, stages at %.1f ps, port registers at %.1f ps, registers at %.1f ps" \
    $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean_arrival $corner $all_stages] \
    [mean_arrival $corner $port_pins] [mean_arrival $corner $register_pins]]
}

# Port budgets count from the mean clock arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Each top chain is walked again, leaf by leaf, now that the leaves exist.
source flow/dory_ecmp/scan_restitch.tcl

# The scan enable's tree is planned here, after the last placement that moves its loads far. Its
# procedures share variables at the global level, so it is read there.
uplevel #0 [list source flow/dory_ecmp/scan_enable.tcl]
repair_timing_helper
detailed_placement
