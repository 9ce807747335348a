TOP_BUILD := $(BUILD)/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_FLOW := $(TOP_BUILD)/flow
TOP_RESULTS := $(call flow_results,dory_ecmp,$(TOP_FLOW))
TOP_THREADS := 4
TOP_ROUTE_THREADS := 8

.PHONY: top top-synth top-floorplan top-place top-check top-check-bad top-paths top-early top-image top-clean

top: top-place top-check top-image

# partition abstract: the placed LEF and one Liberty file a corner
TOP_BANK_VIEWS ?= $(BANK_VIEWS)
export BANK_LEF := $(TOP_BANK_VIEWS)/ecmp_bank.lef
export BANK_LIB_SLOW := $(TOP_BANK_VIEWS)/ecmp_bank_slow.lib
export BANK_LIB_FAST := $(TOP_BANK_VIEWS)/ecmp_bank_fast.lib
# The layout closes against the partition's port budgets: its timing views with the arcs at the budgets.
export BANK_BUDGET_LIB_SLOW := $(TOP_BANK_VIEWS)/ecmp_bank_slow_budget.lib
export BANK_BUDGET_LIB_FAST := $(TOP_BANK_VIEWS)/ecmp_bank_fast_budget.lib
export BANK_VIEWS_DIR := $(abspath $(TOP_BANK_VIEWS))
export BANK_GDS := $(abspath $(TOP_BANK_VIEWS))/ecmp_bank.gds

