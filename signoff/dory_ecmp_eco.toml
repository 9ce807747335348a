# Sign-off of the top as an ECO: the top's own configuration, with its limits unchanged, and the
# comparison with the base's routed database that the ECO starts from, with the ECO's own targets.
# make signoff runs this configuration for the top while TOP_ECO is 1.
include = ["signoff/dory_ecmp.toml"]

# The start is the base (the release RTL laid out by the whole flow) as routed, before fill, which is
# the database that the ECO's route stage takes on the new netlist. It is given as DEF, since the
# sign-off command's OpenROAD cannot read the layout program's databases.
[frozen]
start = "build/top_base/5_2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed (placement): the ten cells of the base that the new netlist no longer uses
  "_065699_", "_065700_", "_075939_", "_075979_", "_075980_", "_075981_", "_081477_", "_088657_",
  "rebuffer11548", "rebuffer31641",
  # added (clock_tree): the registers that the edit adds, the five bits of bank 0's read wait count and
  # the bridge's cut flag, which are new sinks of the clock tree
  "g_queue*0*.u_queue.g_read_wait.read_wait*",
  "u_bridge.cut$_SDFF_PP0_",
]
reason = "The edit replaces ten cells of the base by 55 new ones, among them six registers, which join the leaves of the clock tree nearest to them; every other cell of the base is held in place and size while the new netlist is placed, routed and repaired."

# The ECO's own targets, from what it is meant to change: no cell of the base moves or changes size,
# only the ten cells that the new netlist drops go, and the cells that come are the edit's 55 with the
# buffers and gates that their repair adds, at most about four for each new cell. The router moves
# wires only near the cells that come and go: at most one net in twenty of the base's 88,630.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 4431
