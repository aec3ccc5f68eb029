# ============================================================================
# area_window.mk : window and fit units against their release 1.1 sources
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
CHECKS_DIR ?= $(ROOT)/checks
VERILATOR  ?= verilator

# ----------------------------------------------------------------------------
# Random co-simulation
# ----------------------------------------------------------------------------

AREA_WINDOW_BASE   ?= a0211c4
AREA_WINDOW_CYCLES ?= 2000000
AREA_WINDOW_SEEDS  ?= 1 2 3
AREA_WINDOW_BUILD  := $(BUILD)/area_window
AREA_WINDOW_THREADS ?= 4

# Units whose release 1.1 sources run beside the present ones, renamed
AREA_WINDOW_UNITS := rrc_window rrc_window_queue rrc_window_sequencer rrc_gain_table \
                     rrc_fit_solve rrc_fit_sums rrc_divider
AREA_WINDOW_RENAME := sed -E 's/\b($(subst $() $(),|,$(strip $(AREA_WINDOW_UNITS))))\b/\1_old/g'

AREA_WINDOW_SHARED := rrc_pkg.sv rrc_clock_gate.sv rrc_fit_mac.sv rrc_sram_1p_256x48.sv \
                      rrc_sram_2p_256x32.sv

# $(call area_window_sim,DIR,RTL) builds the testbench in DIR from the sources in RTL and runs
# it once for each seed
area_window_sim = ( rm -rf $(1) && mkdir -p $(1)/old && \
  for unit in $(AREA_WINDOW_UNITS); do \
    git -C $(ROOT) show $(AREA_WINDOW_BASE):rtl/$$unit.sv | $(AREA_WINDOW_RENAME) > $(1)/old/$$unit.sv && \
    [ -s $(1)/old/$$unit.sv ] || exit 1; \
  done && \
  $(VERILATOR) --binary --timing -j $(AREA_WINDOW_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --no-assert --x-initial 0 --x-assign 0 --top-module area_window_cosim_tb --Mdir $(1)/obj -o cosim \
    $(addprefix $(2)/,$(AREA_WINDOW_SHARED)) $(AREA_WINDOW_UNITS:%=$(2)/%.sv) \
    $(AREA_WINDOW_UNITS:%=$(1)/old/%.sv) $(CHECKS_DIR)/sg13g2_slgcp_1.sv \
    $(CHECKS_DIR)/area_window_cosim_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
  for seed in $(AREA_WINDOW_SEEDS); do \
    $(1)/obj/cosim +cycles=$(AREA_WINDOW_CYCLES) +seed=$$seed > $(1)/seed_$$seed.log 2>&1; \
    grep '^area-window-cosim:' $(1)/seed_$$seed.log; \
    grep -q '^area-window-cosim: PASS' $(1)/seed_$$seed.log || exit 1; \
  done )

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
