# The routed base takes on the new netlist ahead of detailed routing: cells and wires that still
# serve stay, and the new cells are placed, repaired and globally routed. The base's cells are held
# first (ECO_HOLD_TCL), so that the placement and repair give places and sizes to the new cells only.
# The flops that the edit adds come without scan links and are stitched once placed.
source $::env(ECO_HOLD_TCL)
eco_hold_cells
update_layout -setup_margin $::env(ROUTED_SETUP_MARGIN) -design_args -case_ports \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] $::env(ECO_NETLIST)
global_route -start_incremental
source $::env(ECO_STITCH_TCL)
global_route -end_incremental
