PROJECT := $(CURDIR)
BANK_SCRIPTS := $(PROJECT)/flow/ecmp_bank

export DESIGN_NAME = ecmp_bank
export DESIGN_NICKNAME = ecmp_bank
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT)/constraints/ecmp_bank/func.sdc
export BANK_SDC = $(SDC_FILE)

# libraries: the first flavour gives flops, clock buffers, taps and ties
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# corners: repair at the slow one, hold at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline from the synthesized area, scan flops swapped in
include $(abspath $(BUILD))/bank/outline.mk
export POST_FLOORPLAN_TCL = $(BANK_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(BANK_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_SCRIPTS)/pdn.tcl

# routing layers of a partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement: timing driven, scan stitched by place after global placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_SCRIPTS)/place.tcl
export POST_RESIZE_TCL = $(BANK_SCRIPTS)/resize.tcl
export TNS_END_PERCENT = 100

# wire estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = $(BANK_SCRIPTS)/wire_rc.tcl

# clock tree: SRAM clocks hung on the register tree, port budgets read again once the tree exists
export PRE_CTS_TCL = $(BANK_SCRIPTS)/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_SCRIPTS)/cts.tcl
# The hold margin is the 6 ps by which flat timing across both levels reads hold in the block worse
# than alone, and 9 ps for the change from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# global route: what setup repair leaves goes to threshold swaps
export POST_GLOBAL_ROUTE_TCL = $(BANK_SCRIPTS)/global_route.tcl

# detailed route: hold checked again on extracted wires, to the margin that flat timing needs
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 6
