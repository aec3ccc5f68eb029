# ============================================================================
# area_window.mk : window and fit units against their release 1.1 sources
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks

include $(TOOLS_DIR)/area_tools.mk

# ----------------------------------------------------------------------------
# Random co-simulation
# ----------------------------------------------------------------------------

AREA_WINDOW_BASE      ?= a0211c4
AREA_WINDOW_CYCLES    ?= 2000000
AREA_WINDOW_SEEDS     ?= 1 2 3
AREA_WINDOW_TIMEOUT_S ?= 300
AREA_WINDOW_BUILD     := $(BUILD)/area_window

# Units whose release 1.1 sources run beside the present ones, renamed
AREA_WINDOW_UNITS := rrc_window rrc_window_queue rrc_window_sequencer rrc_gain_table \
                     rrc_fit_solve rrc_fit_sums rrc_divider
AREA_WINDOW_RENAME := sed -E 's/\b($(subst $() $(),|,$(strip $(AREA_WINDOW_UNITS))))\b/\1_old/g'

AREA_WINDOW_SHARED := rrc_pkg.sv rrc_clock_gate.sv rrc_fit_mac.sv rrc_sram_1p_256x48.sv \
                      rrc_sram_2p_256x32.sv

# $(call area_window_sim,DIR,RTL) runs the testbench in DIR on the sources in RTL
# once for each seed, and stops at the first seed that fails
area_window_sim = ( command -v $(SIM_TOOL) > /dev/null || \
    { echo "area-window-cosim: the simulator is not installed"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1)/old && \
  for unit in $(AREA_WINDOW_UNITS); do \
    git -C $(ROOT) show $(AREA_WINDOW_BASE):rtl/$$unit.sv | $(AREA_WINDOW_RENAME) > $(1)/old/$$unit.sv && \
    [ -s $(1)/old/$$unit.sv ] || exit 1; \
  done && \
  printf '%s\n' $(addprefix $(2)/,$(AREA_WINDOW_SHARED)) $(AREA_WINDOW_UNITS:%=$(2)/%.sv) \
    $(AREA_WINDOW_UNITS:%=$(1)/old/%.sv) $(CHECKS_DIR)/sg13g2_slgcp_1.sv \
    $(CHECKS_DIR)/area_window_cosim_tb.sv > $(1)/files.f && \
  for seed in $(AREA_WINDOW_SEEDS); do \
    log=$(1)/seed_$$seed.log; \
    timeout -k 10 $(AREA_WINDOW_TIMEOUT_S) \
      $(call area_sim,$(1),area_window_cosim_tb,off,$(AREA_WINDOW_CYCLES),$$seed,$$log); \
    status=$$?; \
    grep '^area-window-cosim:' $$log; \
    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
      echo "area-window-cosim: seed $$seed timed out after $(AREA_WINDOW_TIMEOUT_S) s"; exit 1; \
    elif [ $$status -ne 0 ]; then \
      echo "area-window-cosim: seed $$seed ended with exit $$status"; \
      $(call area_sim_error,$$log) || tail -20 $$log; exit 1; \
    fi; \
    grep -q '^area-window-cosim: PASS' $$log || exit 1; \
  done )

# The units' assertions are left out. On this random stimulus the gain table
# of release 1.1 stops every seed on its update_in_time assertion within
# 65,000 cycles, so the comparison alone decides.
area-window-cosim:
	@$(call area_window_sim,$(AREA_WINDOW_BUILD)/cosim,$(ROOT)/rtl) || \
	  { echo "area-window-cosim: failed, see $(AREA_WINDOW_BUILD)/cosim"; exit 1; }

# A queue that lets stage 1 take its word from the head slot must fail
area-window-cosim-fault:
	@rm -rf $(AREA_WINDOW_BUILD)/fault_rtl && mkdir -p $(AREA_WINDOW_BUILD)/fault_rtl
	@cp $(ROOT)/rtl/*.sv $(AREA_WINDOW_BUILD)/fault_rtl/
	@sed -i "s/if (store_index == INDEX_W'(k))/if (read_index == INDEX_W'(k))/" \
	  $(AREA_WINDOW_BUILD)/fault_rtl/rrc_window_queue.sv
	@! cmp -s $(ROOT)/rtl/rrc_window_queue.sv $(AREA_WINDOW_BUILD)/fault_rtl/rrc_window_queue.sv || \
	  { echo "area-window-cosim-fault: the queue was not damaged"; exit 1; }
	@if $(call area_window_sim,$(AREA_WINDOW_BUILD)/fault,$(AREA_WINDOW_BUILD)/fault_rtl); then \
	  echo "area-window-cosim-fault: the damaged queue passed"; exit 1; fi
	@grep -q '^area-window-cosim: FAIL' $(AREA_WINDOW_BUILD)/fault/seed_*.log || \
	  { echo "area-window-cosim-fault: the check failed for another reason"; exit 1; }
	@echo "area-window-cosim-fault: failed as expected"

.PHONY: area-window-cosim area-window-cosim-fault
