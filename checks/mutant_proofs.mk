# ============================================================================
# mutant_proofs.mk : equivalence proofs of the sign-off mutants
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
CHECKS_DIR ?= $(ROOT)/checks

MUTANT_PROOF_SECONDS ?= 300

MUTANT_PROOFS_BUILD := $(BUILD)/checks/mutant_proofs

# $(call mutant_proofs,TABLE,DIR,SECONDS)
mutant_proofs = python3 $(CHECKS_DIR)/mutant_proofs.py --root $(ROOT) --table $(1) --out $(2) --seconds $(3)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each mutant of the table must be proved equal to the RTL. A difference, an
# error or a proof that is still open at the time-out fails.
check-mutant-proofs:
	@$(call mutant_proofs,$(CHECKS_DIR)/mutant_proofs.txt,$(MUTANT_PROOFS_BUILD)/table,$(MUTANT_PROOF_SECONDS))

# ----------------------------------------------------------------------------
# Wrong table
# ----------------------------------------------------------------------------
# The window's frame_take without its reset differs from the RTL right after
# a reset, a gain table whose frame_start changes in a read cycle differs in
# its next writes, an edit that matches nothing leaves the file as it was,
# and a proof given no time has no verdict. All must fail.

MUTANT_PROOFS_FAULT := $(MUTANT_PROOFS_BUILD)/fault

check-mutant-proofs-fault:
	@rm -rf $(MUTANT_PROOFS_FAULT) && mkdir -p $(MUTANT_PROOFS_FAULT)
	@scope=$$(grep -m 1 '^[0-9].* | top=rrc_window ' $(CHECKS_DIR)/mutant_proofs.txt | sed 's/.* | //'); \
	  table=$$(grep -m 1 ' | top=rrc_gain_table_sampled ' $(CHECKS_DIR)/mutant_proofs.txt | sed 's/.* | //'); \
	  test -n "$$scope" -a -n "$$table" || { echo "check-mutant-proofs-fault: a scope is missing from the table"; exit 1; }; \
	  printf '%s\n' "frame_take | rtl/rrc_window_sequencer.sv | s#^( *)frame_take      <= 1'b0;#\1// lost reset# | $$scope" \
	    "table_read | checks/mutant_proof_gain_table.sv | s#(assign frame_start_used = frame_start);#\1 ^ frame_noise;# | $$table" \
	    "unmatched | rtl/rrc_window.sv | s#no such text#none# | $$scope" > $(MUTANT_PROOFS_FAULT)/table.txt
	@if $(call mutant_proofs,$(MUTANT_PROOFS_FAULT)/table.txt,$(MUTANT_PROOFS_FAULT)/proofs,300) \
	    > $(MUTANT_PROOFS_FAULT)/check.log; then \
	  cat $(MUTANT_PROOFS_FAULT)/check.log; echo "check-mutant-proofs-fault: the wrong table passed"; exit 1; fi
	@if $(call mutant_proofs,$(CHECKS_DIR)/mutant_proofs.txt,$(MUTANT_PROOFS_FAULT)/short,0) \
	    > $(MUTANT_PROOFS_FAULT)/short.log; then \
	  cat $(MUTANT_PROOFS_FAULT)/short.log; echo "check-mutant-proofs-fault: a proof with no time passed"; exit 1; fi
	@grep -q '^FAIL  frame_take *failed *outputs differ' $(MUTANT_PROOFS_FAULT)/check.log && \
	  grep -q '^FAIL  table_read *failed *outputs differ' $(MUTANT_PROOFS_FAULT)/check.log && \
	  grep -q '^FAIL  unmatched *error *the edit did not change' $(MUTANT_PROOFS_FAULT)/check.log && \
	  ! grep -q '^PASS' $(MUTANT_PROOFS_FAULT)/short.log && \
	  grep -q '^FAIL  [^ ]* *undecided *no verdict after 0 s' $(MUTANT_PROOFS_FAULT)/short.log || \
	  { cat $(MUTANT_PROOFS_FAULT)/check.log $(MUTANT_PROOFS_FAULT)/short.log; \
	    echo "check-mutant-proofs-fault: the check failed for another reason"; exit 1; }
	@echo "check-mutant-proofs-fault: failed as expected"

.PHONY: check-mutant-proofs check-mutant-proofs-fault
