export DESIGN_NAME = dory_ecmp
export DESIGN_NICKNAME = dory_ecmp
export PLATFORM = asap7

# libraries and corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_FLOW_LIB_SLOW)
export SDC_FILE = constraints/dory_ecmp/func.sdc
export TOP_SDC = $(SDC_FILE)

# corners: repair at the slow one, hold at both. In the stages that top.mk names, the partition
# enters as its budget views, whose arcs stand at the port budgets, so that the top's repairs meet the
# budgets at every partition pin and not only the partition's own timing (run 54: 28 budget misses
# with the partition's own views); elsewhere as its own views.
BANK_FLOW_LIB_SLOW = $(if $(filter 1,$(BANK_BUDGET_VIEWS)),$(BANK_BUDGET_LIB_SLOW),$(BANK_LIB_SLOW))
BANK_FLOW_LIB_FAST = $(if $(filter 1,$(BANK_BUDGET_VIEWS)),$(BANK_BUDGET_LIB_FAST),$(BANK_LIB_FAST))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_FLOW_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FLOW_LIB_FAST)

# outline
# The height holds the 50 um strip, two partitions, the 12 um middle channel and 8 um at the south edge.
# The strip was planned at about 40 um, but the top's global route then overflowed in it and at the
# middle channel's ends; at 50 um the overflow fell to a third. The width is 1.8 times the height, as the
# outline requires. The four partitions of a row and their three 12 um channels are centered, so the
# rest, about 56 um at each side, holds top logic. The partition's size is read from its abstract.
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BANK_LEF))
export STRIP_HEIGHT = 50
DIE_HEIGHT := $(shell echo $(BANK_SIZE) | awk -v strip=$(STRIP_HEIGHT) '{ printf "%.3f", int((strip + 2 * $$2 + 12 + 8) / 0.27 + 0.999) * 0.27 }')
DIE_WIDTH := $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.3f", int(1.8 * $$1 / 0.432 + 0.999) * 0.432 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_WIDTH) | awk '{ printf "%.3f", $$1 - 1.08 }') $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.3f", $$1 - 1.08 }')

# floorplan
export FOOTPRINT_TCL = flow/dory_ecmp/pins.tcl
export MACRO_PLACEMENT_TCL = flow/dory_ecmp/partitions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/dory_ecmp/tapcell.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = flow/dory_ecmp/power.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/dory_ecmp/regions.tcl
export PRE_GLOBAL_PLACE_TCL = flow/dory_ecmp/crossings.tcl
export POST_GLOBAL_PLACE_TCL = flow/dory_ecmp/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = flow/dory_ecmp/repair.tcl
export POST_DETAIL_PLACE_TCL = flow/dory_ecmp/legalized.tcl

# wire estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = flow/dory_ecmp/wire_rc.tcl

# clock tree: the register tree by the tree builder, the partitions and the bank stages on a trunk of
# their own, port budgets read again once all exist
export PRE_CTS_TCL = flow/dory_ecmp/partition_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/dory_ecmp/cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
# The south stages' own cells are gathered into their fences once the tree is built. Gathered before
# detailed placement, they let the repair after it put inverter pairs into scan links, which the scan
# restitch of the tree stage does not follow.
export PRE_GLOBAL_ROUTE_TCL = flow/dory_ecmp/channel.tcl
# The router's rounds stop as soon as every gcell edge has a free track, whatever is left above the
# layer adjustment's 25% reserve: the first route of run 60 stopped after nine of its thirty rounds at
# 2,581 tracks, and so did that of run 64 with 100 allowed; the incremental routes after the stage's
# repairs stop the same way (2,230 tracks). The route is taken with that overflow, without allowing
# congestion, and the detailed router leaves no violation; the overflow is listed as open. A whole route
# of the repaired netlist at the end of the stage took it to 82 tracks (runs 64 and 68), but it moved the
# clock nets' routes too, and the eight result-valid port registers then came 36.5 ps before the mean of
# the port registers at the fast corner, against 35.45 ps (run 68).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# detailed route: timing, hold and slew repaired again on extracted wires. Sign-off read hold at the fast
# corner 10.3 ps (run 28) and 12.8 ps (run 43) below the repair's own figure, since it picks the
# reference register of the port budgets for that corner alone, so the margin is above both. It is also
# more than the 6 ps by which flat timing reads a partition's port registers worse than their view.
export ROUTED_HOLD_MARGIN = 16
# Sign-off read setup 4.7 ps (run 37), 12.9 ps (run 33) and 19.6 ps (run 57, a queue-to-stage path
# of bank 4 at -4.2 ps against the repair's +15.4 ps) below the repair's own figure on the same routed
# top, so the repair aims above zero by more than any of them: at 25 ps sign-off read +4.3 ps (run 58),
# at 30 ps +14.4 ps (run 59).
export ROUTED_SETUP_MARGIN = 30
# Run 47's repair stopped at +10.5 ps, its later rounds undone, and sign-off read -0.13 ps. Extracting
# every net exactly and keeping rounds of small gains took the same routed top to +15.7 ps in the
# repair and +8.5 ps in sign-off (run 48).
export ROUTED_EXACT = 1

# final layout, with the partition's own GDS merged in
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = flow/dory_ecmp/final.tcl
