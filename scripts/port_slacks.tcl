# Slack of every port of a routed partition under its own port budgets, at one corner, one corner a
# session as for its views: a port's slack is how far its side inside the partition beats the budget.
# Writes "port direction setup_slack hold_slack" lines, in ps, with "-" where nothing times the port.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
source $::env(VIEW_WIRE_RC)

# the parasitics that the corner's view was written with: its extracted SPEF once routed
proc stage_parasitics {} {
  if {$::env(VIEW_PARASITICS) eq "extracted"} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -$::env(VIEW_PARASITICS)
  }
}

# as for the views: the constraints read with the wires in place, and the wires again for their loads
stage_parasitics
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
stage_parasitics
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value in {INF -INF} || abs($value) > 1e20} { return - }
  if {![string is double -strict $value]} { error "[get_full_name $port] slack_$side reads '$value'" }
  return [format %.2f $value]
}

set clock_port [get_ports $::env(VIEW_CLOCK_PORT)]
set lines {}
set timed 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {[get_full_name $port] eq [get_full_name $clock_port]} continue
  if {[get_property $port direction] ni {input output}} continue
  set line [list [get_full_name $port] [get_property $port direction] [slack $port max] [slack $port min]]
  if {[lindex $line 2] ne "-" || [lindex $line 3] ne "-"} { incr timed }
  lappend lines [join $line " "]
}
if {!$timed} { error "no port of the partition is timed" }
set file [open $::env(VIEW_SLACKS) w]
puts $file [join $lines \n]
close $file
puts "[llength $lines] ports, $timed timed, written to $::env(VIEW_SLACKS)"
