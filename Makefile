# build/ is a link to a cache folder outside the checkout when one is set up; otherwise a plain folder
BUILD ?= build
export BUILD

.PHONY: all bank top bench early signoff clean check check-function check-flow help

all: top

include tools/tools.mk
include flow/ecmp_bank/bank.mk
include flow/dory_ecmp/top.mk
include tests/scan/scan.mk
include scripts/metrics.mk
include scripts/budgets.mk
include flow/dory_ecmp/views.mk
include flow/dory_ecmp/scan_enable.mk
include tests/function.mk

clean:
	rm -rf $(BUILD)/*

# continuous integration, the test command of the README
CHECK_OUT := $(BUILD)/check
# The sign-off command runs make of its own to build the testbench, which must not join this make's jobs.
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

check: check-function check-flow

# lock, design, testbench, coverage and mutants at both levels, the four-state run, and the proofs of the
# top's mutants that change no output
check-function:
	$(SIGNOFF) run signoff/ecmp_bank.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/ecmp_bank
	$(SIGNOFF) run signoff/dory_ecmp.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/dory_ecmp
	$(MAKE) x-check x-check-bad mutant-proof mutant-proof-bad

# both levels' flow to GDS, equivalence of each level's final netlist, the routed partition's wires and slack,
# early sign-off, floorplan and pin-order checks, and the failing cases of the own checks; the top places
# on the partition's views, so it starts once they exist, and the checks that read only a finished stage
# run beside the next one
check-flow:
	$(MAKE) -j1 bank-final bank-eq bank-views bank-budget-views budget-view-bad bank-check bank-check-bad bank-early \
	  bank-scan-shift bank-scan-shift-bad
	$(MAKE) -j2 top-final top-early check-bank-layout
	$(MAKE) -j2 top-scan-shift top-eq TOP_SCAN_DB=$(TOP_RESULTS)/6_final.odb
	$(MAKE) -j1 top-check top-check-bad top-pin-order top-pin-order-bad top-scan-enable-check-bad \
	  views-bad partition-budgets-bad

# the routed partition's own checks, beside the top's flow, which needs only the partition's views
.PHONY: check-bank-layout
check-bank-layout:
	$(MAKE) -j1 bank-metrics metrics-bad
	$(SIGNOFF) run signoff/ecmp_bank.toml --only routing,slack --out $(CHECK_OUT)/ecmp_bank_layout

# Sign-off: both levels from a clean checkout to GDS, the whole sign-off of each level, then the project's own
# checks of what the command does not measure. Every step runs, and the target fails if any of them failed.
# The top is signed off with the ECO's configuration while it is an ECO (TOP_ECO, flow/dory_ecmp/top.mk).
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := bank-final bank-views bank-budget-views bank-eq top-final $(TOP_SIGNOFF_STEPS) top-eq views
SIGNOFF_SCRIPTS := bank-metrics top-metrics flat-timing partition-budgets top-scan-enable-check bank-scan-shift top-scan-shift \
  x-check
# SIGNOFF_RECORD=1 renews runs/signoff.csv with both levels' figures, for a release.
SIGNOFF_RECORD ?=
signoff_record := $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
signoff:
	$(MAKE) -j1 $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_OUT)
	failed=""; \
	$(SIGNOFF) run signoff/ecmp_bank.toml $(signoff_record) --out $(SIGNOFF_OUT)/ecmp_bank > $(SIGNOFF_OUT)_ecmp_bank.log 2>&1 || failed="$$failed ecmp_bank"; \
	tail -1 $(SIGNOFF_OUT)_ecmp_bank.log; \
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF_NAME).toml $(signoff_record) --out $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME) \
	  > $(SIGNOFF_OUT)_$(TOP_SIGNOFF_NAME).log 2>&1 || failed="$$failed $(TOP_SIGNOFF_NAME)"; \
	tail -1 $(SIGNOFF_OUT)_$(TOP_SIGNOFF_NAME).log; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) -j1 $$step TOP_SCAN_DB=$(TOP_RESULTS)/6_final.odb || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; false; fi

help:
	@echo "check          continuous integration: function checks, flow, early sign-off, floorplan checks"
	@echo "bank           partition from RTL to GDS, views and pictures"
	@echo "top            top level to placement on the partition views"
	@echo "early          early sign-off of both levels' constraints"
	@echo "bank-scan-shift, top-scan-shift  shift every scan chain of a level's latest netlist"
	@echo "bank-metrics, top-metrics, flat-timing  the targets that sign-off does not measure"
	@echo "x-check        four-state run of the top: no control output unknown after reset"
	@echo "partition-budgets  each partition placement's ports against their budgets and clock targets, flat"
	@echo "top-pin-order  the routed top's north edge against the written pin order"
	@echo "views          hand-off views of the block and the partition from the routed layouts"
	@echo "bank-budget-views  the partition's timing views moved to its port budgets, for the top's flow"
	@echo "signoff        both levels to GDS, their whole sign-off and the own checks"
	@echo "clean          remove every built file"
