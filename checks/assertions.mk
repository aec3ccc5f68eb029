# ============================================================================
# assertions.mk : testbench runs with the RTL's assertions evaluated
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks
SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PACKAGE    ?= $(ROOT)/rtl/rrc_pkg.sv
RTL        ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))

include $(TOOLS_DIR)/assertions_tools.mk

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

ASSERTIONS_SEED      ?= 1
ASSERTIONS_THREADS   ?= 4
ASSERTIONS_JOBS      ?= 6
ASSERTIONS_TIMEOUT_S ?= 300
ASSERTIONS_BUILD     := $(BUILD)/checks/assertions

# The runs and the period are those of the sign-off bench. A run is named
# after its plusargs as sign-off names it (test=workload).
ASSERTIONS_RUNS := $(shell python3 -c 'import json; \
  bench = json.load(open("$(ROOT)/design.json"))["bench"]; \
  print(" ".join(",".join(word.lstrip("+") for word in entry.split()) for entry in bench["plusargs"]))' 2>/dev/null)
ASSERTIONS_PERIOD_NS := $(shell python3 -c 'import json; \
  print(json.load(open("$(ROOT)/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# Bound checks of rules that no port shows
ASSERTIONS_MONITORS := $(CHECKS_DIR)/gain_table_reset_check.sv

# The memory models instantiate cores from files of other names
ASSERTIONS_LIBRARY := -y $(SRAM_DIR)/verilog +libext+.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call assertions_run,DIR) starts the run that xargs names in @run@ and
# writes its exit status and seconds to DIR/@run@.status
assertions_run = start=$$(date +%s); \
  plusargs="$$(echo @run@ | sed "s/^/+/; s/,/ +/g") +period_ns=$(ASSERTIONS_PERIOD_NS)"; \
  timeout -k 10 $(ASSERTIONS_TIMEOUT_S) $(call assertions_sim,$(1),$$plusargs,$(1)/@run@.log); \
  echo $$? $$(( $$(date +%s) - start )) > $(1)/@run@.status

