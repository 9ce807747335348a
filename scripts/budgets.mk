# partition port budgets and clock latency, measured flat in all eight placements

BUDGETS := $(METRICS_BUILD)/budgets
BUDGET_MODES := func shift
BUDGET_CORNERS := slow fast
BUDGET_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
BUDGET_TOP_SPEF ?= $(TOP_FLAT_SPEF)
BUDGET_BANK_NETLIST ?= $(BANK_VIEWS)/ecmp_bank.v
budget_bank_spef = $(BANK_VIEWS)/$(1).spef
budget_libs = $(call corner_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))) $(sram_libs)

# Arrival of core_clk after the clk pin: corner, target and tolerance in ps, as the specification
# derives them (Clock arrival targets). The clock pin leads the partition's port registers by the
# partition's own insertion to them (235.0 ps slow, 129.7 ps fast). The typical corner is not timed here.
PARTITION_PORT_REGISTERS_PS := slow 518 30 fast 308 30
PARTITION_CLOCK_PIN_PS := slow 283 30 fast 178 30

# the block's port registers, reported beside the published figure
BUDGET_BLOCK_PORTS := req_* res_* down_*

# $(call budget_session,MODE,CORNER,PARTITION_SDC,BANKS,CLOCK_PIN,PORT_REGISTERS,OUT)
budget_session = mkdir -p $(7) && env BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_OUT=$(7) \
  BUDGET_LIBS='$(strip $(call budget_libs,$(2)))' BUDGET_TOP=dory_ecmp BUDGET_PARTITION=ecmp_bank BUDGET_BANKS='$(4)' \
  BUDGET_TOP_NETLIST=$(BUDGET_TOP_NETLIST) BUDGET_TOP_SPEF=$(BUDGET_TOP_SPEF) BUDGET_TOP_SDC=constraints/dory_ecmp/$(1).sdc \
  BUDGET_BANK_NETLIST=$(BUDGET_BANK_NETLIST) BUDGET_BANK_SPEF=$(call budget_bank_spef,$(2)) BUDGET_BANK_SDC=$(3) \
  BUDGET_CLOCK=core_clk BUDGET_CLOCK_PORT=clk BUDGET_SCAN_ENABLE=scan_en BUDGET_BLOCK_PORTS='$(BUDGET_BLOCK_PORTS)' \
  BUDGET_CLOCK_PIN_PS='$(5)' BUDGET_PORT_REGISTERS_PS='$(6)' \
  $(METRICS_SHELL) scripts/partition_budgets.tcl > $(7)/$(1).$(2).log 2>&1

budget_inputs = $(BUDGET_TOP_NETLIST) $(BUDGET_TOP_SPEF) $(BUDGET_BANK_NETLIST) \
  $(foreach corner,$(BUDGET_CORNERS),$(call budget_bank_spef,$(corner)))
budget_reports = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGETS)/$(mode).$(corner).budgets))

.PHONY: partition-budgets partition-budgets-bad

# One session a mode and corner, one after the other, because the flat top takes several GB. A session
# that stops early leaves no report, which fails the summary.
partition-budgets: metrics-always
	$(call need,$(budget_inputs))
	$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS), \
	  $(call budget_session,$(mode),$(corner),constraints/ecmp_bank/$(mode).sdc,$(BANKS), \
	    $(PARTITION_CLOCK_PIN_PS),$(PARTITION_PORT_REGISTERS_PS),$(BUDGETS)) || true;))
	result=PASS; \
	for report in $(budget_reports); do \
	  if test -s $$report; then cat $$report; else echo "missing report: $$report"; tail -5 $${report%.budgets}.log; fi; \
	  test "$$(tail -1 $$report 2>/dev/null)" = PASS || result=FAIL; \
	  echo; \
	done > $(BUDGETS)/partition_budgets.txt; \
	echo $$result >> $(BUDGETS)/partition_budgets.txt; \
	grep -v '^miss: ' $(BUDGETS)/partition_budgets.txt; \
	echo "$$(grep -c '^miss: ' $(BUDGETS)/partition_budgets.txt) misses in $(BUDGETS)/partition_budgets.txt"; \
	test $$result = PASS

# The bad case holds budgets of 250 ps, which the top's side misses, and asks for the arrivals that the
# plan had before the block was routed. The list names a ninth instance, which the top does not have.
BAD_BUDGETS := $(METRICS_BUILD)/bad/partition_budgets
partition-budgets-bad: metrics-always
	$(call need,$(budget_inputs))
	! { $(call budget_session,func,slow,$(BAD)/partition_budgets_bad/func.sdc,$(BANKS) u_bank8, \
	  slow 150 30,slow 300 30,$(BAD_BUDGETS)); }
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,input setup at .* beyond the budget)
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,output setup at .* beyond the budget)
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,clock pin at .* target 150)
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,port registers at .* target 300)
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,no instance u_bank8)
	$(call expect_miss,$(BAD_BUDGETS)/func.slow.budgets,8 instances of ecmp_bank. 9 named)
