include flow/common/asap7.mk

BANK_BUILD := $(BUILD)/bank
BANK_SYNTH := $(BANK_BUILD)/synth
BANK_FLOW := $(BANK_BUILD)/flow
BANK_RESULTS := $(call flow_results,ecmp_bank,$(BANK_FLOW))
SDC_HELPER_DIR := /opt/signoff

.PHONY: bank bank-synth bank-floorplan bank-place bank-check bank-check-bad bank-early bank-image bank-clean

bank: bank-place bank-check bank-image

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
BANK_LAYOUT_SCRIPTS := $(wildcard flow/ecmp_bank/*.tcl flow/common/*.tcl) flow/ecmp_bank/config.mk \
  flow/common/asap7.mk

bank-floorplan: $(BANK_BUILD)/2_floorplan.def
bank-place: $(BANK_BUILD)/3_place.def

# A new netlist or script starts the flow from its first stage.
$(BANK_RESULTS)/3_place.odb: $(BANK_SYNTH)/ecmp_bank.v $(BANK_BUILD)/outline.mk $(BANK_SDC) $(BANK_SDC_PARTS) $(BANK_LAYOUT_SCRIPTS)
	rm -rf $(BANK_FLOW)
	$(call place_and_route,ecmp_bank,flow/ecmp_bank/config.mk,$(BANK_FLOW),$<,$(BANK_SDC),DONT_USE_CELLS='$(FLOW_DONT_USE)' place)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/3_place.odb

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
