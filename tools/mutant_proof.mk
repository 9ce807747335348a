# equivalence of a mutated unit with its original RTL
# $(call prove_mutant,NAME,TOP,SOURCES,FILE,CLOCKS,BLACK_BOXES,CONSTANTS)
# The edit of FILE is the target's MUTANT_EDIT, a Perl substitution with /g that must match exactly one
# place. MUTANT_BUILD/NAME/verdict holds equal, different, undecided or failed, and only equal passes.
MUTANT_BUILD ?= $(BUILD)/mutant_proof
MUTANT_BUDGET_S ?= 1800
MUTANT_LIBS = $(slow_libs) $(sram_libs)

prove_mutant = env MUTANT_TOP='$(strip $(2))' MUTANT_FOLDER='$(MUTANT_BUILD)/$(strip $(1))' \
    MUTANT_SOURCES='$(strip $(3))' MUTANT_FILE='$(strip $(4))' MUTANT_CLOCKS='$(strip $(5))' \
    MUTANT_BLACK_BOXES='$(strip $(6))' MUTANT_CONSTANTS='$(strip $(7))' \
    MUTANT_LIBS='$(MUTANT_LIBS)' MUTANT_DONT_USE='$(DONT_USE_COMMON)' \
    MUTANT_THREADS=$(EQ_THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET_S) \
    MUTANT_GATESYN='$(GATESYN)' MUTANT_EQCHECK='$(EQCHECK)' \
  tools/mutant_proof.sh

.PHONY: mutant-proof mutant-proof-bad mutant-proof-ring-offset mutant-proof-bypass-select mutant-proof-table-gate \
  mutant-proof-signature

# The table gate's and the signature's proofs end undecided, so those two survivors stay open and their
# targets stand apart.
mutant-proof: mutant-proof-ring-offset mutant-proof-bypass-select

# bank 2's ring order: bit 0 of the offset of bucket 6 inverted where bucket 5's earlier buckets are
# found, and bucket 6 always lies one step after bucket 5
DECIDE_RTL := rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv rtl/ecmp_bank_register.sv rtl/ecmp_bank_decide.sv

mutant-proof-ring-offset: export MUTANT_EDIT := s/(offset_k = 3.\(k\) - check_own_bucket;)/$$1\n        if (j == 5 && k == 6) offset_k[0] = ~offset_k[0];/g
mutant-proof-ring-offset:
	$(call prove_mutant,ring_offset,ecmp_bank_decide,$(DECIDE_RTL),rtl/ecmp_bank_decide.sv,clk,,)

# the fabric reset's synchronizer in the core domain: the bypass select's input stuck at 0
mutant-proof-bypass-select: export MUTANT_EDIT := s/\.A\(scan_mode\),/.A(1\x27b0),/g
mutant-proof-bypass-select:
	$(call prove_mutant,bypass_select,reset_sync,rtl/reset_sync.sv,rtl/reset_sync.sv,clk,,)

# The proof must find a mutant of the same unit that does change an output: bucket 4's offset,
# one step before bucket 5's, with bit 0 inverted.
MUTANT_BAD_CASE := tests/cases/mutant_proof_bad
mutant-proof-bad: export MUTANT_EDIT := $(file < $(MUTANT_BAD_CASE)/ecmp_bank_decide.pl)
mutant-proof-bad:
	$(call prove_mutant,bad,ecmp_bank_decide,$(DECIDE_RTL),rtl/ecmp_bank_decide.sv,clk,,); \
	  test $$? -eq 1 && grep -qx different $(MUTANT_BUILD)/bad/verdict

# Stage 6's table-write clock gate with its test enable inverted reloads the stage's table registers in
# every cycle. The stage's outputs then differ while its tbl_valid is low, and bank 6 passes tbl_data to the
# bucket memories' write data in every cycle, so the proof takes the stage and the partition together, with
# the bucket memories from their model.
SCOPE_RTL = rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv rtl/dory_bank_stage.sv \
  $(filter-out rtl/ecmp_pkg.sv rtl/cell_clock_gate.sv,$(BANK_RTL)) sim/fakeram_256x128.v

mutant-proof-table-gate: MUTANT_LIBS = $(slow_libs) $(ASAP7_LIB)/fakeregfile_128x64.lib
mutant-proof-table-gate: export MUTANT_SCOPE := dory_bank_stage ecmp_bank rst_out_n=rst_n
mutant-proof-table-gate: export MUTANT_GOLDEN_X := dont_care
mutant-proof-table-gate: export MUTANT_MEMORY_BITS := 32768
mutant-proof-table-gate: export MUTANT_EDIT := s/(u_tbl_gate \(\n(?:.*\n){2}\s*\.test_enable\()scan_en\)/$$1~scan_en)/g
mutant-proof-table-gate:
	$(call prove_mutant,table_gate,stage_and_bank,$(SCOPE_RTL),rtl/dory_bank_stage.sv,clk,,scan_en=0)

# bank 5's input register holds signature bit 17 inverted, on the whole partition with its flowlet
# store from the memory model, since every entry that it writes holds the inverted bit and parity
BANK_RTL_MODEL = $(BANK_RTL) sim/fakeregfile_128x64.v

mutant-proof-signature: MUTANT_LIBS = $(slow_libs) $(ASAP7_LIB)/fakeram_256x128.lib
mutant-proof-signature: export MUTANT_GOLDEN_X := dont_care
mutant-proof-signature: export MUTANT_MEMORY_BITS := 8192
mutant-proof-signature: export MUTANT_EDIT := s/(\n  always_ff \@\(posedge clk\) begin\n)(.*?)in_req_sig    <= req_sig;/\n  logic [SIG_W-1:0] held_sig;\n  assign in_req_sig = held_sig ^ (SIG_W\x27(1) << 17);\n$$1$$2held_sig      <= req_sig;/gs
mutant-proof-signature:
	$(call prove_mutant,signature,ecmp_bank,$(BANK_RTL_MODEL),rtl/ecmp_bank_input.sv,clk,,scan_en=0)
