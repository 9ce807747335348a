# One corner a session: with several corners loaded, the model of the fast corner gets the slow
# clock-to-output and hides hold at the top.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)

source $::env(VIEW_WIRE_RC)

# parasitics of the stage, extracted once routed
proc stage_parasitics {} {
  switch $::env(VIEW_PARASITICS) {
    extracted {
      extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
      write_spef $::env(VIEW_SPEF)
      read_spef $::env(VIEW_SPEF)
    }
    default { estimate_parasitics -$::env(VIEW_PARASITICS) }
  }
}

# Port budgets count from the mean arrival of the tree once it exists, so the constraints are read
# with the wires in place, and the wires again for the loads that the constraints set.
stage_parasitics
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
stage_parasitics
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

# timing of the stage at this corner
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_clock_skew
report_clock_skew -hold

if {$::env(VIEW_LIB) eq ""} { exit }
write_timing_model -library_name ecmp_bank_$::env(VIEW_CORNER) -cell_name ecmp_bank $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# clock latency from the clock pin to the port registers
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [get_ports -quiet {req_* tbl_* tick rst_n scan_in*}] $clock_port]
set outputs [get_ports {res_* rd_* stat_* scan_out*}]
set port_registers {}
foreach instance [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
  if {[get_full_name $instance] ne ""} { lappend port_registers [get_full_name $instance] }
}
set port_registers [lsort -unique $port_registers]

proc clock_pin_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc latency_line {label instances} {
  set latencies {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set latency [clock_pin_latency $pin]
      if {$latency ne ""} { lappend latencies $latency }
    }
  }
  set count [llength $latencies]
  if {!$count} { return "corner $::env(VIEW_CORNER) $label 0" }
  format "corner %s %s %d mean_ps %.1f min_ps %.1f max_ps %.1f" $::env(VIEW_CORNER) $label $count \
    [expr {[tcl::mathop::+ {*}$latencies] / $count}] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]
}

set port_cells [lmap name $port_registers { get_cells $name }]
set port_flops [lsearch -all -inline -not [lmap cell $port_cells { expr {[get_property $cell is_macro] ? "" : $cell} }] ""]
set registers [get_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0"]
set macros [get_cells -filter "ref_name =~ fake*"]
set lines [list [latency_line port_registers $port_flops] [latency_line registers $registers] [latency_line srams $macros]]
set file [open $::env(VIEW_LATENCY) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
