include flow/common/asap7.mk

BANK_BUILD := $(BUILD)/bank
BANK_SYNTH := $(BANK_BUILD)/synth
BANK_FLOW := $(BANK_BUILD)/flow
BANK_RESULTS := $(call flow_results,ecmp_bank,$(BANK_FLOW))
SDC_HELPER_DIR := /opt/signoff

.PHONY: bank bank-synth bank-floorplan bank-place bank-check bank-check-bad bank-early bank-image bank-routed-image bank-clean

bank: bank-final bank-check bank-views bank-image bank-routed-image

# sources, the package first
BANK_RTL := rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv rtl/sram_1r1w_128x64.sv rtl/sram_1rw_256x128.sv \
  $(sort $(wildcard rtl/ecmp_bank*.sv))
BANK_SDC := constraints/ecmp_bank/func.sdc
BANK_SDC_PARTS := constraints/ecmp_bank/clock.sdc constraints/ecmp_bank/ports.sdc

# synthesis
bank-synth: $(BANK_SYNTH)/ecmp_bank.v

$(BANK_SYNTH)/ecmp_bank.v: $(BANK_RTL) $(BANK_SDC) $(BANK_SDC_PARTS) tools/synth.tcl
	$(call synthesize,ecmp_bank,$(BANK_SYNTH),$(BANK_RTL),$(BANK_SDC),$(slow_libs) $(sram_libs), \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(sram_lefs),$(DONT_USE_NO_ASYNC),)
	@cat $(BANK_SYNTH)/counts.txt

# floorplan and placement
BANK_REPORT_SCRIPTS := flow/ecmp_bank/views.tcl flow/ecmp_bank/cell_counts.tcl flow/ecmp_bank/routed_image.tcl \
  flow/common/write_def.tcl flow/common/save_image.tcl
