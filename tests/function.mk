.PHONY: x-check x-check-bad

X_CHECK_BUILD ?= $(BUILD)/x_check
X_CHECK_BENCH := tests/x_after_reset.sv
X_CHECK_TOP := x_after_reset
X_CHECK_BAD_CASE := tests/cases/x_check_bad
PYTHON ?= python3

# the kit's models of the cells in the RTL (clock gate, reset bypass), and the memory models of both levels
X_CHECK_CELLS = $(wildcard $(addprefix $(ASAP7)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_*.v AO_RVT_*.v INVBUF_RVT_*.v))
X_CHECK_MEMORIES = $(foreach macro,$(SRAM_MACROS),sim/$(macro).v)

# $(call x_check_files,RTL_FOLDER,FILE_LIST): the top's sources in the order of design.json, read from RTL_FOLDER
x_check_files = $(PYTHON) -c 'import json, sys; \
  files = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in json.load(open("design.json"))["files"]]; \
  print("\n".join(sys.argv[2:] + files + ["$(X_CHECK_BENCH)"]))' \
  $(1) $(X_CHECK_CELLS) $(X_CHECK_MEMORIES) > $(2)

# $(call x_check_run,FOLDER) passes on the bench's own verdict alone
x_check_run = $(call simulate,$(1)/files.f,$(X_CHECK_TOP),1,$(1)/run.log)

# four-state run of the top from power-up: every control output known from the end of the shortest legal reset
x-check:
	@test $(words $(X_CHECK_CELLS)) -eq 3 || { echo "cell models missing in $(ASAP7)/verilog/stdcell: $(X_CHECK_CELLS)"; false; }
	rm -rf $(X_CHECK_BUILD)/rtl && mkdir -p $(X_CHECK_BUILD)/rtl
	$(call x_check_files,rtl,$(X_CHECK_BUILD)/rtl/files.f)
	$(call x_check_run,$(X_CHECK_BUILD)/rtl) || { tail -20 $(X_CHECK_BUILD)/rtl/run.log; false; }
	grep -q "^X CHECK PASS" $(X_CHECK_BUILD)/rtl/run.log
	@tail -2 $(X_CHECK_BUILD)/rtl/run.log

# A copy of the RTL with one register's reset taken out must fail the same check on that output.
x-check-bad:
	@test $(words $(X_CHECK_CELLS)) -eq 3 || { echo "cell models missing in $(ASAP7)/verilog/stdcell: $(X_CHECK_CELLS)"; false; }
	rm -rf $(X_CHECK_BUILD)/bad && mkdir -p $(X_CHECK_BUILD)/bad
	cp -r rtl $(X_CHECK_BUILD)/bad/rtl
	for script in $(X_CHECK_BAD_CASE)/*.sed; do \
	  source=rtl/$$(basename $$script .sed).sv; \
	  sed -f $$script $$source > $(X_CHECK_BUILD)/bad/$$source || exit 1; \
	  if cmp -s $$source $(X_CHECK_BUILD)/bad/$$source; then echo "$$script changes nothing in $$source"; exit 1; fi; \
	done
	$(call x_check_files,$(X_CHECK_BUILD)/bad/rtl,$(X_CHECK_BUILD)/bad/files.f)
	$(call x_check_run,$(X_CHECK_BUILD)/bad); \
	  test $$? -ne 0 && grep -q "^X CHECK FAIL" $(X_CHECK_BUILD)/bad/run.log \
	  && grep -m 3 "control output unknown" $(X_CHECK_BUILD)/bad/run.log