# sources, the package first; the partition is a black box bound to its Liberty
TOP_RTL := rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  $(sort $(wildcard rtl/dory_*.sv)) rtl/ecmp_bank.sv
TOP_SDC := constraints/dory_ecmp/func.sdc
TOP_SDC_PARTS := $(filter-out $(TOP_SDC) constraints/dory_ecmp/shift.sdc,$(wildcard constraints/dory_ecmp/*.sdc))

# ECO (TOP_ECO = 1): the release RTL is rebuilt from rtl/ and the reversed patch below, laid out by the
# whole flow as the base, and the current netlist then takes the place of the base's in the base's
# routed database, ahead of detailed routing. TOP_ECO = 0 lays the current RTL out from the start.
TOP_ECO ?= 1
TOP_ECO_PATCH := flow/dory_ecmp/eco/rtl.patch
TOP_ECO_BUILD := $(TOP_BUILD)/eco
TOP_BASE_BUILD := $(BUILD)/top_base
TOP_BASE_SYNTH := $(TOP_BASE_BUILD)/synth
TOP_BASE_FLOW := $(TOP_BASE_BUILD)/flow
TOP_BASE_RESULTS := $(call flow_results,dory_ecmp,$(TOP_BASE_FLOW))
TOP_BASE_RTL := $(patsubst rtl/%,$(TOP_BASE_BUILD)/rtl/%,$(TOP_RTL))
# the stages ahead of detailed routing, which an ECO takes from its base
TOP_STAGE_BUILD := $(if $(filter 1,$(TOP_ECO)),$(TOP_BASE_BUILD),$(TOP_BUILD))
TOP_STAGE_RESULTS := $(if $(filter 1,$(TOP_ECO)),$(TOP_BASE_RESULTS),$(TOP_RESULTS))
# the number of flops that the edit adds (bank 0's read wait count and the bridge's cut flag)
TOP_ECO_NEW_FLOP_COUNT := 6
# The top's sign-off: an ECO has its own configuration, which compares the layout with its base's.
TOP_SIGNOFF_NAME := $(if $(filter 1,$(TOP_ECO)),dory_ecmp_eco,dory_ecmp)
TOP_SIGNOFF_STEPS := $(if $(filter 1,$(TOP_ECO)),top-eco-start)

$(TOP_SYNTH)/dory_ecmp.v $(TOP_BASE_SYNTH)/dory_ecmp.v $(TOP_ECO_BUILD)/scan.map $(TOP_ECO_BUILD)/dory_ecmp.v \
  $(foreach results,$(TOP_RESULTS) $(TOP_BASE_RESULTS),$(addprefix $(results)/,3_place.odb 4_cts.odb 5_1_grt.odb)) \
  $(TOP_BUILD)/%.def $(TOP_BASE_BUILD)/%.def doc/images/dory_ecmp_placed.png top-paths top-check top-report: \
  THREADS := $(TOP_THREADS)
# Detailed routing is most of the top's run time, so it takes more threads than the stages before it.
$(TOP_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb: THREADS := $(TOP_ROUTE_THREADS)

# synthesis
top-synth: $(TOP_SYNTH)/dory_ecmp.v

$(TOP_SYNTH)/dory_ecmp.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(BANK_LIB_SLOW) tools/synth.tcl
	$(call synthesize,dory_ecmp,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(slow_libs) $(BANK_LIB_SLOW), \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF),$(DONT_USE_COMMON),ecmp_bank)
	@cat $(TOP_SYNTH)/counts.txt

# floorplan and placement
TOP_LAYOUT_SCRIPTS := $(addprefix flow/dory_ecmp/,pins.tcl partitions.tcl tapcell.tcl power.tcl regions.tcl \
  crossings.tcl scan_stitch.tcl repair.tcl legalized.tcl wire_rc.tcl config.mk pin_order.txt) flow/common/scan_swap.tcl flow/common/asap7.mk

top-floorplan: $(TOP_STAGE_BUILD)/2_floorplan.def
top-place: $(TOP_STAGE_BUILD)/3_place.def

# clock tree, global route and detailed route
.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_STAGE_BUILD)/4_cts.def
top-grt: $(TOP_STAGE_BUILD)/5_1_grt.def
top-route: $(TOP_BUILD)/5_route.def
top-final: $(TOP_BUILD)/6_final.def

# Nearly every register of the top is behind a clock gate. Gates of the smallest size gave their
# branches 100 ps and more over the rest of the tree, so the top lets layout size them.
TOP_DONT_USE := $(filter-out ICG*,$(FLOW_DONT_USE))
# The tree is held to 30 ps of skew, and timing is repaired once more on the routed wires. The stages
# named in TOP_BUDGET_STAGES close against the partition's budget views, from global route on. Placed on
# them too (run 55), the top met every budget but its placement and clock trees moved, and flat skew
# rose to 133.4 ps; from the tree stage on (run 56), its repair left routed setup at -81 ps. Placement
# and tree on the partition's own views, as in run 54, and the repairs from global route on against
# the budgets left no budget miss (run 57).
TOP_BUDGET_STAGES ?= grt route finish
# the hook after detailed routing: the routed repair, which the ECO's route stage wraps
TOP_POST_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
# $(call top_flow,STAGE[,PREFIX[,MORE]]) runs a stage of the flow of TOP (default) or TOP_BASE
top_flow = $(call place_and_route,dory_ecmp,flow/dory_ecmp/config.mk,$($(or $(2),TOP)_FLOW), \
  $($(or $(2),TOP)_SYNTH)/dory_ecmp.v,$(TOP_SDC), \
  DONT_USE_CELLS='$(TOP_DONT_USE)' CTS_ARGS='-sink_clustering_enable -repair_clock_nets $(call cts_skew_bound,30)' \
  POST_DETAIL_ROUTE_TCL=$(TOP_POST_ROUTE_TCL) LAYER_PARASITICS_FILE=$(WIRE_ESTIMATES_TCL) \
  $(if $(filter $(1),$(TOP_BUDGET_STAGES)),BANK_BUDGET_VIEWS=1) $(3) $(1))

# The flow's own make does not see the hooks, so a stage's results are cleared before it is run again.
# A new netlist or script starts the flow from its first stage.
define top_stages
$$($(1)_RESULTS)/3_place.odb: $$($(1)_SYNTH)/dory_ecmp.v $$(TOP_SDC) $$(TOP_SDC_PARTS) $$(TOP_LAYOUT_SCRIPTS) $$(BANK_LEF)
	rm -rf $$($(1)_FLOW)
	$$(call top_flow,place,$(1))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/3_place.odb

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/dory_ecmp/partition_clocks.tcl flow/dory_ecmp/cts.tcl \
    flow/dory_ecmp/scan_restitch.tcl flow/dory_ecmp/scan_enable.tcl
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_*
	$$(call top_flow,cts,$(1))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb flow/dory_ecmp/channel.tcl $$(BANK_BUDGET_LIB_SLOW) $$(BANK_BUDGET_LIB_FAST)
	rm -f $$($(1)_RESULTS)/5_*
	$$(call top_flow,grt,$(1))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(ROUTED_REPAIR_TCL)
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$(call top_flow,route,$(1))

$$($(1)_BUILD)/%.def: $$($(1)_RESULTS)/%.odb
	$$(call write_def,$$<,$$@)
endef

ifeq ($(TOP_ECO),1)
# the base: release RTL, synthesis and the whole flow to the routed database
$(TOP_BASE_BUILD)/rtl/patched: $(TOP_RTL) $(TOP_ECO_PATCH)
	rm -rf $(TOP_BASE_BUILD)/rtl && mkdir -p $(TOP_BASE_BUILD)/rtl
	cp $(TOP_RTL) $(TOP_BASE_BUILD)/rtl
	patch -R -p2 -d $(TOP_BASE_BUILD)/rtl < $(TOP_ECO_PATCH) > $(TOP_BASE_BUILD)/rtl/patch.log
	touch $@

$(TOP_BASE_SYNTH)/dory_ecmp.v: $(TOP_BASE_BUILD)/rtl/patched $(TOP_SDC) $(TOP_SDC_PARTS) $(BANK_LIB_SLOW) tools/synth.tcl
	$(call synthesize,dory_ecmp,$(TOP_BASE_SYNTH),$(TOP_BASE_RTL),$(TOP_SDC),$(slow_libs) $(BANK_LIB_SLOW), \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF),$(DONT_USE_COMMON),ecmp_bank)
	@cat $(TOP_BASE_SYNTH)/counts.txt

$(eval $(call top_stages,TOP_BASE))

# the current netlist with the base's register kinds and scan links, its new flops put into chains
$(TOP_ECO_BUILD)/scan.map: $(TOP_BASE_RESULTS)/5_route.odb flow/dory_ecmp/eco_scan_map.tcl
	mkdir -p $(TOP_ECO_BUILD)
	env ECO_BASE_DB=$(TOP_BASE_RESULTS)/5_2_route.odb ECO_SCAN_MAP=$@ \
	  $(call layout_script,flow/dory_ecmp/eco_scan_map.tcl,$(TOP_ECO_BUILD)/scan_map.log)

$(TOP_ECO_BUILD)/dory_ecmp.v: $(TOP_SYNTH)/dory_ecmp.v $(TOP_ECO_BUILD)/scan.map flow/dory_ecmp/eco_netlist.tcl \
    flow/common/scan_swap.tcl
	env ECO_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF)' ECO_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' \
	  ECO_NETLIST=$< ECO_SCAN_SWAP=flow/common/scan_swap.tcl ECO_SCAN_MAP=$(TOP_ECO_BUILD)/scan.map \
	  ECO_NEW_FLOP_COUNT=$(TOP_ECO_NEW_FLOP_COUNT) ECO_OUT=$@ \
	  $(call layout_script,flow/dory_ecmp/eco_netlist.tcl,$(TOP_ECO_BUILD)/netlist.log)
	@grep "^eco netlist" $(TOP_ECO_BUILD)/netlist.log

# The base's routed database, before fill, stands as the global route of the ECO's route stage, whose
# hook brings the netlist in before detailed routing and the routed repair. The base's cells are held
# in place and size from before the netlist comes in until the routed repair is done.
$(TOP_RESULTS)/5_route.odb: $(TOP_ECO_BUILD)/dory_ecmp.v $(TOP_BASE_RESULTS)/5_route.odb $(ECO_LAYOUT_TCL) \
    flow/dory_ecmp/eco_stitch.tcl flow/dory_ecmp/eco_hold.tcl flow/dory_ecmp/eco_route_end.tcl $(ROUTED_REPAIR_TCL)
	rm -rf $(TOP_FLOW) && mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_BASE_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.odb
	cp -p $(TOP_BASE_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call top_flow,route,TOP,PRE_DETAIL_ROUTE_TCL=$(ECO_LAYOUT_TCL) ECO_NETLIST=$(abspath $<) \
	  ECO_STITCH_TCL=$(abspath flow/dory_ecmp/eco_stitch.tcl) ECO_HOLD_TCL=$(abspath flow/dory_ecmp/eco_hold.tcl) \
	  ECO_ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
	  -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc)
# private: the base's stages, if this target remakes them, keep the plain routed repair
$(TOP_RESULTS)/5_route.odb: private TOP_POST_ROUTE_TCL = $(abspath flow/dory_ecmp/eco_route_end.tcl)

# The ECO's sign-off compares the final layout with the base's routed database, as DEF.
.PHONY: top-eco-start
top-eco-start: $(TOP_BASE_BUILD)/5_2_route.def
$(TOP_BASE_RESULTS)/5_2_route.odb: $(TOP_BASE_RESULTS)/5_route.odb

$(TOP_BUILD)/%.def: $(TOP_RESULTS)/%.odb
	$(call write_def,$<,$@)
else
$(eval $(call top_stages,TOP))
endif

# regenerates the patch from the release commit
.PHONY: top-eco-patch
top-eco-patch:
	{ head -2 $(TOP_ECO_PATCH); git diff a581df2 -- rtl/; } > $(TOP_ECO_PATCH).new
	mv $(TOP_ECO_PATCH).new $(TOP_ECO_PATCH)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(BANK_GDS) flow/dory_ecmp/final.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(call top_flow,finish,TOP,-o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc)

# own check of partitions, pins, layers, supplies and scan, on the placed top or a later stage
# An ECO's stages ahead of detailed routing are its base's, so there the check reads the final layout.
TOP_CHECK_STAGE ?= $(if $(filter 1,$(TOP_ECO)),6_final,3_place)
# $(call top_stage_db,STAGE): a stage's database, from the base for an ECO's stages ahead of routing
top_stage_db = $(if $(filter 5_route 6_%,$(1)),$(TOP_RESULTS),$(TOP_STAGE_RESULTS))/$(1).odb
top-check: $(call top_stage_db,$(TOP_CHECK_STAGE))
	env LAYOUT_DB=$< FLOW_CONFIG=flow/dory_ecmp/config.mk \
	  $(call layout_script,scripts/check_floorplan_top.tcl,$(TOP_BUILD)/check_floorplan_top.log)
	@tail -3 $(TOP_BUILD)/check_floorplan_top.log

# the check must fail on a layout that breaks its rules
TOP_BAD_CASE := tests/cases/check_floorplan_top_bad
top-check-bad:
	mkdir -p $(TOP_BUILD)
	env LAYOUT_DEF=$(TOP_BAD_CASE)/layout.def FLOW_CONFIG=$(TOP_BAD_CASE)/config.mk \
	  LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(TOP_BAD_CASE)/ecmp_bank.lef' \
	  $(LAYOUT_SHELL) scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_floorplan_top_bad.log 2>&1; \
	  test $$? -ne 0 && grep -q "CHECK FAILED" $(TOP_BUILD)/check_floorplan_top_bad.log
	@grep -c ^FAIL $(TOP_BUILD)/check_floorplan_top_bad.log

# slack and cells of a stage at both corners, and its clock latencies: the top's flops, the partition
# clock pins and the flat figures with the partitions' own insertion added
.PHONY: top-report
TOP_REPORT_STAGE ?= 4_cts
top_parasitics_4_cts := placement
top_parasitics_5_1_grt := global_routing
top_parasitics_5_route := global_routing
top-report: $(TOP_STAGE_RESULTS)/$(TOP_REPORT_STAGE).odb
	env LAYOUT_DB=$< LAYOUT_SDC=$(TOP_SDC) PLATFORM_DIR=$(ASAP7) LAYOUT_WIRE_RC=flow/dory_ecmp/wire_rc.tcl \
	  LAYOUT_SLOW_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' LAYOUT_FAST_LIBS='$(fast_libs) $(BANK_LIB_FAST)' \
	  LAYOUT_PARASITICS=$(top_parasitics_$(TOP_REPORT_STAGE)) LAYOUT_REPORT=$(TOP_BUILD)/report_$(TOP_REPORT_STAGE).txt \
	  $(call layout_script,flow/dory_ecmp/stage_report.tcl,$(TOP_BUILD)/report_$(TOP_REPORT_STAGE).log)
	@cat $(TOP_BUILD)/report_$(TOP_REPORT_STAGE).txt

# sign-off of constraints and taps on the placed layout
top-early: $(TOP_STAGE_BUILD)/3_place.def
	$(SIGNOFF) run signoff/dory_ecmp.toml --early $< --out $(TOP_BUILD)/so_early -D bank_views=$(TOP_BANK_VIEWS)

early: top-early

# picture of the placed top
top-image: doc/images/dory_ecmp_placed.png

# The full picture is drawn at the size that shows cells, then halved and cut to 64 colours.
doc/images/dory_ecmp_placed.png: $(TOP_STAGE_BUILD)/3_place.def flow/dory_ecmp/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP_BUILD)/placed_full.png \
	  LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF)' \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/dory_ecmp/image.tcl > $(TOP_BUILD)/image.log 2>&1
	magick $(TOP_BUILD)/placed_full.png -resize 50% -colors 64 $@

# picture of the routed top, its signal wires included, drawn as the placed one
.PHONY: top-routed-image
top-routed-image: doc/images/dory_ecmp_routed.png

doc/images/dory_ecmp_routed.png: $(TOP_BUILD)/6_final.def flow/dory_ecmp/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP_BUILD)/routed_full.png \
	  LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF)' \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/dory_ecmp/image.tcl > $(TOP_BUILD)/routed_image.log 2>&1
	magick $(TOP_BUILD)/routed_full.png -resize 50% -colors 64 $@

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_FLOW)

# worst paths of the placed top at the slow corner
top-paths: $(TOP_STAGE_BUILD)/3_place.def
	env LAYOUT_DB=$(TOP_STAGE_RESULTS)/3_place.odb LAYOUT_SDC=$(TOP_STAGE_RESULTS)/3_place.sdc ASAP7_DIR=$(ASAP7) \
	  LAYOUT_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' LAYOUT_REPORT=$(TOP_BUILD)/place_timing \
	  $(call layout_script,flow/dory_ecmp/paths.tcl,$(TOP_BUILD)/place_timing.log)
	@grep -E "^(tns|wns|worst)" $(TOP_BUILD)/place_timing.log

# equivalence of the latest placed or routed netlist with the RTL, the partition a black box proved on its own
.PHONY: top-eq
TOP_EQ ?= $(BUILD)/eq/top
# An ECO's own database starts at detailed routing, so there the check reads the final layout.
TOP_EQ_STAGE ?= $(if $(filter 1,$(TOP_ECO)),6_final,$(or $(lastword $(basename $(notdir $(wildcard \
  $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb))))),3_place))
top-eq: $(TOP_RESULTS)/$(TOP_EQ_STAGE).odb $(TOP_SYNTH)/dory_ecmp.v
	$(call prove_layout,dory_ecmp,$(TOP_EQ),$<,$(TOP_RTL),$(TOP_SYNTH),$(slow_libs),clk hclk,ecmp_bank,scan_en,scan_out)

# bump feed points for the sign-off drop analysis, written from the floorplan's power grid and committed
# Each rail has a bump on a 40 um grid, and a bump pad is taken as 16 um square.
.PHONY: top-bumps
BUMP_PITCH_UM := 40
BUMP_PAD_UM := 16
top-bumps: $(TOP_STAGE_RESULTS)/2_floorplan.odb scripts/bump_sources.tcl
	env LAYOUT_DB=$< BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_PAD=$(BUMP_PAD_UM) BUMP_TOML=signoff/dory_ecmp.bumps.toml \
	  $(call layout_script,scripts/bump_sources.tcl,$(TOP_BUILD)/bumps.log)
	@tail -2 $(TOP_BUILD)/bumps.log
