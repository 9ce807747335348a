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

$(TOP_SYNTH)/dory_ecmp.v $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb \
  $(TOP_BUILD)/%.def doc/images/dory_ecmp_placed.png top-paths top-check top-report: THREADS := $(TOP_THREADS)
# Detailed routing is most of the top's run time, so it takes more threads than the stages before it.
$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb: THREADS := $(TOP_ROUTE_THREADS)

# synthesis
top-synth: $(TOP_SYNTH)/dory_ecmp.v

$(TOP_SYNTH)/dory_ecmp.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(BANK_LIB_SLOW) tools/synth.tcl
	$(call synthesize,dory_ecmp,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(slow_libs) $(BANK_LIB_SLOW), \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF),$(DONT_USE_COMMON),ecmp_bank)
	@cat $(TOP_SYNTH)/counts.txt

# floorplan and placement
TOP_LAYOUT_SCRIPTS := $(addprefix flow/dory_ecmp/,pins.tcl partitions.tcl tapcell.tcl power.tcl regions.tcl \
  crossings.tcl scan_stitch.tcl repair.tcl legalized.tcl wire_rc.tcl config.mk pin_order.txt) flow/common/scan_swap.tcl flow/common/asap7.mk

top-floorplan: $(TOP_BUILD)/2_floorplan.def
top-place: $(TOP_BUILD)/3_place.def

# A new netlist or script starts the flow from its first stage.
$(TOP_RESULTS)/3_place.odb: $(TOP_SYNTH)/dory_ecmp.v $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_LAYOUT_SCRIPTS) $(BANK_LEF)
	rm -rf $(TOP_FLOW)
	$(call top_flow,place)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/3_place.odb

# clock tree, global route and detailed route
.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_BUILD)/4_cts.def
top-grt: $(TOP_BUILD)/5_1_grt.def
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
top_flow = $(call place_and_route,dory_ecmp,flow/dory_ecmp/config.mk,$(TOP_FLOW),$(TOP_SYNTH)/dory_ecmp.v,$(TOP_SDC), \
  DONT_USE_CELLS='$(TOP_DONT_USE)' CTS_ARGS='-sink_clustering_enable -repair_clock_nets $(call cts_skew_bound,30)' \
  POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_TCL) LAYER_PARASITICS_FILE=$(WIRE_ESTIMATES_TCL) \
  $(if $(filter $(1),$(TOP_BUDGET_STAGES)),BANK_BUDGET_VIEWS=1) $(1))

# The flow's own make does not see the hooks, so a stage's results are cleared before it is run again.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/dory_ecmp/partition_clocks.tcl flow/dory_ecmp/cts.tcl flow/dory_ecmp/scan_restitch.tcl flow/dory_ecmp/scan_enable.tcl
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_*
	$(call top_flow,cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/dory_ecmp/channel.tcl $(BANK_BUDGET_LIB_SLOW) $(BANK_BUDGET_LIB_FAST)
	rm -f $(TOP_RESULTS)/5_*
	$(call top_flow,grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(ROUTED_REPAIR_TCL)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(call top_flow,route)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(BANK_GDS) flow/dory_ecmp/final.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(call top_flow,finish)

$(TOP_BUILD)/%.def: $(TOP_RESULTS)/%.odb
	$(call write_def,$<,$@)

# own check of partitions, pins, layers, supplies and scan, on the placed top or a later stage
TOP_CHECK_STAGE ?= 3_place
top-check: $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb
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
top-report: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb
	env LAYOUT_DB=$< LAYOUT_SDC=$(TOP_SDC) PLATFORM_DIR=$(ASAP7) LAYOUT_WIRE_RC=flow/dory_ecmp/wire_rc.tcl \
	  LAYOUT_SLOW_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' LAYOUT_FAST_LIBS='$(fast_libs) $(BANK_LIB_FAST)' \
	  LAYOUT_PARASITICS=$(top_parasitics_$(TOP_REPORT_STAGE)) LAYOUT_REPORT=$(TOP_BUILD)/report_$(TOP_REPORT_STAGE).txt \
	  $(call layout_script,flow/dory_ecmp/stage_report.tcl,$(TOP_BUILD)/report_$(TOP_REPORT_STAGE).log)
	@cat $(TOP_BUILD)/report_$(TOP_REPORT_STAGE).txt

# sign-off of constraints and taps on the placed layout
top-early: $(TOP_BUILD)/3_place.def
	$(SIGNOFF) run signoff/dory_ecmp.toml --early $< --out $(TOP_BUILD)/so_early -D bank_views=$(TOP_BANK_VIEWS)

early: top-early

# picture of the placed top
top-image: doc/images/dory_ecmp_placed.png

# The full picture is drawn at the size that shows cells, then halved and cut to 64 colours.
doc/images/dory_ecmp_placed.png: $(TOP_BUILD)/3_place.def flow/dory_ecmp/image.tcl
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
top-paths: $(TOP_BUILD)/3_place.def
	env LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_SDC=$(TOP_RESULTS)/3_place.sdc ASAP7_DIR=$(ASAP7) \
	  LAYOUT_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' LAYOUT_REPORT=$(TOP_BUILD)/place_timing \
	  $(call layout_script,flow/dory_ecmp/paths.tcl,$(TOP_BUILD)/place_timing.log)
	@grep -E "^(tns|wns|worst)" $(TOP_BUILD)/place_timing.log

# equivalence of the latest placed or routed netlist with the RTL, the partition a black box proved on its own
.PHONY: top-eq
TOP_EQ ?= $(BUILD)/eq/top
TOP_EQ_STAGE ?= $(or $(lastword $(basename $(notdir $(wildcard \
  $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb))))),3_place)
top-eq: $(TOP_RESULTS)/$(TOP_EQ_STAGE).odb $(TOP_SYNTH)/dory_ecmp.v
	$(call prove_layout,dory_ecmp,$(TOP_EQ),$<,$(TOP_RTL),$(TOP_SYNTH),$(slow_libs),clk hclk,ecmp_bank,scan_en,scan_out)

# bump feed points for the sign-off drop analysis, written from the floorplan's power grid and committed
# Each rail has a bump on a 40 um grid, and a bump pad is taken as 16 um square.
.PHONY: top-bumps
BUMP_PITCH_UM := 40
BUMP_PAD_UM := 16
top-bumps: $(TOP_RESULTS)/2_floorplan.odb scripts/bump_sources.tcl
	env LAYOUT_DB=$< BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_PAD=$(BUMP_PAD_UM) BUMP_TOML=signoff/dory_ecmp.bumps.toml \
	  $(call layout_script,scripts/bump_sources.tcl,$(TOP_BUILD)/bumps.log)
	@tail -2 $(TOP_BUILD)/bumps.log
