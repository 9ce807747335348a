set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set banks $::env(BUDGET_BANKS)
set clock $::env(BUDGET_CLOCK)
file mkdir $out
set prefix $out/$mode.$corner
foreach suffix {budgets ports} { file delete $prefix.$suffix }

set failures {}
proc fail {message} { lappend ::failures $message }
proc stop {message} {
  puts "ERROR $message"
  puts FAIL
  exit 1
}

# A time is a number, or empty where nothing times the pin. Anything else stops the check.
proc timed {pin property} {
  set value [get_property $pin $property]
  if {$value in {INF -INF}} { return "" }
  if {![string is double -strict $value]} { stop "[get_full_name $pin] $property reads '$value'" }
  return $value
}

# the clock's rise, midway between early and late
proc clock_arrival {pin} {
  set early [timed $pin arrival_min_rise]
  set late [timed $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc leaf_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} { lappend pins $pin }
  }
  return $pins
}

proc single_input {cell} {
  expr {![get_property $cell is_sequential] && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1}
}

# An input port is read at the output of the cell that it feeds, so that the slew which the top's
# driver leaves at the pin counts too. An output port is read at the input of its driver, so that the
# top's load counts with the top.
proc watched_pins {port} {
  set net [get_nets -of_objects $port]
  set pins {}
  if {[get_property $port direction] eq "input"} {
    foreach load [leaf_pins $net input] {
      set cell [get_cells -of_objects $load]
      if {[single_input $cell]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend pins $load
      }
    }
  } else {
    foreach driver [leaf_pins $net output] {
      set cell [get_cells -of_objects $driver]
      if {[single_input $cell]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
      } else {
        lappend pins $driver
      }
    }
  }
  return $pins
}

# latest rise and fall, then earliest: arrivals at inputs, required times at outputs
proc port_times {pin direction} {
  set kind [expr {$direction eq "input" ? "arrival" : "required"}]
  set times {}
  foreach side {max min} {
    foreach edge {rise fall} { lappend times [timed $pin ${kind}_${side}_$edge] }
  }
  return $times
}

proc relative {times reference} {
  lmap time $times { expr {$time eq "" ? "" : $time - $reference} }
}

foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }

# partition alone, under its own constraints
read_verilog $::env(BUDGET_BANK_NETLIST)
link_design $::env(BUDGET_PARTITION)
read_spef $::env(BUDGET_BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_BANK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_BANK_SPEF)
foreach name {input_budget output_budget} {
  if {![info exists ::$name]} { stop "$::env(BUDGET_BANK_SDC) sets no $name" }
}
set budget(input) $::input_budget
set budget(output) $::output_budget

