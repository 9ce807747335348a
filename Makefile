# build/ is a link to a cache folder outside the checkout when one is set up; otherwise a plain folder
BUILD ?= build
export BUILD

.PHONY: all bank top bench early signoff clean check check-function check-flow help

all: top

include tools/tools.mk
include flow/ecmp_bank/bank.mk
include flow/dory_ecmp/top.mk
include tests/scan/scan.mk

clean:
	rm -rf $(BUILD)/*

# continuous integration, the test command of the README
CHECK_OUT := $(BUILD)/check
# The sign-off command runs make of its own to build the testbench, which must not join this make's jobs.
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

check: check-function check-flow

# lock, design, testbench and mutants at both levels
check-function:
	$(SIGNOFF) run signoff/ecmp_bank.toml --only lock,design,bench,mutants --out $(CHECK_OUT)/ecmp_bank
	$(SIGNOFF) run signoff/dory_ecmp.toml --only lock,design,bench,mutants --out $(CHECK_OUT)/dory_ecmp

# both levels' flow as far as it goes, equivalence of each level's last netlist, the routed partition's wires and
# slack, early sign-off and floorplan checks;
# the top places on the partition's views, so the levels run one after the other
check-flow:
	$(MAKE) -j1 bank-final bank-eq bank-views bank-check bank-check-bad bank-early bank-scan-shift bank-scan-shift-bad
	$(SIGNOFF) run signoff/ecmp_bank.toml --only routing,slack --out $(CHECK_OUT)/ecmp_bank_layout
	$(MAKE) -j1 top-place top-scan-shift
	$(MAKE) -j1 top-eq top-check top-check-bad top-early

help:
	@echo "check          continuous integration: function checks, flow, early sign-off, floorplan checks"
	@echo "bank           partition from RTL to GDS, views and pictures"
	@echo "top            top level to placement on the partition views"
	@echo "early          early sign-off of both levels' constraints"
	@echo "bank-scan-shift, top-scan-shift  shift every scan chain of a level's latest netlist"
	@echo "clean          remove every built file"
