# ============================================================================
# mutant_runs.mk : bench runs that kill the sign-off mutants
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks
SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

MUTANT_THREADS ?= 4

include $(TOOLS_DIR)/mutant_runs_tools.mk

MUTANT_RUNS_BUILD := $(BUILD)/checks/mutant_runs

# The memory models instantiate cores from files of other names
MUTANT_LIBRARY := -y $(SRAM_DIR)/verilog +libext+.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Bound checks of rules that no port shows
MUTANT_MONITORS := $(CHECKS_DIR)/gain_table_reset_check.sv $(CHECKS_DIR)/sequencer_height_check.sv

# $(call mutant_runs,TABLE,DIR,MONITORS)
mutant_runs = python3 $(CHECKS_DIR)/mutant_runs.py --root $(ROOT) --table $(1) --out $(2) \
  $(addprefix --monitor ,$(3)) --library "$(MUTANT_LIBRARY)" --assertion '$(MUTANT_ASSERTION)' -- $(MUTANT_SIM)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each mutant of the table must fail one of its runs, by a bench error, a
# failed assertion or a hang, and the runs must pass on the unchanged RTL
check-mutant-runs:
	@$(call mutant_runs,$(CHECKS_DIR)/mutant_runs.txt,$(MUTANT_RUNS_BUILD)/table,$(MUTANT_MONITORS))

# ----------------------------------------------------------------------------
# Wrong table
# ----------------------------------------------------------------------------
# A mutant paired with a run that never stalls the window survives, and an
# edit that matches nothing leaves the file as it was. Both must fail. Mutant
# 95 must fail on the gain table's reset check alone, and survive without it,
# and mutant next-height on the sequencer's height check alone.

MUTANT_RUNS_FAULT := $(MUTANT_RUNS_BUILD)/fault

check-mutant-runs-fault:
	@rm -rf $(MUTANT_RUNS_FAULT) && mkdir -p $(MUTANT_RUNS_FAULT)
	@grep '^100-line0 ' $(CHECKS_DIR)/mutant_runs.txt | sed 's/| test=gaps,then=line_stall$$/| test=reset/' \
	  > $(MUTANT_RUNS_FAULT)/table.txt
	@grep -q '| test=reset$$' $(MUTANT_RUNS_FAULT)/table.txt || \
	  { echo "check-mutant-runs-fault: the table was not changed"; exit 1; }
	@echo 'unmatched | rtl/rrc_window.sv | s#no such text#none# | test=reset' >> $(MUTANT_RUNS_FAULT)/table.txt
	@grep '^95 ' $(CHECKS_DIR)/mutant_runs.txt > $(MUTANT_RUNS_FAULT)/table95.txt || \
	  { echo "check-mutant-runs-fault: mutant 95 is not in the table"; exit 1; }
	@grep '^next-height ' $(CHECKS_DIR)/mutant_runs.txt >> $(MUTANT_RUNS_FAULT)/table95.txt || \
	  { echo "check-mutant-runs-fault: mutant next-height is not in the table"; exit 1; }
	@cat $(MUTANT_RUNS_FAULT)/table95.txt >> $(MUTANT_RUNS_FAULT)/table.txt
	@if $(call mutant_runs,$(MUTANT_RUNS_FAULT)/table.txt,$(MUTANT_RUNS_FAULT)/runs,$(MUTANT_MONITORS)) \
	    > $(MUTANT_RUNS_FAULT)/check.log; then \
	  cat $(MUTANT_RUNS_FAULT)/check.log; echo "check-mutant-runs-fault: the wrong table passed"; exit 1; fi
	@grep -q '^FAIL  100-line0 *survived test=reset$$' $(MUTANT_RUNS_FAULT)/check.log && \
	  grep -q '^FAIL  unmatched *the edit did not change' $(MUTANT_RUNS_FAULT)/check.log && \
	  grep -q '^ *95 *test=reset .* failed assertions, first gain_table_reset_check\.sv:[0-9]* [^ ]*\.u_gain_table\.[^ ]*\.no_write_before_read$$' \
	    $(MUTANT_RUNS_FAULT)/check.log && \
	  grep -q '^PASS  95 *killed by test=reset$$' $(MUTANT_RUNS_FAULT)/check.log && \
	  grep -q '^ *next-height *test=frame_seam,then=late_header .* failed assertions, first sequencer_height_check\.sv:[0-9]* [^ ]*\.u_sequencer\.[^ ]*\.next_height_taken$$' \
	    $(MUTANT_RUNS_FAULT)/check.log && \
	  grep -q '^PASS  next-height *killed by test=frame_seam,then=late_header$$' $(MUTANT_RUNS_FAULT)/check.log || \
	  { cat $(MUTANT_RUNS_FAULT)/check.log; echo "check-mutant-runs-fault: the check failed for another reason"; exit 1; }
	@if $(call mutant_runs,$(MUTANT_RUNS_FAULT)/table95.txt,$(MUTANT_RUNS_FAULT)/unbound,) \
	    > $(MUTANT_RUNS_FAULT)/unbound.log; then \
	  cat $(MUTANT_RUNS_FAULT)/unbound.log; echo "check-mutant-runs-fault: mutant 95 or next-height died without the bound checks"; exit 1; fi
	@grep -q '^FAIL  95 *survived test=reset$$' $(MUTANT_RUNS_FAULT)/unbound.log && \
	  grep -q '^FAIL  next-height *survived test=frame_seam,then=late_header$$' $(MUTANT_RUNS_FAULT)/unbound.log || \
	  { cat $(MUTANT_RUNS_FAULT)/unbound.log; echo "check-mutant-runs-fault: the run without the reset check failed for another reason"; exit 1; }
	@echo "check-mutant-runs-fault: failed as expected"

.PHONY: check-mutant-runs check-mutant-runs-fault
