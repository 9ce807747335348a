set core_period 709
set fabric_period 2000
source constraints/dory_ecmp/clocks.sdc

# scan_mode only bypasses the reset synchronizers for test, so mission mode holds it low
set_case_analysis 0 [get_ports scan_mode]

# The tester drives scan_en only in test, so mission mode holds it low. Its tree into the eight
# partitions is timed in shift mode, where the budget is 2.0 ns.
set_case_analysis 0 [get_ports scan_en]

source constraints/dory_ecmp/boundary.sdc

source /opt/signoff/sdc.tcl
# The budgets count from the mean arrival at the block's own registers. A flat reading of both levels
# names the reference registers that the top alone gives, since the partitions' registers would
# otherwise move that mean.
if {[info exists ::block_reference(core_clk)]} {
  set core_outside [list -clock core_clk -reference_pin [get_pins $::block_reference(core_clk)]]
  set fabric_outside [list -clock fabric_clk -reference_pin [get_pins $::block_reference(fabric_clk)]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set fabric_outside [at_mean_arrival fabric_clk]
}

# request
set request_in [get_ports {req_valid[*] req_key[*] req_group[*]}]
set_input_delay {*}$core_outside -max 285 $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max 320 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# result
set result_out [get_ports {res_valid[*] res_next_hop[*] res_moved[*] res_new_flow[*]}]
set_output_delay {*}$core_outside -max 320 $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max 285 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# next-hop-down events
set event_in [get_ports {down_valid down_next_hop[*]}]
set_input_delay {*}$core_outside -max 390 $event_in
set_input_delay {*}$core_outside -min 0 $event_in

# ahb-lite slave
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1000 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# scan, with chain 39 on the fabric clock
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains_in scan_in[$chain]
  lappend core_chains_out scan_out[$chain]
}
set scan_core_in [get_ports [concat scan_en scan_mode $core_chains_in]]
set scan_core_out [get_ports $core_chains_out]
set_input_delay {*}$core_outside -max 285 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 320 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$fabric_outside -max 285 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_outside -max 320 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[39]}]

# The scan outputs are sampled by the tester in shift mode only. In mission mode they carry the last
# register of each chain to a pin that nothing reads, over up to 450 um from the south row.
set_false_path -to [get_ports {scan_out[*]}]

# The scan inputs reach only the scan-data pins of each chain's first register, which mission mode never
# selects with scan_en held low. The path to the south row's chains crosses the die. Hold stays timed,
# since shift mode asks the same minimum delay of these inputs and layout repairs hold in this mode only.
set_false_path -setup -from [get_ports {scan_in[*]}]

source constraints/dory_ecmp/resets.sdc
source constraints/dory_ecmp/crossings.sdc
source constraints/dory_ecmp/derates.sdc
