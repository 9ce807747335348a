define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(LAYOUT_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DB)
source $::env(LAYOUT_WIRE_RC)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_PARASITICS)] && $::env(LAYOUT_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((core_clk|fabric_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# the partitions' own insertion behind their clock pin, from their latency report
set inside {}
foreach corner {slow fast} {
  set file [open $::env(BANK_VIEWS_DIR)/latency_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^corner \S+ (\S+) \d+ mean_ps ([0-9.]+) min_ps ([0-9.]+) max_ps ([0-9.]+)} $line -> group mean low high]} {
      dict set inside $corner $group [list $low $mean $high]
    }
  }
  close $file
}

set report [open $::env(LAYOUT_REPORT) w]

# slack at each corner
proc worst {corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -digits 1]
  set values [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set value }]
  return [tcl::mathfunc::min 1e9 {*}$values]
}
with_output_to_variable text [list report_tns -max -digits 1]
regexp {(-?[0-9.]+)\s*$} [string trim $text] -> setup_tns
with_output_to_variable text [list report_tns -min -digits 1]
regexp {(-?[0-9.]+)\s*$} [string trim $text] -> hold_tns
foreach corner {slow fast} {
  puts $report [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner [worst $corner max] [worst $corner min]]
}
puts $report [format "setup_tns_ps %.1f hold_tns_ps %.1f" $setup_tns $hold_tns]

# cells, and the share of hold buffers in the cell area
set block [ord::get_db_block]
set cells 0
set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $size}] }
}
set dbu [$block getDbUnitsPerMicron]
puts $report [format "cells %d area_um2 %.1f hold_buffer_pct %.2f" $cells [expr {$area / $dbu / $dbu}] [expr {100.0 * $hold_area / $area}]]
set core_pins [get_pins -of_objects [get_cells -filter "is_sequential && !is_clock_gate"] -filter "is_clock"]
set stage_pins [get_pins -of_objects [get_cells -filter "is_sequential" g_stage*] -filter "is_clock"]
foreach corner {slow fast} {
  set flops {}
  foreach pin $core_pins {
    set arrival [clock_arrival $corner $pin]
    if {$arrival eq ""} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[string match "*(core_clk ^)*" $text]} { lappend flops $arrival }
  }
  set stages [lmap pin $stage_pins { clock_arrival $corner $pin }]
  set banks [lmap bank {0 1 2 3 4 5 6 7} { clock_arrival $corner [get_pins u_bank$bank/clk] }]
  lassign [spread $flops] top_low top_mean top_high
  lassign [spread $stages] stage_low stage_mean stage_high
  lassign [spread $banks] bank_low bank_mean bank_high
  lassign [dict get $inside $corner registers] register_low register_mean register_high
  lassign [dict get $inside $corner srams] sram_low sram_mean sram_high
  lassign [dict get $inside $corner port_registers] port_low port_mean port_high
  puts $report [format "%s top_flops %d min_ps %.1f mean_ps %.1f max_ps %.1f" $corner [llength $flops] $top_low $top_mean $top_high]
  puts $report [format "%s stage_flops %d min_ps %.1f mean_ps %.1f max_ps %.1f" $corner [llength $stages] $stage_low $stage_mean $stage_high]
  foreach bank {0 1 2 3 4 5 6 7} latency $banks {
    puts $report [format "%s u_bank%d/clk %.1f ps" $corner $bank $latency]
  }
  puts $report [format "%s partition_pins spread_ps %.1f" $corner [expr {$bank_high - $bank_low}]]
  puts $report [format "%s partition_port_registers mean_ps %.1f against stages %.1f" $corner [expr {$bank_mean + $port_mean}] $stage_mean]

  # flat figures, with the partitions' registers and SRAMs at their own spread behind each pin
  set flat_low [tcl::mathfunc::min $top_low [expr {$bank_low + $register_low}]]
  set flat_high [tcl::mathfunc::max $top_high [expr {$bank_high + $register_high}]]
  set insertion [tcl::mathfunc::max $flat_high [expr {$bank_high + $sram_high}]]
  puts $report [format "%s flat insertion_ps %.1f register_skew_ps %.1f" $corner $insertion [expr {$flat_high - $flat_low}]]
}
close $report
