# Legalizing into the stage and FIFO regions moves the buffers that repair placed on the long wires
# between the strip and the partitions, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 5
detailed_placement
check_placement
