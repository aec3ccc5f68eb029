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
# Release 2.1's fit sums restart their region count at every s_cam_tlast,
# which the camera rule allows on any beat, so the same proof on its
# sources, mutant 102 included, must fail at fit_position, in the induction
# step or from reset. An edit that matches nothing must stop with an error,
# and a proof given no time has no verdict. Each case is judged by its own
# verdict line.

UPDATE_BOUND_FAULT   := $(UPDATE_BOUND_BUILD)/fault
UPDATE_BOUND_RELEASE := $(BASE_DIR)

# Verdict lines expected of the three cases
UPDATE_BOUND_EXPECT_release_2_1 := (unproved +the induction step fails at|failed +counterexample from reset at) [a-z_0-9, ]*fit_position
UPDATE_BOUND_EXPECT_unmatched   := error +the edit did not change rrc_gain_table.sv
UPDATE_BOUND_EXPECT_short       := undecided +no verdict after 0 s

# $(call update_bound_expect,NAME) requires the verdict line of case NAME
# to be the one expected and shows it
update_bound_expect = line=$$(grep '^FAIL  $(1) ' $(UPDATE_BOUND_FAULT)/$(1).log); \
  if echo "$$line" | grep -Eq '$(UPDATE_BOUND_EXPECT_$(1))'; then echo "check-update-bound-fault: $$line"; \
  else cat $(UPDATE_BOUND_FAULT)/$(1).log; echo "check-update-bound-fault: $(1) failed for another reason"; exit 1; fi

check-update-bound-fault: base-rtl
	@rm -rf $(UPDATE_BOUND_FAULT) && mkdir -p $(UPDATE_BOUND_FAULT)
	@test -f $(UPDATE_BOUND_RELEASE)/rtl/rrc_fit_sums.sv || \
	  { echo "check-update-bound-fault: no release sources in $(call shown,$(UPDATE_BOUND_RELEASE))/rtl"; exit 1; }
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),release_2_1,$(UPDATE_BOUND_SECONDS),--sources $(UPDATE_BOUND_RELEASE) \
	    --mutant "$(UPDATE_BOUND_MUTANT)") \
	    > $(UPDATE_BOUND_FAULT)/release_2_1.log; then \
	  cat $(UPDATE_BOUND_FAULT)/release_2_1.log; echo "check-update-bound-fault: the release 2.1 sources passed"; exit 1; fi
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),unmatched,60,--mutant 's#no such text#none#') \
	    > $(UPDATE_BOUND_FAULT)/unmatched.log; then \
	  cat $(UPDATE_BOUND_FAULT)/unmatched.log; echo "check-update-bound-fault: an edit that matches nothing passed"; exit 1; fi
	@if $(call update_bound,$(UPDATE_BOUND_FAULT),short,0,) > $(UPDATE_BOUND_FAULT)/short.log; then \
	  cat $(UPDATE_BOUND_FAULT)/short.log; echo "check-update-bound-fault: a proof with no time passed"; exit 1; fi
	@$(call update_bound_expect,release_2_1)
	@$(call update_bound_expect,unmatched)
	@$(call update_bound_expect,short)
	@echo "check-update-bound-fault: failed as expected"

.PHONY: check-update-bound check-update-bound-fault