# port registers as the partition's views count them: flops behind an input or ahead of an output,
# the scan enable aside
set clock_port [get_ports $::env(BUDGET_CLOCK_PORT)]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set register_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports $::env(BUDGET_SCAN_ENABLE)]]
set port_clock_pins {}
foreach cell [concat [get_fanout -from $register_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend port_clock_pins [get_full_name $pin] }
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set alone_registers [mean [lmap name $port_clock_pins { clock_arrival [get_pins $name] }]]

# the clock pin's driver and wire, to refer the arrival at the clock root back to the pin
set roots [leaf_pins [get_nets -of_objects $clock_port] input]
if {[llength $roots] != 1} { stop "[llength $roots] cells on $::env(BUDGET_CLOCK_PORT), one root expected" }
set root [get_full_name [lindex $roots 0]]
set root_delay [clock_arrival [lindex $roots 0]]

# Every port's times, after the mean arrival at the port registers. A port that the partition does not
# time in this mode (scan_en under case analysis) has no budget in it.
set ports {}
foreach port [concat $data_inputs [all_outputs]] {
  set direction [get_property $port direction]
  set watched {}
  foreach pin [watched_pins $port] {
    set times [relative [port_times $pin $direction] $alone_registers]
    if {[join $times ""] ne ""} { lappend watched [get_full_name $pin] $times }
  }
  set drivers [lmap pin [leaf_pins [get_nets -of_objects $port] output] { get_full_name $pin }]
  if {[llength $watched]} { dict set ports [get_full_name $port] [list $direction $watched $drivers] }
}
puts [format "partition alone: %d port registers at %.1f ps, %d timed ports, clock root %s at %.1f ps" \
  [llength $port_clock_pins] $alone_registers [dict size $ports] $root $root_delay]

# both levels flat, the partition's netlist under every instance; the new link drops the constraints
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design $::env(BUDGET_TOP)

set found {}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell]} {
    fail "no instance $bank"
  } elseif {[get_property $cell ref_name] ne $::env(BUDGET_PARTITION)} {
    fail "$bank is a [get_property $cell ref_name], not $::env(BUDGET_PARTITION)"
  } elseif {![llength [get_cells -quiet $bank/*]]} {
    fail "$bank is linked as an empty box"
  } else {
    lappend found $bank
  }
}
set instances [get_cells -quiet -hierarchical -filter "ref_name == $::env(BUDGET_PARTITION)"]
if {[llength $instances] != [llength $banks]} {
  fail "[llength $instances] instances of $::env(BUDGET_PARTITION), [llength $banks] named"
}

proc read_parasitics {} {
  read_spef $::env(BUDGET_TOP_SPEF)
  foreach bank $::found { read_spef -path $bank $::env(BUDGET_BANK_SPEF) }
}
read_parasitics
read_sdc $::env(BUDGET_TOP_SDC)
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] { dict set unannotated [string trim $line] 1 }

# this corner's target and tolerance from "corner target tolerance ..."
proc target {name} {
  foreach {key value tolerance} $::env($name) {
    if {$key eq $::corner} { return [list $value $tolerance] }
  }
  stop "$name gives no target for corner $::corner"
}
lassign [target BUDGET_CLOCK_PIN_PS] pin_target pin_tolerance
lassign [target BUDGET_PORT_REGISTERS_PS] register_target register_tolerance

proc find {name} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "no pin $name"
    return ""
  }
  return $pin
}

# leaf pins on the top's side of a partition pin
proc outside_pins {hierarchical} {
  set bank [get_full_name [get_cells -of_objects $hierarchical]]
  set net [get_nets -quiet -of_objects $hierarchical]
  if {![llength $net]} { return {} }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [string first $bank/ [get_full_name $pin]] != 0} { lappend pins $pin }
  }
  return $pins
}

set table [open $prefix.ports w]
puts $table "# instance port check figure_ps margin_ps pin"
set lines {}
set worst_margin ""
set untimed {}
set unread {}
set measured 0
foreach bank $found {
  set arrivals {}
  foreach name $port_clock_pins {
    set pin [find $bank/$name]
    if {$pin eq ""} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      fail "$bank/$name has no $clock arrival"
    } else {
      lappend arrivals $arrival
    }
  }
  set root_pin [find $bank/$root]
  if {![llength $arrivals] || $root_pin eq ""} continue
  set registers [mean $arrivals]
  set clock_pin [expr {[clock_arrival $root_pin] - $root_delay}]
  set clock_drivers {}
  foreach pin [outside_pins [find $bank/$::env(BUDGET_CLOCK_PORT)]] {
    if {[get_property $pin direction] eq "output"} { lappend clock_drivers [get_full_name $pin] }
  }
  if {[llength $clock_drivers] != 1} {
    fail "$bank: [llength $clock_drivers] drivers on the clock pin"
  } elseif {[dict exists $unannotated $clock_drivers]} {
    fail "$bank: the clock pin's net has no parasitics"
  }

  # worst(direction,check): figure, margin and port
  array unset worst
  dict for {port entry} $ports {
    lassign $entry direction watched drivers
    set hierarchical [find $bank/$port]
    if {$hierarchical eq ""} continue
    set outside [outside_pins $hierarchical]
    if {![llength $outside]} {
      if {$direction eq "input"} {
        fail "$bank/$port is not driven at the top"
      } else {
        dict incr unread $bank
      }
      continue
    }
    set boundary [lmap name $drivers { string cat $bank/ $name }]
    foreach pin $outside {
      if {[get_property $pin direction] eq "output"} { lappend boundary [get_full_name $pin] }
    }
    foreach name $boundary {
      if {[dict exists $unannotated $name]} { fail "$bank/$port: the net that $name drives has no parasitics" }
    }
    set any 0
    foreach {name alone} $watched {
      set pin [find $bank/$name]
      if {$pin eq ""} continue
      set flat [relative [port_times $pin $direction] $registers]
      foreach index {0 1 2 3} check {setup setup hold hold} {
        set a [lindex $alone $index]
        set f [lindex $flat $index]
        if {$a eq "" || $f eq ""} continue
        # The margin is how far the flat time may still move, later for setup or earlier for hold,
        # before it passes the time that the partition's own constraints give at the same pin.
        if {$direction eq "input"} {
          set margin [expr {$check eq "setup" ? $a - $f : $f - $a}]
        } else {
          set margin [expr {$check eq "setup" ? $f - $a : $a - $f}]
        }
        set figure [expr {$check eq "setup" ? $budget($direction) - $margin : $margin}]
        set any 1
        set key $direction,$check
        if {![info exists worst($key)] || $margin < [lindex $worst($key) 1]} {
          set worst($key) [list $figure $margin $port]
        }
        puts $table [format "%s %s %s_%s %.1f %.1f %s" $bank $port $direction $check $figure $margin $name]
      }
    }
    if {$any} {
      incr measured
    } else {
      dict set untimed $port 1
    }
  }

  set fields [list $bank $mode $corner]
  set missed 0
  foreach key {input,setup input,hold output,setup output,hold} {
    if {![info exists worst($key)]} {
      lappend fields - - -
      continue
    }
    lassign $worst($key) figure margin port
    lappend fields [format %.1f $figure] [format %.1f $margin] $port
    if {$margin < 0} {
      set missed 1
      fail [format "%s %s %s: %s %s at %.1f ps, %.1f ps beyond the budget" $bank $mode $corner $port \
        [string map {, " "} $key] $figure [expr {-$margin}]]
    }
    if {$worst_margin eq "" || $margin < $worst_margin} { set worst_margin $margin }
  }
  lappend fields [format %.1f $clock_pin] [format %.1f $registers] [format %+.1f [expr {$registers - $clock_pin - $alone_registers}]]
  if {abs($clock_pin - $pin_target) > $pin_tolerance} {
    set missed 1
    fail [format "%s %s %s: clock pin at %.1f ps, target %s +- %s ps" $bank $mode $corner $clock_pin $pin_target $pin_tolerance]
  }
  if {abs($registers - $register_target) > $register_tolerance} {
    set missed 1
    fail [format "%s %s %s: port registers at %.1f ps, target %s +- %s ps" $bank $mode $corner $registers \
      $register_target $register_tolerance]
  }
  lappend fields [expr {$missed ? "MISS" : "PASS"}]
  lappend lines $fields
}
close $table

# the block's own port registers, for the published arrival
set block_ports $::env(BUDGET_BLOCK_PORTS)
set block {}
foreach cell [concat [get_fanout -from [get_ports -filter "direction == input" $block_ports] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $block_ports] -startpoints_only -only_cells]] {
  if {[get_property $cell is_macro] || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { dict set block [get_full_name $pin] $arrival }
  }
}
set block [dict values $block]

set result [expr {[llength $failures] || ![llength $lines] ? "FAIL" : "PASS"}]
set report [open $prefix.budgets w]
set format "%-8s %-5s %-7s %8s %8s %-15s %8s %8s %-15s %8s %8s %-17s %8s %8s %-17s %9s %9s %9s %s"
foreach channel [list stdout $report] {
  puts $channel [format "mode %s, corner %s: budgets %s ps in, %s ps out, hold 0; clock pin %s +- %s ps, port registers %s +- %s ps" \
    $mode $corner $budget(input) $budget(output) $pin_target $pin_tolerance $register_target $register_tolerance]
  puts $channel [format $format instance mode corner in_setup margin port in_hold margin port out_setup margin port \
    out_hold margin port clock_pin port_regs insertion result]
  foreach fields $lines { puts $channel [format $format {*}$fields] }
  puts $channel [format "ports: %d timed, untimed at the top in this mode: %s; unread at the top: %s" \
    $measured [expr {[dict size $untimed] ? [join [dict keys $untimed]] : "none"}] [expr {[dict size $unread] ? $unread : "none"}]]
  puts $channel [format "partition alone: port registers at %.1f ps after its clock pin" $alone_registers]
  if {[llength $block]} {
    puts $channel [format "block port registers: %d, mean %.1f ps, from %.1f to %.1f ps" [llength $block] [mean $block] \
      [tcl::mathfunc::min {*}$block] [tcl::mathfunc::max {*}$block]]
  }
  if {$worst_margin ne ""} { puts $channel [format "worst port margin %.1f ps" $worst_margin] }
  foreach failure $failures { puts $channel "miss: $failure" }
  puts $channel $result
}
close $report
if {$result ne "PASS"} { exit 1 }
