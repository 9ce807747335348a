VIEWS := $(BUILD)/views
BLOCK_VIEWS := $(VIEWS)/dory_ecmp
PARTITION_VIEWS := $(VIEWS)/ecmp_bank
VIEWS_WORK := $(VIEWS)/work
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_CLOCKS := core_clk fabric_clk

# the block's supply pins are on the top metal, over the M8 and M9 mesh
VIEW_SUPPLY_LAYER := M9

# One layout session at a time, each holding the routed top, beside whatever else the machine runs.
VIEW_THREADS := 4
VIEW_SHELL := $(subst -threads $(THREADS) ,-threads $(VIEW_THREADS) ,$(LAYOUT_SHELL))
ifeq ($(findstring -threads $(VIEW_THREADS) ,$(VIEW_SHELL)),)
$(error flow/dory_ecmp/views.mk: the layout shell '$(LAYOUT_SHELL)' has no thread count to set)
endif
# $(call view_script,SCRIPT,LOG)
view_script = $(VIEW_SHELL) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_VIEWS := $(VIEW_PYTHON) scripts/check_views.py

# inputs: the routed top and the partition's views of every corner
VIEW_TOP_INPUTS := $(addprefix $(TOP_RESULTS)/6_final.,odb spef gds v)
VIEW_BANK_INPUTS := $(addprefix $(BANK_VIEWS)/ecmp_bank.,lef gds v) \
  $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/ecmp_bank_$(corner).lib $(BANK_VIEWS)/$(corner).spef)

top_view_libs_slow = $(slow_libs) $(BANK_VIEWS)/ecmp_bank_slow.lib
top_view_libs_fast = $(fast_libs) $(BANK_VIEWS)/ecmp_bank_fast.lib
top_view_libs_typical = $(typical_libs) $(BANK_VIEWS)/ecmp_bank_typical.lib

# $(call view_session,CORNER,SDC,LIBERTY,LEF,WRITTEN_SDC,LOG)
view_session = env LAYOUT_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_CORNER=$(strip $(1)) \
  VIEW_LIBS='$(top_view_libs_$(strip $(1)))' VIEW_WIRE_RC=flow/dory_ecmp/wire_rc.tcl PLATFORM_DIR=$(ASAP7) \
  VIEW_SDC=$(strip $(2)) VIEW_LIB=$(strip $(3)) VIEW_LEF=$(strip $(4)) VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) \
  VIEW_WRITTEN_SDC=$(strip $(5)) $(call view_script,flow/dory_ecmp/views.tcl,$(strip $(6)))

# one recipe line a session, so that the first failure stops the rest
define view_line


endef

# The timing models take the functional constraints without the driving cell, which the model would
# count into every arc.
VIEW_MODEL_SDC := $(VIEWS_WORK)/func_views.sdc
VIEW_BOUNDARY_SDC := constraints/dory_ecmp/boundary.sdc

# The views are written from the layouts as they stand and never start a level's flow, so every
# input is checked and every view written again.
.PHONY: views views-bad
views:
	$(call need,$(VIEW_TOP_INPUTS) $(VIEW_BANK_INPUTS))
	rm -rf $(BLOCK_VIEWS) $(PARTITION_VIEWS) $(VIEWS_WORK)
	mkdir -p $(BLOCK_VIEWS) $(PARTITION_VIEWS) $(VIEWS_WORK)

# partition
	cp $(addprefix $(BANK_VIEWS)/ecmp_bank,.lef .gds .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) $(PARTITION_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),cp $(BANK_VIEWS)/$(corner).spef $(PARTITION_VIEWS)/ecmp_bank_$(corner).spef$(view_line))

# layout, netlist and parasitics of the block
	cp $(TOP_RESULTS)/6_final.gds $(BLOCK_VIEWS)/dory_ecmp.gds
	cp $(TOP_RESULTS)/6_final.v $(BLOCK_VIEWS)/dory_ecmp.v
	$(foreach corner,$(VIEW_CORNERS),cp $(TOP_RESULTS)/6_final.spef $(BLOCK_VIEWS)/dory_ecmp_$(corner).spef$(view_line))

