source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The trunk and the tree are routed on the upper layers,
# so they are estimated with M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
