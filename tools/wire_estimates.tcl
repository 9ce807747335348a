# wire estimates at every stage from the extraction rules, which the platform's per-layer values
# left half again heavier on the long clock nets than their extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
