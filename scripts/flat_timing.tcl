set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set banks $::env(FLAT_BANKS)
file mkdir $out
foreach suffix {timing paths arrivals clock_slews} { file delete $out/$mode.$suffix }

proc level_of {name} {
  foreach bank $::banks {
    if {[string first $bank/ $name] == 0} { return $bank }
  }
  return top
}

define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLAT_FAST_LIBS) { read_liberty -corner fast $lib }

# both levels as netlists, the partition's netlist under every instance
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set failures {}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell]} {
    lappend failures "no instance $bank"
    continue
  }
  if {[get_property $cell ref_name] ne $::env(FLAT_PARTITION)} {
    lappend failures "$bank is a [get_property $cell ref_name], not $::env(FLAT_PARTITION)"
  }
  if {![llength [get_cells -quiet $bank/*]]} { lappend failures "$bank is linked as an empty box" }
}
set instances [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_PARTITION)"]
if {[llength $instances] != [llength $banks]} {
  lappend failures "[llength $instances] instances of $::env(FLAT_PARTITION), [llength $banks] named"
}
if {[llength $failures]} {
  foreach failure $failures { puts "ERROR $failure" }
  exit 1
}

# ASAP7 has one set of extraction rules, so both corners read the same files.
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach bank $::banks { read_spef -corner $corner -path $bank $::env(FLAT_BANK_SPEF) }
  }
}

# The port budgets count from the mean arrival of the built tree, and the loads that the constraints
# set are timed right only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
set references {}
if {$::env(FLAT_REFERENCE) ne ""} {
  set file [open $::env(FLAT_REFERENCE)]
  foreach {clock pin} [read $file] {
    set ::block_reference($clock) $pin
    lappend references $clock $pin
  }
  close $file
  if {![llength $references]} { error "$::env(FLAT_REFERENCE) names no reference register" }
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics are allowed only on nets that load nothing (unused adder outputs, unread
# inputs) or that hold a constant. Any other means that a file did not match its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  lappend unannotated $name
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property [get_property $pin liberty_port] function] in {0 1}} continue
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}

set summary [open $out/$mode.timing w]
puts $summary "mode $mode"
puts $summary "sdc $::env(FLAT_SDC)"
puts $summary "references $references"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "top_parasitics $::env(FLAT_TOP_PARASITICS) $::env(FLAT_TOP_SPEF)"
puts $summary "bank_netlist $::env(FLAT_BANK_NETLIST)"
puts $summary "bank_parasitics $::env(FLAT_BANK_SPEF) [llength $banks] instances"
puts $summary "unannotated_drivers [llength $unannotated] loaded [llength $loaded] [lrange $loaded 0 9]"

# slack: setup at the slow corner, hold at both
foreach {corner side} {slow max slow min fast min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set wns [worst_slack -$side -scene $corner]
  set tns [total_negative_slack -$side -scene $corner]
  puts $summary [format "slack %s %s wns_ps %.2f tns_ps %.2f" $corner $check $wns $tns]
}
close $summary

# worst paths
set file [open $out/$mode.paths w]
foreach {corner side} {slow max slow min fast min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack -format end -digits 2
  }
  puts $file "== $mode $corner $check: worst endpoints\n$text"
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
  }
  puts $file "== $mode $corner $check: worst path of each group\n$text"
}
close $file

# clock arrival at every sink of the core clock, flops and SRAMs; clock gates are no sinks
proc arrival {corner pin clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list [expr {($early + $late) / 2.0}] $late]
  }
  return ""
}

set clock $::env(FLAT_CLOCK)
set file [open $out/$mode.arrivals w]
puts $file "# corner level kind pin mean_ps late_ps"
set others 0
if {[llength [get_clocks -quiet $clock]]} {
  set registers [get_cells -hierarchical -filter "is_sequential == 1 && is_clock_gate == 0"]
  set macros [get_cells -quiet -hierarchical -filter "ref_name =~ [join $::env(FLAT_MACROS) { || ref_name =~ }]"]
  foreach cell [concat $registers $macros] {
    set kind [expr {$cell in $macros ? "sram" : "register"}]
    set level [level_of [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      foreach corner {slow fast} {
        set times [arrival $corner $pin $clock]
        if {$times eq ""} {
          incr others
          continue
        }
        puts $file [format "%s %s %s %s %.3f %.3f" $corner $level $kind [get_full_name $pin] {*}$times]
      }
    }
  }
}
puts $file "# $others clock pin arrivals of other clocks or edges left out"
close $file

# Slew at every pin of the clock network, only where the constraints limit it, because it takes some
# minutes. A walk forward stops at the partition boundary, so each partition is walked again from its
# own clock pins.
if {$::env(FLAT_CLOCK_SLEWS)} {
  set starts {}
  foreach clock [all_clocks] { lappend starts {*}[get_property $clock sources] }
  foreach bank $banks {
    foreach port $::env(FLAT_BANK_CLOCK_PINS) { lappend starts [get_nets $bank/$port] }
  }
  set file [open $out/$mode.clock_slews w]
  puts $file "# corner level pin rise_max_ps fall_max_ps"
  set seen {}
  foreach start $starts {
    foreach pin [get_fanout -from $start] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || ![sta::is_clock $pin]} continue
      dict set seen $name 1
      foreach corner {slow fast} {
        with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
        if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
          puts $file "$corner [level_of $name] $name $rise $fall"
        }
      }
    }
  }
  close $file
}
puts "flat timing of mode $mode written to $out"