BANK_LAYOUT_SCRIPTS := $(filter-out $(BANK_REPORT_SCRIPTS),$(wildcard flow/ecmp_bank/*.tcl flow/common/*.tcl)) flow/ecmp_bank/config.mk \
  flow/common/asap7.mk

bank-floorplan: $(BANK_BUILD)/2_floorplan.def
bank-place: $(BANK_BUILD)/3_place.def

# A new netlist or script starts the flow from its first stage.
# The tree is held to 30 ps of skew, and timing is repaired once more on the routed wires.
bank_flow = $(call place_and_route,ecmp_bank,flow/ecmp_bank/config.mk,$(BANK_FLOW),$(BANK_SYNTH)/ecmp_bank.v,$(BANK_SDC), \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CTS_ARGS='-sink_clustering_enable -repair_clock_nets $(call cts_skew_bound,30)' \
  POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_TCL) $(1))

$(BANK_RESULTS)/3_place.odb: $(BANK_SYNTH)/ecmp_bank.v $(BANK_BUILD)/outline.mk $(BANK_SDC) $(BANK_SDC_PARTS) $(BANK_LAYOUT_SCRIPTS) \
    tools/routed_repair.tcl
	rm -rf $(BANK_FLOW)
	$(call bank_flow,place)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/3_place.odb

# clock tree, global route, detailed route and the final layout with its GDS
.PHONY: bank-cts bank-grt bank-route bank-final
bank-cts: $(BANK_BUILD)/4_cts.def
bank-grt: $(BANK_BUILD)/5_1_grt.def
bank-route: $(BANK_BUILD)/5_route.def
bank-final: $(BANK_BUILD)/6_final.def

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb
	$(call bank_flow,cts)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb
	$(call bank_flow,grt)

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(call bank_flow,route)

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(call bank_flow,finish)

$(BANK_BUILD)/%.def: $(BANK_RESULTS)/%.odb
	$(call write_def,$<,$@)

# own check of floorplan, pins and scan
bank-check: $(BANK_BUILD)/3_place.def
	env LAYOUT_DB=$(BANK_RESULTS)/3_place.odb FLOW_CONFIG=flow/ecmp_bank/config.mk \
	  $(call layout_script,scripts/check_floorplan.tcl,$(BANK_BUILD)/check_floorplan.log)
	@tail -3 $(BANK_BUILD)/check_floorplan.log

# sign-off of constraints and taps on the placed layout
bank-early: $(BANK_BUILD)/3_place.def
	signoff run signoff/ecmp_bank.toml --early $< --out $(BANK_BUILD)/so_early

early: bank-early

# picture of the placed partition
bank-image: doc/images/ecmp_bank_placed.png

doc/images/ecmp_bank_placed.png: $(BANK_BUILD)/3_place.def
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(sram_lefs)' \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/save_image.tcl > $(BANK_BUILD)/image.log 2>&1

# picture of the routed partition
bank-routed-image: doc/images/ecmp_bank_routed.png

doc/images/ecmp_bank_routed.png: $(BANK_BUILD)/6_final.def flow/ecmp_bank/routed_image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(sram_lefs)' \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/ecmp_bank/routed_image.tcl > $(BANK_BUILD)/routed_image.log 2>&1

bank-clean:
	rm -rf $(BANK_BUILD)

# The outline follows the synthesized area (macros and cells, flops at their scan size) at 62% of the
# core. The height is that of the flowlet stack, four 33.6 um macros with row gaps and halos; the width
# follows from the area, and the bucket pairs and the flowlet logic share what the macros leave.
$(BANK_BUILD)/outline.mk: $(BANK_SYNTH)/ecmp_bank.v
	awk -v util=0.62 -v scan=0.0729 -v height=139.32 -v margin=0.54 -v least=117.72 \
	  '/^area/ {area = $$2} /^registers/ {flops = $$2} \
	  END { width = (area + flops * scan) / util / height; width = 1.08 * int(width / 1.08 + 0.999); \
	        if (width < least) width = least; \
	        printf "export CORE_AREA = %.3f %.3f %.3f %.3f\n", margin, margin, margin + width, margin + height; \
	        printf "export DIE_AREA = 0 0 %.3f %.3f\n", width + 2 * margin, height + 2 * margin }' \
	  $(BANK_SYNTH)/counts.txt > $@
	cat $@

# the floorplan check must fail on a layout that breaks every rule
bank-check-bad:
	env LAYOUT_DEF=tests/cases/check_floorplan_bad/layout.def FLOW_CONFIG=tests/cases/check_floorplan_bad/config.mk \
	  LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(sram_lefs)' \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BANK_BUILD)/check_floorplan_bad.log 2>&1; \
	  test $$? -ne 0 && grep -q "CHECK FAILED" $(BANK_BUILD)/check_floorplan_bad.log
	@grep -c ^FAIL $(BANK_BUILD)/check_floorplan_bad.log

# Partition views for the top: the abstract and one timing model a corner, each corner in a session of
# its own, from the latest stage (BANK_VIEW_STAGE=3_place or 4_cts for an earlier one). The model is
# written from the constraints without the driving cell, which it would count into every arc.
BANK_VIEWS := $(BANK_BUILD)/views
BANK_VIEW_STAGE ?= 6_final
BANK_VIEW_CORNERS := slow fast typical
BANK_VIEW_FILES := $(BANK_VIEWS)/ecmp_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/ecmp_bank_$(corner).lib)
view_parasitics_3_place := placement
view_parasitics_4_cts := placement
view_parasitics_5_1_grt := global_routing
view_parasitics_5_route := extracted
view_parasitics_6_final := extracted
view_libs_slow = $(slow_libs) $(sram_libs)
view_libs_fast = $(fast_libs) $(sram_libs)
view_libs_typical = $(typical_libs) $(sram_libs)

.PHONY: bank-views
bank-views: $(BANK_VIEWS)/$(BANK_VIEW_STAGE).done $(BANK_VIEWS)/ecmp_bank.gds $(BANK_VIEWS)/ecmp_bank.v
	@cat $(BANK_VIEWS)/latency_*.txt

# the final layout and netlist beside the views, for the top's GDS and flat timing
$(BANK_VIEWS)/ecmp_bank.gds: $(BANK_RESULTS)/6_final.odb
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_RESULTS)/6_final.gds $@

$(BANK_VIEWS)/ecmp_bank.v: $(BANK_RESULTS)/6_final.odb
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_RESULTS)/6_final.v $@

$(BANK_VIEWS)/ecmp_bank_views.sdc: $(BANK_SDC) $(BANK_SDC_PARTS)
	mkdir -p $(BANK_VIEWS)
	sed '/^set_driving_cell/d' $(BANK_SDC) > $@

$(BANK_VIEWS)/$(BANK_VIEW_STAGE).done: $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb $(BANK_VIEWS)/ecmp_bank_views.sdc \
    flow/ecmp_bank/views.tcl flow/ecmp_bank/wire_rc.tcl
	rm -f $(BANK_VIEWS)/*.done
	$(foreach corner,$(BANK_VIEW_CORNERS), \
	  env LAYOUT_DB=$< VIEW_CORNER=$(corner) VIEW_LIBS='$(view_libs_$(corner))' \
	    VIEW_SDC=$(BANK_VIEWS)/ecmp_bank_views.sdc VIEW_TREE=$(if $(filter 3_place,$(BANK_VIEW_STAGE)),0,1) \
	    VIEW_PARASITICS=$(view_parasitics_$(BANK_VIEW_STAGE)) VIEW_RCX_RULES=$(ASAP7)/rcx_patterns.rules PLATFORM_DIR=$(ASAP7) \
	    VIEW_SPEF=$(BANK_VIEWS)/$(corner).spef \
	    VIEW_WIRE_RC=flow/ecmp_bank/wire_rc.tcl VIEW_LIB=$(BANK_VIEWS)/ecmp_bank_$(corner).lib \
	    VIEW_LEF='$(if $(filter slow,$(corner)),$(BANK_VIEWS)/ecmp_bank.lef)' \
	    VIEW_LATENCY=$(BANK_VIEWS)/latency_$(corner).txt \
	  $(call layout_script,flow/ecmp_bank/views.tcl,$(BANK_VIEWS)/views_$(corner).log) &&) true
	echo $(BANK_VIEW_STAGE) > $@

$(BANK_VIEW_FILES): | $(BANK_VIEWS)/$(BANK_VIEW_STAGE).done

# Budget views for the top's own flow: the timing view of a corner with each port's arcs moved by the
# partition's slack against its port budget there, so that the top closes against the budgets and
# leaves the partition's slack unused (scripts/budget_view.py). Sign-off, flat timing and the hand-off
# read the partition's own views.
BANK_BUDGET_CORNERS := slow fast
$(BANK_VIEWS)/ecmp_bank_%_budget.lib: $(BANK_VIEWS)/$(BANK_VIEW_STAGE).done $(BANK_VIEWS)/ecmp_bank_views.sdc \
    scripts/port_slacks.tcl scripts/budget_view.py flow/ecmp_bank/wire_rc.tcl
	env LAYOUT_DB=$(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb VIEW_LIBS='$(view_libs_$*)' \
	  VIEW_SDC=$(BANK_VIEWS)/ecmp_bank_views.sdc VIEW_TREE=$(if $(filter 3_place,$(BANK_VIEW_STAGE)),0,1) \
	  VIEW_PARASITICS=$(view_parasitics_$(BANK_VIEW_STAGE)) VIEW_SPEF=$(BANK_VIEWS)/$*.spef PLATFORM_DIR=$(ASAP7) \
	  VIEW_WIRE_RC=flow/ecmp_bank/wire_rc.tcl VIEW_CLOCK_PORT=clk VIEW_SLACKS=$(BANK_VIEWS)/port_slacks_$*.txt \
	  $(call layout_script,scripts/port_slacks.tcl,$(BANK_VIEWS)/port_slacks_$*.log)
	$(METRICS_PYTHON) scripts/budget_view.py $(BANK_VIEWS)/ecmp_bank_$*.lib $(BANK_VIEWS)/port_slacks_$*.txt $@

.PHONY: bank-budget-views
bank-budget-views: $(foreach corner,$(BANK_BUDGET_CORNERS),$(BANK_VIEWS)/ecmp_bank_$(corner)_budget.lib)

# The generator refuses a slack list that names a port without arcs, or a slack that is not a number.
.PHONY: budget-view-bad
BUDGET_VIEW_BAD := $(BUILD)/bad/budget_view
budget-view-bad: $(BANK_VIEWS)/ecmp_bank_slow.lib
	mkdir -p $(BUDGET_VIEW_BAD)
	! $(METRICS_PYTHON) scripts/budget_view.py $< tests/cases/budget_view_bad/missing_port.txt \
	  $(BUDGET_VIEW_BAD)/missing_port.lib > $(BUDGET_VIEW_BAD)/missing_port.log 2>&1
	grep -q "no arcs for the timed ports no_such_port" $(BUDGET_VIEW_BAD)/missing_port.log
	! $(METRICS_PYTHON) scripts/budget_view.py $< tests/cases/budget_view_bad/unread_slack.txt \
	  $(BUDGET_VIEW_BAD)/unread_slack.lib > $(BUDGET_VIEW_BAD)/unread_slack.log 2>&1
	grep -q "'INF' is not a number" $(BUDGET_VIEW_BAD)/unread_slack.log
	@echo "budget-view-bad: both slack lists refused, as they must be"

# timing of a stage at both corners with the sign-off constraints, and its cell counts
.PHONY: bank-timing
bank-timing: $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb
	mkdir -p $(BANK_BUILD)/timing
	$(foreach corner,slow fast, \
	  env LAYOUT_DB=$< VIEW_CORNER=$(corner) VIEW_LIBS='$(view_libs_$(corner))' VIEW_SDC=$(BANK_SDC) \
	    VIEW_TREE=$(if $(filter 3_place,$(BANK_VIEW_STAGE)),0,1) VIEW_PARASITICS=$(view_parasitics_$(BANK_VIEW_STAGE)) \
	    VIEW_RCX_RULES=$(ASAP7)/rcx_patterns.rules VIEW_SPEF=$(BANK_BUILD)/timing/$(corner).spef PLATFORM_DIR=$(ASAP7) \
	    VIEW_WIRE_RC=flow/ecmp_bank/wire_rc.tcl \
	    VIEW_LIB= VIEW_LEF= \
	  $(call layout_script,flow/ecmp_bank/views.tcl,$(BANK_BUILD)/timing/$(BANK_VIEW_STAGE)_$(corner).log) &&) true
	env LAYOUT_DB=$< $(call layout_script,flow/ecmp_bank/cell_counts.tcl,$(BANK_BUILD)/timing/$(BANK_VIEW_STAGE)_cells.log)
	@grep -H "^worst slack\|^tns" $(BANK_BUILD)/timing/$(BANK_VIEW_STAGE)_*.log
	@tail -1 $(BANK_BUILD)/timing/$(BANK_VIEW_STAGE)_cells.log

# equivalence of the final routed netlist with the RTL
.PHONY: bank-eq
BANK_EQ ?= $(BUILD)/eq/bank
BANK_EQ_LAYOUT ?= $(BANK_RESULTS)/6_final.odb
bank-eq: $(BANK_EQ_LAYOUT) $(BANK_SYNTH)/ecmp_bank.v
	$(call prove_layout,ecmp_bank,$(BANK_EQ),$(BANK_EQ_LAYOUT),$(BANK_RTL),$(BANK_SYNTH),$(slow_libs) $(sram_libs), \
	  clk,,scan_en,scan_out)
