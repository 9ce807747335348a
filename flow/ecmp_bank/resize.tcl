# Setup is repaired once the scan chains are in, so that placement ends near the clock that the tree
# and routing must keep.
source flow/ecmp_bank/repair.tcl
repair_setup_then_swap
