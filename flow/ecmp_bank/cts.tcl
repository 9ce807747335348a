# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own at its clock pins, fed from the tree net nearby whose arrival
# puts the pins at the aim below. The flowlet SRAMs aim a little ahead of the registers' mean. The
# bucket SRAMs aim further ahead: their read data starts the worst path (through the word mux and the
# down-list match into u_check.u_word), and their inputs gain hold from the earlier clock.
set flowlet_lead 10.0
set bucket_lead 40.0

# The buffer delay is that of the buffer below with both clock pins of a flowlet SRAM as its load.
set buffer_cell BUFx12f_ASAP7_75t_L
set buffer_delay 42.0
set wire_delay_per_um 0.3
set reach 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# arrivals at the corner that repair is timed at
set ::arrival_scene {}
if {[info exists ::env(CORNERS)]} { set ::arrival_scene [list -scene [lindex $::env(CORNERS) 0]] }

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival {*}$::arrival_scene -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# mean arrival at the registers
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_clock"] {
  if {[get_property [$pin instance] is_clock_gate]} continue
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} { lappend arrivals $arrival }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "sram clocks: registers at %.1f ps on average" $mean]

# Only the register leaves of the free tree and the nets one level above them may take an SRAM, each
# at most two. A load more on a net higher up slows every register below it.
set leaf_nets {}
set parent_nets {}
set queue [list [$block findNet clk]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      set registers 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] ni $seen} {
        lappend seen [[$output getNet] getName]
        lappend queue [$output getNet]
        dict set feeding [[$output getNet] getName] [$net getName]
      }
    }
  }
  if {$registers} { lappend leaf_nets [$net getName] }
}
foreach name $leaf_nets {
  if {[dict exists $feeding $name]} { lappend parent_nets [dict get $feeding $name] }
}
set free_nets [lsort -unique [concat $leaf_nets $parent_nets]]
set taken [dict create]
set before_hanging [dict create]

# delay of a tree net's stage, from its driver's input to past each load (a buffer load's output)
proc driver_input_arrival {net} {
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  return [clock_arrival [get_pins -of_objects $driver -filter "direction == input"]]
}

proc stage_delays {net} {
  set start [driver_input_arrival $net]
  set delays {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    if {[string match BUF* [get_property $inst ref_name]] || [string match INV* [get_property $inst ref_name]]} {
      set pin [get_pins -of_objects $inst -filter "direction == output"]
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend delays [list $pin [expr {$arrival - $start}]] }
  }
  return $delays
}

proc slowdown {net delays} {
  set start [driver_input_arrival $net]
  set worst -1e30
  foreach entry $delays {
    lassign $entry pin before
    set worst [expr {max($worst, [clock_arrival $pin] - $start - $before)}]
  }
  return $worst
}

# arrival and place of the driver of every such net
set tree_nets {}
foreach inst [get_cells -filter "is_buffer || is_inverter"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [get_full_name $net] ni $free_nets} continue
  set arrival [clock_arrival $output]
  if {$arrival eq ""} continue
  set odb_inst [$block findInst [get_full_name $inst]]
  if {$odb_inst eq "NULL"} continue
  set box [$odb_inst getBBox]
  lappend tree_nets [list $net $arrival [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
puts "sram clocks: [llength $tree_nets] tree nets"

set pins_by_macro [dict create]
foreach pin $::sram_clock_pins {
  dict lappend pins_by_macro [get_full_name [$pin instance]] $pin
}
dict for {macro load_pins} $pins_by_macro {
  set plain [string map {\\ ""} $macro]
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $plain} break
  }
  set bucket [string equal [[$inst getMaster] getName] fakeram_256x128]
  set aim [expr {$mean - ($bucket ? $bucket_lead : $flowlet_lead)}]

  set xs {}
  set ys {}
  foreach pin $load_pins {
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the tree net within reach that comes nearest the aim, else the nearest one
  set choice ""
  set best 1e30
  foreach entry $tree_nets {
    lassign $entry net arrival net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set miss [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $aim)}]
    set cost [expr {$distance <= $reach ? $miss : 1000.0 + $distance}]
    if {[dict exists $taken [get_full_name $net]] && [dict get $taken [get_full_name $net]] >= 2} continue
    if {$cost < $best} {
      set choice $entry
      set best $cost
    }
  }
  lassign $choice net arrival
  if {![dict exists $taken [get_full_name $net]]} {
    dict set before_hanging [get_full_name $net] [list $net [stage_delays $net]]
  }
  dict incr taken [get_full_name $net]
  foreach pin $load_pins { connect_pin $net $pin }

  # the buffer stands just off the pin edge, outside the halo
  set side [expr {$x * $dbu < [[$inst getBBox] xCenter] ? -1 : 1}]
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load_pins -location [list [expr {$x + $side * 2.0}] $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "sram clocks: %s on %s (%.1f ps, aim %.1f ps)" $macro [get_full_name $net] $arrival $aim]
}

# The tree builder sized each driver for its own loads, down to a BUFx2 for a single leaf buffer, and
# two SRAM buffers on such a net made the registers below it 30 ps late. The driver of each net that
# took an SRAM is sized again, to the size that brings its former loads nearest their delay before.
# Every size is tried, because a BUFx8 or BUFx24 can be slower here than a BUFx6f or BUFx12f.
set drive_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set restore_tolerance 3.0
estimate_parasitics -placement
dict for {name entry} $before_hanging {
  lassign $entry net delays
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set start [get_property $driver ref_name]
  set master $start
  set slower [slowdown $net $delays]
  if {$slower > $restore_tolerance && [regexp {^BUFx[0-9]+f?(_.*)$} $start -> flavour]} {
    foreach size $drive_sizes {
      replace_cell $driver $size$flavour
      set trial [slowdown $net $delays]
      if {abs($trial) < abs($slower)} {
        set master $size$flavour
        set slower $trial
      }
    }
    replace_cell $driver $master
  }
  puts [format "sram clocks: %s driven by %s, was %s, loads %.1f ps later than before the SRAMs" \
    $name $master $start $slower]
}

# Port budgets count from the mean clock arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
repair_timing_helper
detailed_placement
