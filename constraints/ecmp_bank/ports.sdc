# loads at the partition edge
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# requests, tick and reset from the bank stage
set request_inputs [get_ports {req_* tick rst_n}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# table writes from the bank stage
set table_inputs [get_ports tbl_*]
set_input_delay {*}$outside -max $input_budget $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs

# results, bucket reads and status to the return stage
set bank_outputs [get_ports {res_* rd_* stat_*}]
set_output_delay {*}$outside -max $output_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# scan chains
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
