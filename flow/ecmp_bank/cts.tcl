# Port budgets count from the mean clock arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
repair_timing_helper
detailed_placement
