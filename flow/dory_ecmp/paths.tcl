foreach lib $::env(LAYOUT_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(ASAP7_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# worst endpoints, then the worst path of each of the worst modules
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end > $::env(LAYOUT_REPORT).endpoints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pin} -digits 1 > $::env(LAYOUT_REPORT).paths
report_checks -path_delay min -group_path_count 10 -format end > $::env(LAYOUT_REPORT).hold
