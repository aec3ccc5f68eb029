# ============================================================================
# area_render.mk : renderer and reference input against release 1.1
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks

include $(TOOLS_DIR)/area_tools.mk

# ----------------------------------------------------------------------------
# Random co-simulation
# ----------------------------------------------------------------------------

AREA_RENDER_BASE      ?= a0211c4
AREA_RENDER_CYCLES    ?= 5000000
AREA_RENDER_SEEDS     ?= 1 2 3 4
AREA_RENDER_TIMEOUT_S ?= 300
AREA_RENDER_BUILD     := $(BUILD)/area_render
AREA_RENDER_THREADS   ?= 4

# Units whose release 1.1 sources run beside the present ones, renamed
AREA_RENDER_UNITS  := rrc_render rrc_render_engine rrc_render_flags rrc_render_queue rrc_ref_in
AREA_RENDER_RENAME := sed -E 's/\b($(subst $() $(),|,$(strip $(AREA_RENDER_UNITS))))\b/\1_old/g'

AREA_RENDER_SHARED := rrc_pkg.sv rrc_clock_gate.sv rrc_sram_1p_256x32.sv

# $(call area_render_sim,DIR,RTL,CYCLES,SEEDS,ASSERTIONS) runs the testbench in DIR on the
# sources in RTL for each seed, AREA_RENDER_THREADS at a time, with ASSERTIONS on or off
area_render_sim = ( command -v $(SIM_TOOL) > /dev/null || \
    { echo "area-render-cosim: the simulator is not installed"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1)/old && \
  for unit in $(AREA_RENDER_UNITS); do \
    git -C $(ROOT) show $(AREA_RENDER_BASE):rtl/$$unit.sv | $(AREA_RENDER_RENAME) > $(1)/old/$$unit.sv && \
    [ -s $(1)/old/$$unit.sv ] || exit 1; \
  done && \
  printf '%s\n' $(addprefix $(2)/,$(AREA_RENDER_SHARED)) $(AREA_RENDER_UNITS:%=$(2)/%.sv) \
    $(AREA_RENDER_UNITS:%=$(1)/old/%.sv) $(CHECKS_DIR)/sg13g2_slgcp_1.sv \
    $(CHECKS_DIR)/area_render_cosim_tb.sv > $(1)/files.f || exit 1; \
  printf '%s\n' $(4) | xargs -P $(AREA_RENDER_THREADS) -I SEED sh -c \
    'timeout -k 10 $(AREA_RENDER_TIMEOUT_S) $(call area_sim,$(1),area_render_cosim_tb,$(5),$(3),SEED,$(1)/seed_SEED.log); \
     echo $$? > $(1)/seed_SEED.status'; \
  status=0; \
  for seed in $(4); do \
    log=$(1)/seed_$$seed.log; exit_status=1; \
    [ -f $(1)/seed_$$seed.status ] && read exit_status < $(1)/seed_$$seed.status; \
    grep '^area-render-cosim:' $$log; \
    if [ $$exit_status -eq 124 ] || [ $$exit_status -eq 137 ]; then \
      echo "area-render-cosim: seed $$seed timed out after $(AREA_RENDER_TIMEOUT_S) s"; status=1; \
    elif [ $$exit_status -ne 0 ]; then \
      echo "area-render-cosim: seed $$seed ended with exit $$exit_status"; \
      $(call area_sim_error,$$log) || tail -20 $$log; status=1; \
    elif ! grep -q '^area-render-cosim: PASS' $$log; then \
      status=1; \
    fi; \
  done; \
  exit $$status )

# The units' own assertions stay on, so that stimulus outside their
# assumptions stops the run instead of being compared
area-render-cosim:
	@$(call area_render_sim,$(AREA_RENDER_BUILD)/cosim,$(ROOT)/rtl,$(AREA_RENDER_CYCLES),$(AREA_RENDER_SEEDS),on) || \
	  { echo "area-render-cosim: failed, see $(AREA_RENDER_BUILD)/cosim"; exit 1; }

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
# Two faults go in one copy and each unit must report its own differences.
# An engine that keeps its buffer through a late abort writes the next slot
# into the wrong buffer, and a reference input that writes a beat into the
# entry of the beat before it loses records when beats arrive back to back.
# The copy is built without assertions, so that the comparison alone must
# catch both.

AREA_RENDER_FAULT_CYCLES ?= 1000000
AREA_RENDER_FAULT_SEEDS  ?= 1

area-render-cosim-fault:
	@rm -rf $(AREA_RENDER_BUILD)/fault_rtl && mkdir -p $(AREA_RENDER_BUILD)/fault_rtl
	@cp $(ROOT)/rtl/*.sv $(AREA_RENDER_BUILD)/fault_rtl/
	@sed -i '/end else if (late_abort) begin/{n;s/head_buffer <= 1.b0;/head_buffer <= head_buffer;/}' \
	  $(AREA_RENDER_BUILD)/fault_rtl/rrc_render_engine.sv
	@sed -i 's/^    if (input_valid) begin$$/    if (1'"'"'b0) begin/' \
	  $(AREA_RENDER_BUILD)/fault_rtl/rrc_ref_in.sv
	@for unit in rrc_render_engine rrc_ref_in; do \
	  ! cmp -s $(ROOT)/rtl/$$unit.sv $(AREA_RENDER_BUILD)/fault_rtl/$$unit.sv || \
	    { echo "area-render-cosim-fault: $$unit was not damaged"; exit 1; }; \
	done
	@if $(call area_render_sim,$(AREA_RENDER_BUILD)/fault,$(AREA_RENDER_BUILD)/fault_rtl,$(AREA_RENDER_FAULT_CYCLES),$(AREA_RENDER_FAULT_SEEDS),off); then \
	  echo "area-render-cosim-fault: the damaged units passed"; exit 1; fi
	@grep -q '^area-render-cosim: cycle .* renderer .* differs' $(AREA_RENDER_BUILD)/fault/seed_*.log || \
	  { echo "area-render-cosim-fault: the damaged engine was not seen"; exit 1; }
	@grep -q '^area-render-cosim: cycle .* reference input .* differs' $(AREA_RENDER_BUILD)/fault/seed_*.log || \
	  { echo "area-render-cosim-fault: the damaged reference input was not seen"; exit 1; }
	@echo "area-render-cosim-fault: failed as expected"

.PHONY: area-render-cosim area-render-cosim-fault
