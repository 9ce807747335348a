# Setup is repaired once the scan chains are in, so that placement ends near the clock that the tree
# and routing must keep.
repair_timing_helper -setup
