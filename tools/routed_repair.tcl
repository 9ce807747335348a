set extract [list -ext_model_file $::env(RCX_RULES)]
set options [list -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -design_args -case_ports]

# with ROUTED_EXACT, every net is extracted exactly and rounds of small gains are kept
if {[info exists ::env(ROUTED_EXACT)] && $::env(ROUTED_EXACT)} {
  lappend extract -exact
  lappend options -all_gains
}
repair_routed_timing {*}$options -extract_args $extract