# $(call assertions_check,DIR,RTL,TARGET) runs every bench run on the sources
# in RTL, ASSERTIONS_JOBS at a time, and prints one line for each run
assertions_check = ( \
  if [ -z "$(ASSERTIONS_RUNS)" ] || [ -z "$(ASSERTIONS_PERIOD_NS)" ]; then \
    echo "$(3): no bench runs or clock period in design.json"; exit 1; fi; \
  command -v $(SIM_TOOL) > /dev/null || { echo "$(3): the simulator is not installed"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(2) $(CHECKS_DIR)/sg13g2_slgcp_1.sv $(ROOT)/tb/rrc_tb.sv $(ASSERTIONS_MONITORS) \
    $(ASSERTIONS_LIBRARY) > $(1)/files.f && \
  printf '%s\n' $(ASSERTIONS_RUNS) | \
    xargs -P $(ASSERTIONS_JOBS) -I @run@ sh -c '$(call assertions_run,$(1))'; \
  failed=0; \
  for run in $(ASSERTIONS_RUNS); do \
    log=$(1)/$$run.log; status=1; seconds=0; \
    [ -f $(1)/$$run.status ] && read status seconds < $(1)/$$run.status; \
    $(call assertions_failed,$$log) | sed 's|^[^ ]*/||' > $(1)/$$run.assertions; \
    last=$$(grep -v '^[[:space:]]*$$' $$log 2>/dev/null | tail -1); \
    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
      result="timed out after $(ASSERTIONS_TIMEOUT_S) s"; \
    elif [ -s $(1)/$$run.assertions ]; then \
      result="$$(wc -l < $(1)/$$run.assertions) assertion failures, first $$(head -1 $(1)/$$run.assertions)"; \
    elif [ $$status -ne 0 ]; then \
      result="exit $$status, last line: $$last"; \
    elif [ "$$last" != "BENCH PASS" ]; then \
      result="no BENCH PASS, last line: $$last"; \
    else \
      result=""; \
    fi; \
    if [ -z "$$result" ]; then printf 'PASS  %-18s %4s s\n' $$run $$seconds; \
    else printf 'FAIL  %-18s %4s s  %s\n' $$run $$seconds "$$result"; failed=$$((failed + 1)); fi; \
  done; \
  if [ $$failed -ne 0 ]; then \
    echo "$(3): $$failed of $(words $(ASSERTIONS_RUNS)) runs failed, see $(patsubst $(ROOT)/%,%,$(1))"; exit 1; fi; \
  echo "$(3): all $(words $(ASSERTIONS_RUNS)) runs passed" )

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Sign-off builds the bench without its assertions, so this is the only place
# where they and the bound checks are evaluated
check-assertions:
	@$(call assertions_check,$(ASSERTIONS_BUILD)/rtl,$(RTL),check-assertions)

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
# A prediction FIFO of 11 entries, one below the reference credit, must
# overflow in some run and stop it on the FIFO's no_overflow assertion. A
# gain table whose held-update flag resets to 1, with the held update's
# parity reset to that of the first frame's windows, writes its memory
# before the first read and must fail the gain table's reset check. (Since
# release 3.0 the held update's fields have a reset of their own, whose
# parity differs from the first frame's, so the flag alone writes nothing.)

ASSERTIONS_FAULT     := $(ASSERTIONS_BUILD)/fault
ASSERTIONS_FAULT_RTL := $(patsubst $(ROOT)/rtl/%,$(ASSERTIONS_FAULT)/source/%,$(RTL))
ASSERTIONS_TABLE     := $(ASSERTIONS_BUILD)/fault_table
ASSERTIONS_TABLE_RTL := $(patsubst $(ROOT)/rtl/%,$(ASSERTIONS_TABLE)/source/%,$(RTL))

check-assertions-fault:
	@rm -rf $(ASSERTIONS_FAULT)/source && mkdir -p $(ASSERTIONS_FAULT)/source
	@cp $(filter $(ROOT)/rtl/%,$(RTL)) $(ASSERTIONS_FAULT)/source/
	@sed -i -E 's/^( *localparam int FIFO_DEPTH *= *)[0-9]+;/\111;/' $(ASSERTIONS_FAULT)/source/rrc_pkg.sv
	@grep -q '^ *localparam int FIFO_DEPTH *= *11;' $(ASSERTIONS_FAULT)/source/rrc_pkg.sv || \
	  { echo "check-assertions-fault: FIFO_DEPTH was not changed"; exit 1; }
	@if $(call assertions_check,$(ASSERTIONS_FAULT)/runs,$(ASSERTIONS_FAULT_RTL),check-assertions); then \
	  echo "check-assertions-fault: the damaged design passed"; exit 1; fi; \
	  cat $(ASSERTIONS_FAULT)/runs/*.assertions | grep -q '^rrc_ref_fifo\.sv:[0-9]* .*\.u_fifo\.no_overflow$$' || \
	    { echo "check-assertions-fault: the check failed for another reason"; exit 1; }
	@rm -rf $(ASSERTIONS_TABLE)/source && mkdir -p $(ASSERTIONS_TABLE)/source
	@cp $(filter $(ROOT)/rtl/%,$(RTL)) $(ASSERTIONS_TABLE)/source/
	@sed -i -E 's/^( *hold_valid <= )1.b0;/\11\x27b1;/; s/^( *update_parity <= )1.b0;/\11\x27b1;/' \
	  $(ASSERTIONS_TABLE)/source/rrc_gain_table.sv
	@grep -q "^ *hold_valid <= 1'b1;" $(ASSERTIONS_TABLE)/source/rrc_gain_table.sv && \
	  grep -q "^ *update_parity <= 1'b1;" $(ASSERTIONS_TABLE)/source/rrc_gain_table.sv || \
	  { echo "check-assertions-fault: the resets of hold_valid and update_parity were not changed"; exit 1; }
	@if $(call assertions_check,$(ASSERTIONS_TABLE)/runs,$(ASSERTIONS_TABLE_RTL),check-assertions); then \
	  echo "check-assertions-fault: the damaged gain table passed"; exit 1; fi; \
	  cat $(ASSERTIONS_TABLE)/runs/*.assertions | \
	    grep -q '^gain_table_reset_check\.sv:[0-9]* .*\.u_gain_table\..*\.no_write_before_read$$' || \
	    { echo "check-assertions-fault: the gain table check failed for another reason"; exit 1; }
	@echo "check-assertions-fault: failed as expected"

.PHONY: check-assertions check-assertions-fault
