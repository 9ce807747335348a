# The routed base takes on the new netlist ahead of detailed routing: cells and wires that still
# serve stay, and the new cells are placed, repaired and globally routed. The scan-enable tree is
# held with dont_touch and the new flops join its leaves, so its nets are freed for the edit alone.
set scan_tree {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
    lappend scan_tree $net
  }
}
update_layout -setup_margin $::env(ROUTED_SETUP_MARGIN) -design_args -case_ports \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] $::env(ECO_NETLIST)
foreach net $scan_tree { $net setDoNotTouch 1 }