# timing models, and the abstract in the first session
	awk -v boundary=$(VIEW_BOUNDARY_SDC) '$$1 == "source" && $$2 == boundary { \
	    while ((getline line < boundary) > 0) if (line !~ /^ *set_driving_cell/) print line; next } { print }' \
	  $(TOP_SDC) > $(VIEW_MODEL_SDC)
	for file in $(VIEW_MODEL_SDC) $$(awk '$$1 == "source" && $$2 ~ /^constraints\// { print $$2 }' $(VIEW_MODEL_SDC)); do \
	  ! grep -q '^ *set_driving_cell' $$file || { echo "$(VIEW_MODEL_SDC): $$file sets a driving cell"; exit 1; }; \
	done
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(corner),$(VIEW_MODEL_SDC),$(BLOCK_VIEWS)/dory_ecmp_$(corner).lib, \
	  $(if $(filter slow,$(corner)),$(BLOCK_VIEWS)/dory_ecmp.lef),,$(VIEWS_WORK)/model_$(corner).log)$(view_line))

# constraints of each mode, written at each corner
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_session,$(corner), \
	  constraints/dory_ecmp/$(mode).sdc,,,$(BLOCK_VIEWS)/dory_ecmp_$(mode)_$(corner).sdc,$(VIEWS_WORK)/sdc_$(mode)_$(corner).log)$(view_line)))

# checks
	status=0; \
	$(CHECK_VIEWS) gds --gds $(BLOCK_VIEWS)/dory_ecmp.gds --top dory_ecmp --partition ecmp_bank \
	  --partition-lef $(PARTITION_VIEWS)/ecmp_bank.lef --instances $(BANK_COUNT) --report $(VIEWS_WORK)/gds.txt || status=1; \
	$(CHECK_VIEWS) abstract --lef $(BLOCK_VIEWS)/dory_ecmp.lef --cell dory_ecmp --signal-layer $(PIN_LAYER) \
	  --supply-layer $(VIEW_SUPPLY_LAYER) --report $(VIEWS_WORK)/abstract.txt || status=1; \
	for sdc in $(BLOCK_VIEWS)/dory_ecmp_*.sdc; do \
	  $(CHECK_VIEWS) sdc --sdc $$sdc --clocks $(VIEW_CLOCKS) --report $(VIEWS_WORK)/$$(basename $$sdc .sdc).txt || status=1; \
	done; \
	exit $$status
	ls -l $(BLOCK_VIEWS) $(PARTITION_VIEWS)

# Each check must fail on its bad case: a partition that the GDS merge left empty and placed seven
# times, an abstract that breaks every pin rule, and the project's own constraints, which source
# files and the helper.
VIEW_BAD := tests/cases/abstract_bad
VIEWS_BAD := $(VIEWS)/bad
views-bad:
	mkdir -p $(VIEWS_BAD)
	$(VIEW_PYTHON) $(VIEW_BAD)/empty_partition.py $(VIEWS_BAD)/dory_ecmp.gds
	! $(CHECK_VIEWS) gds --gds $(VIEWS_BAD)/dory_ecmp.gds --top dory_ecmp --partition ecmp_bank \
	  --partition-lef $(VIEW_BAD)/ecmp_bank.lef --instances $(BANK_COUNT) --report $(VIEWS_BAD)/gds.txt > /dev/null
	$(call expect_miss,$(VIEWS_BAD)/gds.txt,is empty)
	$(call expect_miss,$(VIEWS_BAD)/gds.txt,placed 7 times)
	! $(CHECK_VIEWS) abstract --lef $(VIEW_BAD)/dory_ecmp.lef --cell dory_ecmp --signal-layer $(PIN_LAYER) \
	  --supply-layer $(VIEW_SUPPLY_LAYER) --report $(VIEWS_BAD)/abstract.txt > /dev/null
	$(call expect_miss,$(VIEWS_BAD)/abstract.txt,not on the north edge: res_valid$$)
	$(call expect_miss,$(VIEWS_BAD)/abstract.txt,off $(PIN_LAYER): res_ready$$)
	$(call expect_miss,$(VIEWS_BAD)/abstract.txt,without a shape: stat_init_done)
	$(call expect_miss,$(VIEWS_BAD)/abstract.txt,supply pin VDD is not)
	$(call expect_miss,$(VIEWS_BAD)/abstract.txt,supply pin VSS is not)
	! $(CHECK_VIEWS) sdc --sdc $(TOP_SDC) --clocks $(VIEW_CLOCKS) --report $(VIEWS_BAD)/sdc.txt > /dev/null
	$(call expect_miss,$(VIEWS_BAD)/sdc.txt,no SDC command)
	$(call expect_miss,$(VIEWS_BAD)/sdc.txt,need the project)
	$(call expect_miss,$(VIEWS_BAD)/sdc.txt,name a file)
