# End of the ECO's route stage: the routed repair, after which the base's cells, held since the new
# netlist came in (eco_hold.tcl), are free again.
source $::env(ECO_ROUTED_REPAIR_TCL)
eco_free_cells
