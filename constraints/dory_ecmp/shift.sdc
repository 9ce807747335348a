set core_period 5000
set fabric_period 5000
source constraints/dory_ecmp/clocks.sdc

# scan shift holds the enable and the test mode high for the whole mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# the tester keeps both resets released while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# core ports
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains_in scan_in[$chain]
  lappend core_chains_out scan_out[$chain]
}
set core_in [get_ports [concat {req_valid[*] req_key[*] req_group[*] res_ready down_valid down_next_hop[*] scan_en scan_mode} $core_chains_in]]
set core_out [get_ports [concat {req_ready res_valid[*] res_next_hop[*] res_moved[*] res_new_flow[*]} $core_chains_out]]
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# fabric ports
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready scan_in[39]}]
set fabric_out [get_ports {hreadyout hresp hrdata[*] scan_out[39]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 2000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

source constraints/dory_ecmp/crossings.sdc
source constraints/dory_ecmp/derates.sdc
