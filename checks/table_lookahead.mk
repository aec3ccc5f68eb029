# ============================================================================
# table_lookahead.mk : proof of the gain table's read look-ahead
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
CHECKS_DIR ?= $(ROOT)/checks

TABLE_LOOKAHEAD_SECONDS ?= 600
TABLE_LOOKAHEAD_DEPTH   ?= 4
TABLE_LOOKAHEAD_BUILD   := $(BUILD)/checks/table_lookahead

# $(call table_lookahead,OUT,NAME,SECONDS,OPTIONS)
table_lookahead = python3 $(CHECKS_DIR)/table_lookahead.py --root $(ROOT) --out $(1) --name $(2) \
  --seconds $(3) --depth $(TABLE_LOOKAHEAD_DEPTH) $(4)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The gain table alone, every input free. A failed or unproved property,
# an error or a time-out fails.
check-table-lookahead:
	@$(call table_lookahead,$(TABLE_LOOKAHEAD_BUILD),table_lookahead,$(TABLE_LOOKAHEAD_SECONDS),--sources $(ROOT))

# ----------------------------------------------------------------------------
# Wrong inputs
# ----------------------------------------------------------------------------
# A table that looks the flag up in the present flags misses a write or a
# frame start at the look-up edge, so the proof of its copy must fail at
# ahead_flag_exact with a trace from reset. An edit that matches nothing
# must stop with an error, and a proof given no time has no verdict. Each
# case is judged by its own verdict line.

TABLE_LOOKAHEAD_FAULT := $(TABLE_LOOKAHEAD_BUILD)/fault
TABLE_LOOKAHEAD_STALE := s\#(ahead_flag +<= )initial_next(\[ahead_index\];)\#\1initial_flag\2\#

# Verdict lines expected of the three cases
TABLE_LOOKAHEAD_EXPECT_stale_lookup := failed +counterexample from reset at [a-z_, ]*ahead_flag_exact
TABLE_LOOKAHEAD_EXPECT_unmatched    := error +the edit did not change rrc_gain_table.sv
TABLE_LOOKAHEAD_EXPECT_short        := undecided +no verdict after 0 s

# $(call table_lookahead_expect,NAME) requires the verdict line of case
# NAME to be the one expected and shows it
table_lookahead_expect = line=$$(grep '^FAIL  $(1) ' $(TABLE_LOOKAHEAD_FAULT)/$(1).log); \
  if echo "$$line" | grep -Eq '$(TABLE_LOOKAHEAD_EXPECT_$(1))'; then echo "check-table-lookahead-fault: $$line"; \
  else cat $(TABLE_LOOKAHEAD_FAULT)/$(1).log; echo "check-table-lookahead-fault: $(1) failed for another reason"; exit 1; fi

check-table-lookahead-fault:
	@rm -rf $(TABLE_LOOKAHEAD_FAULT) && mkdir -p $(TABLE_LOOKAHEAD_FAULT)
	@if $(call table_lookahead,$(TABLE_LOOKAHEAD_FAULT),stale_lookup,$(TABLE_LOOKAHEAD_SECONDS),--sources $(ROOT) \
	    --edit "$(TABLE_LOOKAHEAD_STALE)") > $(TABLE_LOOKAHEAD_FAULT)/stale_lookup.log; then \
	  cat $(TABLE_LOOKAHEAD_FAULT)/stale_lookup.log; echo "check-table-lookahead-fault: the stale look-up passed"; exit 1; fi
	@if $(call table_lookahead,$(TABLE_LOOKAHEAD_FAULT),unmatched,60,--sources $(ROOT) --edit 's#no such text#none#') \
	    > $(TABLE_LOOKAHEAD_FAULT)/unmatched.log; then \
	  cat $(TABLE_LOOKAHEAD_FAULT)/unmatched.log; echo "check-table-lookahead-fault: an edit that matches nothing passed"; exit 1; fi
	@if $(call table_lookahead,$(TABLE_LOOKAHEAD_FAULT),short,0,--sources $(ROOT)) > $(TABLE_LOOKAHEAD_FAULT)/short.log; then \
	  cat $(TABLE_LOOKAHEAD_FAULT)/short.log; echo "check-table-lookahead-fault: a proof with no time passed"; exit 1; fi
	@$(call table_lookahead_expect,stale_lookup)
	@$(call table_lookahead_expect,unmatched)
	@$(call table_lookahead_expect,short)
	@echo "check-table-lookahead-fault: failed as expected"

.PHONY: check-table-lookahead check-table-lookahead-fault
