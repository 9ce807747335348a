# layout targets that sign-off does not measure

METRICS_BUILD ?= $(BUILD)/metrics
METRICS_PYTHON ?= $(or $(PYTHON_EXE),python3)
METRICS := $(METRICS_PYTHON) scripts/metrics.py

# The checks share the machine with a level's flow, so they take fewer threads than the flow.
METRICS_THREADS := 3
METRICS_SHELL := $(subst -threads $(THREADS) ,-threads $(METRICS_THREADS) ,$(LAYOUT_SHELL))
ifeq ($(findstring -threads $(METRICS_THREADS) ,$(METRICS_SHELL)),)
$(error scripts/metrics.mk: the layout shell '$(LAYOUT_SHELL)' has no thread count to lower)
endif
# $(call metrics_script,SCRIPT,LOG)
metrics_script = $(METRICS_SHELL) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# targets of the specification
INSERTION_LIMIT_PS := 645
SKEW_LIMIT_PS := 120
HOLD_BUFFER_LIMIT_PCT := 7
SLVT_LIMIT_PCT := 25
BANKS := $(addprefix u_bank,0 1 2 3 4 5 6 7)
BANK_COUNT := $(words $(BANKS))

# The partition's outline is sized for the utilization that its outline rule names. The top has none:
# its outline follows from the partitions, the channels and the strip.
BANK_UTILIZATION_TARGET := $(shell awk 'match($$0, /-v util=[0-9.]+/) { print 100 * substr($$0, RSTART + 8, RLENGTH - 8); exit }' flow/ecmp_bank/bank.mk)
ifeq ($(BANK_UTILIZATION_TARGET),)
$(error scripts/metrics.mk: no utilization in the partition's outline rule)
endif
# taps and port buffers come after the outline is sized
UTILIZATION_TOLERANCE_PCT := 2

# pins: every one on M5, the clock within one track of the middle of the north edge
PIN_LAYER := M5
PIN_TRACK_UM := 0.048

# layouts, the final stage unless given (a .def is read with the LEFs of its level)
BANK_METRICS_LAYOUT ?= $(BANK_RESULTS)/6_final.odb
BANK_FLOORPLAN_LAYOUT ?= $(BANK_RESULTS)/2_floorplan.odb
TOP_METRICS_LAYOUT ?= $(TOP_RESULTS)/6_final.odb
TOP_FLOORPLAN_LAYOUT ?= $(TOP_STAGE_RESULTS)/2_floorplan.odb
bank_metric_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(sram_lefs)
top_metric_lefs = $(bank_metric_lefs) $(BANK_LEF)
# $(call layout_input,LAYOUT,LEFS)
layout_input = $(if $(filter %.def,$(1)),LAYOUT_DEF=$(1) LAYOUT_LEFS='$(2)',LAYOUT_DB=$(1))

# Parasitics of each level: a given SPEF, or else extracted from the routed layout here. A layout that
# is not routed yet gets estimates (TOP_METRICS_PARASITICS=placement or global_routing), which the
# report names and the flat timing check does not pass.
BANK_FLAT_SPEF ?= $(BANK_RESULTS)/6_final.spef
TOP_FLAT_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_METRICS_PARASITICS ?= extracted

METRICS_CONSTRAINTS := $(sort $(wildcard constraints/*/*.sdc))
CLOCK_SLEW_LIMITED := $(if $(shell grep -l set_max_transition $(METRICS_CONSTRAINTS) /dev/null),1,0)

FLAT := $(METRICS_BUILD)/flat
FLAT_MODES := func shift

# The checks read the layouts as they stand and never start a level's flow, so no layout is a
# prerequisite and every measurement runs again. A missing input stops the check.
.PHONY: metrics-always
metrics-always:
# $(call need,FILES)
need = for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: bank-metrics top-metrics flat-timing metrics-bad
.PHONY: hold-buffers-bad slvt-bad utilization-bad pin-order-bad clock-tree-bad clock-slew-bad flat-timing-bad flat-reference-bad

# figures and pins of a layout
# $(call cell_figures,LAYOUT,LEFS,FIGURES[,CORE_AREA])
cell_figures = mkdir -p $(dir $(3)) && env $(call layout_input,$(1),$(2)) FIGURES=$(3) LAYOUT_CORE_AREA='$(strip $(4))' \
  $(call metrics_script,scripts/cell_figures.tcl,$(3).log)
# the partition's core, for a layout given as DEF
bank_core_area = $(shell sed -n 's/^export CORE_AREA = //p' $(BANK_BUILD)/outline.mk 2>/dev/null)
# $(call edge_pins,LAYOUT,LEFS,PINS,PIN_SCRIPT,ORDER)
edge_pins = mkdir -p $(dir $(3)) && env $(call layout_input,$(1),$(2)) PINS=$(3) PIN_SCRIPT=$(4) PIN_ORDER=$(5) \
  $(call metrics_script,scripts/edge_pins.tcl,$(3).log)
# $(call pin_order,LEVEL,PINS,ORDER,DOC,REPORT)
pin_order = $(METRICS) pin-order --level $(1) --pins $(2) --order $(3) $(if $(4),--doc $(4)) --clock clk \
  --layer $(PIN_LAYER) --track $(PIN_TRACK_UM) --report $(5)

$(METRICS_BUILD)/bank/final.figures: metrics-always
	$(call need,$(BANK_METRICS_LAYOUT))
	$(call cell_figures,$(BANK_METRICS_LAYOUT),$(bank_metric_lefs),$@,$(bank_core_area))

$(METRICS_BUILD)/bank/floorplan.figures: metrics-always
	$(call need,$(BANK_FLOORPLAN_LAYOUT))
	$(call cell_figures,$(BANK_FLOORPLAN_LAYOUT),$(bank_metric_lefs),$@,$(bank_core_area))

$(METRICS_BUILD)/top/final.figures: metrics-always
	$(call need,$(TOP_METRICS_LAYOUT))
	$(call cell_figures,$(TOP_METRICS_LAYOUT),$(top_metric_lefs),$@)

$(METRICS_BUILD)/top/floorplan.figures: metrics-always
	$(call need,$(TOP_FLOORPLAN_LAYOUT))
	$(call cell_figures,$(TOP_FLOORPLAN_LAYOUT),$(top_metric_lefs),$@)

# The partition's order is the one in which its pin script places the pins.
$(METRICS_BUILD)/bank/pins.txt: metrics-always
	$(call need,$(BANK_METRICS_LAYOUT))
	$(call edge_pins,$(BANK_METRICS_LAYOUT),$(bank_metric_lefs),$@,flow/ecmp_bank/pins.tcl,$(METRICS_BUILD)/bank/written_order.txt)

$(METRICS_BUILD)/top/pins.txt: metrics-always
	$(call need,$(TOP_METRICS_LAYOUT))
	$(call edge_pins,$(TOP_METRICS_LAYOUT),$(top_metric_lefs),$@,,)

# partition alone
bank-metrics: $(METRICS_BUILD)/bank/final.figures $(METRICS_BUILD)/bank/floorplan.figures $(METRICS_BUILD)/bank/pins.txt
	status=0; \
	$(METRICS) hold-buffers --partition $(METRICS_BUILD)/bank/final.figures --instances $(BANK_COUNT) \
	  --limit $(HOLD_BUFFER_LIMIT_PCT) --report $(METRICS_BUILD)/bank/hold_buffers.txt || status=1; \
	$(METRICS) slvt --partition $(METRICS_BUILD)/bank/final.figures --limit $(SLVT_LIMIT_PCT) \
	  --report $(METRICS_BUILD)/bank/slvt.txt || status=1; \
	$(METRICS) utilization --level ecmp_bank --final $(METRICS_BUILD)/bank/final.figures \
	  --floorplan $(METRICS_BUILD)/bank/floorplan.figures --target $(BANK_UTILIZATION_TARGET) \
	  --tolerance $(UTILIZATION_TOLERANCE_PCT) --report $(METRICS_BUILD)/bank/utilization.txt || status=1; \
	$(call pin_order,ecmp_bank,$(METRICS_BUILD)/bank/pins.txt,$(METRICS_BUILD)/bank/written_order.txt,, \
	  $(METRICS_BUILD)/bank/pin_order.txt) || status=1; \
	exit $$status

# Netlists and parasitics for flat timing, each level from its layout.
# $(call stage_netlist,LAYOUT,LEFS,LIBS,WIRE_RC,PARASITICS,NETLIST,SPEF)
stage_netlist = mkdir -p $(dir $(6)) && env $(call layout_input,$(strip $(1)),$(2)) STAGE_LIBS='$(strip $(3))' \
  STAGE_WIRE_RC=$(strip $(4)) PLATFORM_DIR=$(ASAP7) STAGE_RCX_RULES=$(ASAP7)/rcx_patterns.rules \
  STAGE_PARASITICS=$(strip $(5)) STAGE_NETLIST=$(strip $(6)) STAGE_SPEF=$(strip $(7)) \
  $(call metrics_script,scripts/stage_netlist.tcl,$(strip $(6)).log)

flat_bank_spef = $(or $(BANK_FLAT_SPEF),$(FLAT)/bank.spef)
flat_top_spef = $(or $(TOP_FLAT_SPEF),$(FLAT)/top.spef)
flat_top_parasitics = $(if $(TOP_FLAT_SPEF),extracted,$(TOP_METRICS_PARASITICS))

$(FLAT)/bank.v: metrics-always
	$(call need,$(BANK_METRICS_LAYOUT) $(BANK_FLAT_SPEF))
	$(call stage_netlist,$(BANK_METRICS_LAYOUT),$(bank_metric_lefs),$(slow_libs) $(sram_libs),flow/ecmp_bank/wire_rc.tcl, \
	  $(if $(BANK_FLAT_SPEF),none,extracted),$@,$(FLAT)/bank.spef)

$(FLAT)/top.v: metrics-always
	$(call need,$(TOP_METRICS_LAYOUT) $(TOP_FLAT_SPEF))
	$(call stage_netlist,$(TOP_METRICS_LAYOUT),$(top_metric_lefs),$(slow_libs) $(sram_libs),flow/dory_ecmp/wire_rc.tcl, \
	  $(if $(TOP_FLAT_SPEF),none,$(TOP_METRICS_PARASITICS)),$@,$(FLAT)/top.spef)

# one session a mode, both corners, the partition's netlist and parasitics under every instance
# $(call flat_session,MODE,SDC,TOP_NETLIST,TOP_SPEF,TOP_PARASITICS,BANK_NETLIST,BANK_SPEF,BANKS,OUT,CLOCK_SLEWS[,REFERENCE])
flat_session = mkdir -p $(strip $(9)) && env FLAT_MODE=$(strip $(1)) FLAT_SDC=$(strip $(2)) FLAT_TOP=dory_ecmp \
  FLAT_PARTITION=ecmp_bank FLAT_TOP_NETLIST=$(strip $(3)) FLAT_TOP_SPEF=$(strip $(4)) FLAT_TOP_PARASITICS=$(strip $(5)) \
  FLAT_BANK_NETLIST=$(strip $(6)) FLAT_BANK_SPEF=$(strip $(7)) FLAT_BANKS='$(strip $(8))' FLAT_BANK_CLOCK_PINS=clk \
  FLAT_CLOCK=core_clk FLAT_MACROS='$(SRAM_MACROS)' FLAT_SLOW_LIBS='$(slow_libs) $(sram_libs)' \
  FLAT_FAST_LIBS='$(fast_libs) $(sram_libs)' FLAT_OUT=$(strip $(9)) FLAT_CLOCK_SLEWS=$(strip $(10)) FLAT_REFERENCE=$(strip $(11)) \
  $(call metrics_script,scripts/flat_timing.tcl,$(strip $(9))/$(strip $(1)).log)

.PRECIOUS: $(FLAT)/%.reference
# the block's reference registers of a mode, from the top with the partitions as their timing views
$(FLAT)/%.reference: constraints/dory_ecmp/%.sdc $(FLAT)/top.v metrics-always
	$(call need,$(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(flat_top_spef))
	env REFERENCE_TOP=dory_ecmp REFERENCE_PARTITIONS='$(BANKS)' REFERENCE_CLOCKS='core_clk fabric_clk' \
	  REFERENCE_SLOW_LIBS='$(slow_libs) $(sram_libs) $(BANK_LIB_SLOW)' \
	  REFERENCE_FAST_LIBS='$(fast_libs) $(sram_libs) $(BANK_LIB_FAST)' REFERENCE_NETLISTS=$(FLAT)/top.v \
	  REFERENCE_SPEFS='. $(flat_top_spef)' REFERENCE_SDC=$< REFERENCE_OUT=$@ \
	  $(call metrics_script,scripts/block_reference.tcl,$@.log)

$(FLAT)/%.timing: constraints/dory_ecmp/%.sdc $(FLAT)/%.reference $(FLAT)/top.v $(FLAT)/bank.v metrics-always
	$(call flat_session,$*,$<,$(FLAT)/top.v,$(flat_top_spef),$(flat_top_parasitics),$(FLAT)/bank.v,$(flat_bank_spef), \
	  $(BANKS),$(FLAT),$(CLOCK_SLEW_LIMITED),$(FLAT)/$*.reference)

flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode).timing)
	$(METRICS) flat-timing --summaries $^ --report $(METRICS_BUILD)/flat_timing.txt

# The routed top's north edge against the written order and its document, also alone for CI, which
# runs none of the flat timing.
TOP_PIN_ORDER ?= flow/dory_ecmp/pin_order.txt
TOP_PIN_DOC ?= doc/pin_order.rst
top_pin_order = $(call pin_order,dory_ecmp,$(METRICS_BUILD)/top/pins.txt,$(TOP_PIN_ORDER),$(TOP_PIN_DOC),$(METRICS_BUILD)/top/pin_order.txt)

.PHONY: top-pin-order top-pin-order-bad
top-pin-order: $(METRICS_BUILD)/top/pins.txt
	$(top_pin_order)

# top level, with the flat figures of both levels
top-metrics: $(METRICS_BUILD)/top/final.figures $(METRICS_BUILD)/top/floorplan.figures $(METRICS_BUILD)/top/pins.txt \
    $(METRICS_BUILD)/bank/final.figures $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode).timing)
	status=0; \
	$(METRICS) hold-buffers --partition $(METRICS_BUILD)/bank/final.figures --top $(METRICS_BUILD)/top/final.figures \
	  --instances $(BANK_COUNT) --limit $(HOLD_BUFFER_LIMIT_PCT) --report $(METRICS_BUILD)/top/hold_buffers.txt || status=1; \
	$(METRICS) slvt --top $(METRICS_BUILD)/top/final.figures --limit $(SLVT_LIMIT_PCT) \
	  --report $(METRICS_BUILD)/top/slvt.txt || status=1; \
	$(METRICS) utilization --level dory_ecmp --final $(METRICS_BUILD)/top/final.figures \
	  --floorplan $(METRICS_BUILD)/top/floorplan.figures --tolerance $(UTILIZATION_TOLERANCE_PCT) \
	  --report $(METRICS_BUILD)/top/utilization.txt || status=1; \
	$(top_pin_order) || status=1; \
	$(METRICS) clock-tree --arrivals $(FLAT)/func.arrivals --clock core_clk --banks $(BANKS) \
	  --insertion $(INSERTION_LIMIT_PS) --skew $(SKEW_LIMIT_PS) --report $(METRICS_BUILD)/clock_tree.txt || status=1; \
	$(METRICS) clock-slew --constraints $(METRICS_CONSTRAINTS) \
	  $(if $(filter 1,$(CLOCK_SLEW_LIMITED)),--slews $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode).clock_slews)) \
	  --report $(METRICS_BUILD)/clock_slew.txt || status=1; \
	exit $$status

# Every check must fail on its bad case, and for the reason that the case was built for.
BAD := tests/cases
# $(call expect_miss,REPORT,PATTERN)
expect_miss = grep -q '^FAIL$$' $(1) && grep -q '$(2)' $(1) && echo "$(1): failed as it must"

metrics-bad: hold-buffers-bad slvt-bad utilization-bad pin-order-bad clock-tree-bad clock-slew-bad flat-timing-bad \
  flat-reference-bad

hold-buffers-bad:
	$(call cell_figures,$(BAD)/hold_buffers_bad/layout.def,$(bank_metric_lefs),$(METRICS_BUILD)/bad/hold_buffers.figures)
	! $(METRICS) hold-buffers --partition $(METRICS_BUILD)/bad/hold_buffers.figures --instances $(BANK_COUNT) \
	  --limit $(HOLD_BUFFER_LIMIT_PCT) --report $(METRICS_BUILD)/bad/hold_buffers.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/hold_buffers.txt,hold buffers are)

slvt-bad:
	$(call cell_figures,$(BAD)/slvt_bad/layout.def,$(bank_metric_lefs),$(METRICS_BUILD)/bad/slvt.figures)
	! $(METRICS) slvt --partition $(METRICS_BUILD)/bad/slvt.figures --limit $(SLVT_LIMIT_PCT) \
	  --report $(METRICS_BUILD)/bad/slvt.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/slvt.txt,of the cells are SLVT)

utilization-bad:
	$(call cell_figures,$(BAD)/utilization_bad/floorplan.def,$(bank_metric_lefs),$(METRICS_BUILD)/bad/utilization_floorplan.figures)
	$(call cell_figures,$(BAD)/utilization_bad/final.def,$(bank_metric_lefs),$(METRICS_BUILD)/bad/utilization_final.figures)
	! $(METRICS) utilization --level ecmp_bank --final $(METRICS_BUILD)/bad/utilization_final.figures \
	  --floorplan $(METRICS_BUILD)/bad/utilization_floorplan.figures --target $(BANK_UTILIZATION_TARGET) \
	  --tolerance $(UTILIZATION_TOLERANCE_PCT) --report $(METRICS_BUILD)/bad/utilization.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/utilization.txt,at the floorplan)

pin-order-bad:
	$(call edge_pins,$(BAD)/pin_order_bad/layout.def,$(bank_metric_lefs),$(METRICS_BUILD)/bad/pins.txt,,)
	! $(call pin_order,pin_order_bad,$(METRICS_BUILD)/bad/pins.txt,$(BAD)/pin_order_bad/pin_order.txt, \
	  $(BAD)/pin_order_bad/pin_order.rst,$(METRICS_BUILD)/bad/pin_order.txt) > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/pin_order.txt,neighbours of the written order are not west to east)

# The CI target itself, on the bad case in a folder of its own. The case is read with the cell LEFs
# alone, since it places no partition.
TOP_PIN_BAD := $(METRICS_BUILD)/bad/top_pin_order
top-pin-order-bad:
	! $(MAKE) --no-print-directory top-pin-order METRICS_BUILD=$(TOP_PIN_BAD) TOP_METRICS_LAYOUT=$(BAD)/pin_order_bad/layout.def \
	  BANK_LEF= TOP_PIN_ORDER=$(BAD)/pin_order_bad/pin_order.txt TOP_PIN_DOC=$(BAD)/pin_order_bad/pin_order.rst > /dev/null
	$(call expect_miss,$(TOP_PIN_BAD)/top/pin_order.txt,neighbours of the written order are not west to east)
	$(call expect_miss,$(TOP_PIN_BAD)/top/pin_order.txt,from the middle of the north edge)
	$(call expect_miss,$(TOP_PIN_BAD)/top/pin_order.txt,are not on the north edge)

# The flat cases time a small design that the case script writes, under each case's constraints. Its
# far partition hangs on a trunk net of 0.4 pF.
# $(call bad_flat,CASE,CLOCK_SLEWS)
bad_flat = $(METRICS_PYTHON) scripts/flat_case.py --out $(METRICS_BUILD)/bad/$(1)/design --far-clock-pf 0.4 && \
  $(call flat_session,func,$(BAD)/$(1)/func.sdc,$(METRICS_BUILD)/bad/$(1)/design/top.v, \
    $(METRICS_BUILD)/bad/$(1)/design/top.spef,extracted,$(METRICS_BUILD)/bad/$(1)/design/bank.v, \
    $(METRICS_BUILD)/bad/$(1)/design/bank.spef,u_bank0 u_bank1,$(METRICS_BUILD)/bad/$(1),$(2))

clock-tree-bad:
	$(call bad_flat,clock_tree_bad,0)
	! $(METRICS) clock-tree --arrivals $(METRICS_BUILD)/bad/clock_tree_bad/func.arrivals --clock core_clk \
	  --banks u_bank0 u_bank1 --insertion $(INSERTION_LIMIT_PS) --skew $(SKEW_LIMIT_PS) \
	  --report $(METRICS_BUILD)/bad/clock_tree.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/clock_tree.txt,insertion delay)
	$(call expect_miss,$(METRICS_BUILD)/bad/clock_tree.txt,flat skew)

clock-slew-bad:
	$(call bad_flat,clock_slew_bad,1)
	! $(METRICS) clock-slew --constraints $(BAD)/clock_slew_bad/func.sdc \
	  --slews $(METRICS_BUILD)/bad/clock_slew_bad/func.clock_slews --report $(METRICS_BUILD)/bad/clock_slew.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/clock_slew.txt,clock pins above)

flat-timing-bad:
	$(call bad_flat,flat_timing_bad,0)
	! $(METRICS) flat-timing --summaries $(METRICS_BUILD)/bad/flat_timing_bad/func.timing \
	  --report $(METRICS_BUILD)/bad/flat_timing.txt > /dev/null
	$(call expect_miss,$(METRICS_BUILD)/bad/flat_timing.txt,slow setup: WNS)
	$(call expect_miss,$(METRICS_BUILD)/bad/flat_timing.txt,fast hold: WNS)

# The reference must come from the top's own registers: read flat, the small design's mean lies nearest
# a partition's register, which the session must refuse.
REFERENCE_BAD := $(METRICS_BUILD)/bad/flat_reference_bad
flat-reference-bad:
	$(METRICS_PYTHON) scripts/flat_case.py --out $(REFERENCE_BAD)/design --far-clock-pf 0.4
	env REFERENCE_TOP=dory_ecmp REFERENCE_PARTITIONS='u_bank0 u_bank1' REFERENCE_CLOCKS=core_clk \
	  REFERENCE_SLOW_LIBS='$(slow_libs)' REFERENCE_FAST_LIBS='$(fast_libs)' \
	  REFERENCE_NETLISTS='$(REFERENCE_BAD)/design/bank.v $(REFERENCE_BAD)/design/top.v' \
	  REFERENCE_SPEFS='. $(REFERENCE_BAD)/design/top.spef u_bank0 $(REFERENCE_BAD)/design/bank.spef u_bank1 $(REFERENCE_BAD)/design/bank.spef' \
	  REFERENCE_SDC=$(BAD)/flat_reference_bad/func.sdc REFERENCE_OUT=$(REFERENCE_BAD)/func.reference \
	  $(METRICS_SHELL) scripts/block_reference.tcl > $(REFERENCE_BAD)/func.reference.log 2>&1; \
	  test $$? -ne 0 && grep "^FAIL core_clk: reference u_bank" $(REFERENCE_BAD)/func.reference.log
