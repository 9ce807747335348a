# own check of the top's scan enable tree against the limits it is built to
.PHONY: top-scan-enable-check top-scan-enable-check-bad
SCAN_ENABLE_TCL := flow/dory_ecmp/scan_enable.tcl
# An ECO adds flops to the tree's leaves, so there the check reads the final layout.
TOP_SCAN_ENABLE_STAGE ?= $(if $(filter 1,$(TOP_ECO)),6_final,4_cts)

top-scan-enable-check: $(call top_stage_db,$(TOP_SCAN_ENABLE_STAGE)) $(SCAN_ENABLE_TCL)
	mkdir -p $(TOP_BUILD)
	env LAYOUT_DB=$< SCAN_ENABLE_TCL=$(SCAN_ENABLE_TCL) \
	  $(call layout_script,scripts/check_scan_enable.tcl,$(TOP_BUILD)/check_scan_enable.log)
	@tail -3 $(TOP_BUILD)/check_scan_enable.log

# The bad case is built from its own script, then the check must fail on the overloaded leaf, its
# span, its missing hold and the open scan enable.
SCAN_ENABLE_BAD := $(TOP_BUILD)/scan_enable_bad
top-scan-enable-check-bad:
	mkdir -p $(TOP_BUILD)
	env BAD_LAYOUT=$(SCAN_ENABLE_BAD) LAYOUT_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs)' \
	  $(call layout_script,tests/cases/scan_enable_bad/layout.tcl,$(SCAN_ENABLE_BAD)_layout.log)
	env LAYOUT_DB=$(SCAN_ENABLE_BAD).odb SCAN_ENABLE_TCL=$(SCAN_ENABLE_TCL) \
	  $(LAYOUT_SHELL) scripts/check_scan_enable.tcl > $(SCAN_ENABLE_BAD).log 2>&1; \
	  test $$? -ne 0 && grep -q "^CHECK FAILED" $(SCAN_ENABLE_BAD).log \
	  && grep "^FAIL net1611 drives 41 scan enables" $(SCAN_ENABLE_BAD).log \
	  && grep "^FAIL net1611 spans" $(SCAN_ENABLE_BAD).log \
	  && grep "^FAIL buffer rebuffer1611 is not held" $(SCAN_ENABLE_BAD).log \
	  && grep "^FAIL 1 of 52 scan enables are not fed" $(SCAN_ENABLE_BAD).log
