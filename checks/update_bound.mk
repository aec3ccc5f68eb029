# ============================================================================
# update_bound.mk : proof of the gain-table update bound and of mutant 102
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
CHECKS_DIR ?= $(ROOT)/checks

UPDATE_BOUND_SECONDS ?= 1800
UPDATE_BOUND_DEPTH   ?= 20
UPDATE_BOUND_BUILD   := $(BUILD)/checks/update_bound

# Sign-off mutant 102 of rrc_top: read_enable stuck at 0 in the gain table's
# term write_request & read_enable, so that no update is ever held
UPDATE_BOUND_MUTANT := s\#(assign write_collides = write_request \& )read_enable\#\11'b0\#

# $(call update_bound,OUT,NAME,SECONDS,OPTIONS)
update_bound = python3 $(CHECKS_DIR)/update_bound.py --root $(ROOT) --out $(1) --name $(2) \
  --seconds $(3) --depth $(UPDATE_BOUND_DEPTH) $(4)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# One proof carries both results: under the camera stream rule no update
# meets a read of its own region, and the mutant's gain table, beside the
# RTL's and fed the same, has the same outputs and macro pins in every
# cycle. An induction step that fails, an error or a time-out fails.
check-update-bound:
	@$(call update_bound,$(UPDATE_BOUND_BUILD),mutant_102,$(UPDATE_BOUND_SECONDS),--mutant "$(UPDATE_BOUND_MUTANT)")

# ----------------------------------------------------------------------------
# Wrong inputs
# ----------------------------------------------------------------------------
# A camera that may also raise s_cam_tlast on beat 200 of a row breaks the
# fit sums' region count, so the proof must fail at fit_position. An edit
# that matches nothing must stop with an error, and a proof given no time
# has no verdict.

UPDATE_BOUND_FAULT := $(UPDATE_BOUND_BUILD)/fault

check-update-bound-fault:
	@rm -rf $(UPDATE_BOUND_FAULT) && mkdir -p $(UPDATE_BOUND_FAULT)
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),bad_last,$(UPDATE_BOUND_SECONDS),--define BAD_LAST) \
	    > $(UPDATE_BOUND_FAULT)/bad_last.log; then \
	  cat $(UPDATE_BOUND_FAULT)/bad_last.log; echo "check-update-bound-fault: the wrong stream rule passed"; exit 1; fi
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),unmatched,60,--mutant 's#no such text#none#') \
	    > $(UPDATE_BOUND_FAULT)/unmatched.log; then \
	  cat $(UPDATE_BOUND_FAULT)/unmatched.log; echo "check-update-bound-fault: an edit that matches nothing passed"; exit 1; fi
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),short,0,) > $(UPDATE_BOUND_FAULT)/short.log; then \
	  cat $(UPDATE_BOUND_FAULT)/short.log; echo "check-update-bound-fault: a proof with no time passed"; exit 1; fi
	@grep -q '^FAIL  bad_last *unproved *the induction step fails at .*fit_position' $(UPDATE_BOUND_FAULT)/bad_last.log && \
	  grep -q '^FAIL  unmatched *error *the edit did not change' $(UPDATE_BOUND_FAULT)/unmatched.log && \
	  grep -q '^FAIL  short *undecided *no verdict after 0 s' $(UPDATE_BOUND_FAULT)/short.log || \
	  { cat $(UPDATE_BOUND_FAULT)/*.log; echo "check-update-bound-fault: the check failed for another reason"; exit 1; }
	@echo "check-update-bound-fault: failed as expected"

.PHONY: check-update-bound check-update-bound-fault
