TOP_BUILD := $(BUILD)/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_FLOW := $(TOP_BUILD)/flow
TOP_RESULTS := $(call flow_results,dory_ecmp,$(TOP_FLOW))
TOP_THREADS := 4

.PHONY: top top-synth top-floorplan top-place top-paths top-early top-image top-clean

top: top-place top-image

# partition abstract: the placed LEF and one Liberty file a corner
TOP_BANK_VIEWS ?= $(BANK_VIEWS)
export BANK_LEF := $(TOP_BANK_VIEWS)/ecmp_bank.lef
export BANK_LIB_SLOW := $(TOP_BANK_VIEWS)/ecmp_bank_slow.lib

# sources, the package first; the partition is a black box bound to its Liberty
TOP_RTL := rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  $(sort $(wildcard rtl/dory_*.sv)) rtl/ecmp_bank.sv
TOP_SDC := constraints/dory_ecmp/func.sdc
TOP_SDC_PARTS := $(filter-out $(TOP_SDC) constraints/dory_ecmp/shift.sdc,$(wildcard constraints/dory_ecmp/*.sdc))

$(TOP_SYNTH)/dory_ecmp.v $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/%.def doc/images/dory_ecmp_placed.png top-paths: THREADS := $(TOP_THREADS)

# synthesis
top-synth: $(TOP_SYNTH)/dory_ecmp.v

$(TOP_SYNTH)/dory_ecmp.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(BANK_LIB_SLOW) tools/synth.tcl
	$(call synthesize,dory_ecmp,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(slow_libs) $(BANK_LIB_SLOW), \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF),$(DONT_USE_COMMON),ecmp_bank)
	@cat $(TOP_SYNTH)/counts.txt

# floorplan and placement
TOP_LAYOUT_SCRIPTS := $(addprefix flow/dory_ecmp/,pins.tcl partitions.tcl tapcell.tcl power.tcl regions.tcl \
  crossings.tcl repair.tcl legalized.tcl config.mk pin_order.txt) flow/common/scan_swap.tcl flow/common/asap7.mk

top-floorplan: $(TOP_BUILD)/2_floorplan.def
top-place: $(TOP_BUILD)/3_place.def

# A new netlist or script starts the flow from its first stage.
$(TOP_RESULTS)/3_place.odb: $(TOP_SYNTH)/dory_ecmp.v $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_LAYOUT_SCRIPTS) $(BANK_LEF)
	rm -rf $(TOP_FLOW)
	$(call place_and_route,dory_ecmp,flow/dory_ecmp/config.mk,$(TOP_FLOW),$<,$(TOP_SDC),DONT_USE_CELLS='$(FLOW_DONT_USE)' place)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/%.def: $(TOP_RESULTS)/%.odb
	$(call write_def,$<,$@)

# sign-off of constraints and taps on the placed layout
top-early: $(TOP_BUILD)/3_place.def
	signoff run signoff/dory_ecmp.toml --early $< --out $(TOP_BUILD)/so_early -D bank_views=$(TOP_BANK_VIEWS)

early: top-early

# picture of the placed top
top-image: doc/images/dory_ecmp_placed.png

# The full picture is drawn at the size that shows cells, then halved and cut to 64 colours.
doc/images/dory_ecmp_placed.png: $(TOP_BUILD)/3_place.def flow/dory_ecmp/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP_BUILD)/placed_full.png \
	  LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(BANK_LEF)' \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/dory_ecmp/image.tcl > $(TOP_BUILD)/image.log 2>&1
	magick $(TOP_BUILD)/placed_full.png -resize 50% -colors 64 $@

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_FLOW)

# worst paths of the placed top at the slow corner
top-paths: $(TOP_BUILD)/3_place.def
	env LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_SDC=$(TOP_RESULTS)/3_place.sdc ASAP7_DIR=$(ASAP7) \
	  LAYOUT_LIBS='$(slow_libs) $(BANK_LIB_SLOW)' LAYOUT_REPORT=$(TOP_BUILD)/place_timing \
	  $(call layout_script,flow/dory_ecmp/paths.tcl,$(TOP_BUILD)/place_timing.log)
	@grep -E "^(tns|wns|worst)" $(TOP_BUILD)/place_timing.log
