# programs
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

# Runs repeat exactly only at a fixed thread count, so every tool gets this one number.
THREADS := 5

# synthesis
# $(call synthesize,TOP,FOLDER,SOURCES,SDC,LIBERTY,LEF,DONT_USE,BLACK_BOXES)
# writes FOLDER/TOP.v, FOLDER/TOP.sdc (a copy), cell counts and reports; the log is FOLDER/synth.log
synthesize = mkdir -p $(2) && \
  env SYNTH_TOP='$(strip $(1))' SYNTH_OUT='$(strip $(2))' SYNTH_FILES='$(strip $(3))' \
      SYNTH_SDC='$(strip $(4))' SYNTH_SDC_DIRS='$(SDC_HELPER_DIR)' SYNTH_LIBS='$(strip $(5))' \
      SYNTH_LEFS='$(strip $(6))' SYNTH_DONT_USE='$(strip $(7))' SYNTH_BLACKBOXES='$(strip $(8))' \
      SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; false; }

# place and route in OpenROAD-flow-scripts
# $(call place_and_route,DESIGN,CONFIG,WORK_HOME,NETLIST,SDC,TARGETS)
# The netlist and SDC go in as the flow's synthesis results and are marked old, so that the flow does not
# synthesize again. Because of that mark a new netlist does not remake later stages: clear WORK_HOME first.
flow_results = $(abspath $(2))/results/$(PLATFORM)/$(1)/base
place_and_route = mkdir -p $(call flow_results,$(1),$(3)) && \
  cp -p $(4) $(call flow_results,$(1),$(3))/1_2_yosys.v && \
  cp -p $(5) $(call flow_results,$(1),$(3))/1_2_yosys.sdc && \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) \
    WORK_HOME=$(abspath $(3)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(4)) \
    -o $(call flow_results,$(1),$(3))/1_2_yosys.v \
    -o $(call flow_results,$(1),$(3))/1_2_yosys.sdc \
    $(6)

# a layout database as DEF, for sign-off and pictures
# $(call write_def,ODB,DEF)
write_def = env LAYOUT_DB=$(1) LAYOUT_DEF=$(2) \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/common/write_def.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; false; }

# a Tcl script on a layout database
LAYOUT_SHELL := $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_SHELL) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# simulation
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equivalence
# $(call prove_equal,FOLDER,JOB) runs in the real folder, with its inputs one folder below
prove_equal = cd -P $(1) && $(EQCHECK) --config $(2)

# A proof gives the same verdict at any thread count, so it takes four and leaves room for a flow beside it.
EQ_THREADS := 4
EQ_BUDGET_S := 1800

# a layout's netlist against the RTL, with the scan enables held low and the scan outputs left out
# $(call prove_layout,TOP,FOLDER,LAYOUT,SOURCES,SYNTH_FOLDER,LIBERTY,CLOCKS,BLACK_BOXES,SCAN_ENABLES,SCAN_OUTPUTS)
# LAYOUT is a stage's database (the flow's netlist beside it is taken when it is current) or a netlist.
# FOLDER/verdict holds equal, different, undecided or failed, and only equal passes.
prove_layout = mkdir -p $(2) && \
  env EQ_TOP='$(strip $(1))' EQ_FOLDER='$(strip $(2))' EQ_LAYOUT='$(strip $(3))' EQ_SOURCES='$(strip $(4))' \
      EQ_STAGES='$(strip $(5))/stages' EQ_LIBS='$(strip $(6))' EQ_CLOCKS='$(strip $(7))' \
      EQ_BLACK_BOXES='$(strip $(8))' EQ_SCAN_ENABLES='$(strip $(9))' EQ_SCAN_OUTPUTS='$(strip $(10))' \
      EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=$(EQ_BUDGET_S) EQ_GATESYN='$(GATESYN)' EQ_EQCHECK='$(EQCHECK)' \
      EQ_LAYOUT_SHELL='$(LAYPNR) -no_init -no_splash -threads $(EQ_THREADS) -exit' \
  tools/equivalence.sh

# settings of the layout program that the flow's variables lack, for a level's flow command line
# $(call cts_skew_bound,PS): the tree builder spends skew on timing unless a bound is given
cts_skew_bound = -max_skew $(1)
# after detailed routing: repair on extracted wires, to ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN
ROUTED_REPAIR_TCL := $(abspath tools/routed_repair.tcl)
# ahead of detailed routing: a routed base takes on the netlist ECO_NETLIST (the top's ECO)
ECO_LAYOUT_TCL := $(abspath tools/eco_layout.tcl)
# procedure keep_nets_on_layers, for a level's hooks that give nets their routing layers
export NET_LAYERS_TCL := $(abspath tools/net_layers.tcl)

# wire estimates of a level's stages, foretold from the extraction rules
WIRE_ESTIMATES_TCL := $(abspath tools/wire_estimates.tcl)

# equivalence proofs of single mutants, for survivors of the sign-off draw
include tools/mutant_proof.mk
