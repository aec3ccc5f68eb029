# ============================================================================
# tile_mutants.mk : proofs of tile changes that leave the top unchanged
# ============================================================================

TILE_MUTANT_CHECKS  := $(BUILD)/checks/tile_mutants
TILE_MUTANT_EDITS   := $(CHECKS_DIR)/mutants
TILE_MUTANT_TIMEOUT ?= 900
YOSYS               ?= yosys
ABC                 ?= yosys-abc

# Camera input, reset synchronizer and tile sources, package first
TILE_MUTANT_UNITS := rrc_pkg rrc_clock_gate rrc_blur rrc_compare rrc_fit_products rrc_predict \
                     rrc_ref_fifo rrc_tile rrc_tile_config rrc_tile_ports rrc_reset_sync rrc_cam_in

# Changes proved equal to the design, as NAME:FILE with the sed script in
# checks/mutants/tile_NAME.sed. These are the sign-off mutants 25 and 104.
# Like the sign-off run of the mutants, the miter changes all four tiles, and
# it keeps the camera input and reset synchronizer of the top in front of
# them. Alone, a changed tile differs at its own ports.
TILE_MUTANTS := cam_last_inverted:rrc_tile_ports \
                threshold_load_unqualified:rrc_tile

# A change that the bench catches, which the proof must refuse
TILE_MUTANT_FAULT := threshold_load_every_beat:rrc_tile

tile_mutant_name = $(word 1,$(subst :, ,$(1)))
tile_mutant_file = $(word 2,$(subst :, ,$(1)))

# ----------------------------------------------------------------------------
# Miter and proof
# ----------------------------------------------------------------------------

# $(call tile_mutant_prove,DIR,NAME,FILE) applies the change NAME to a copy of
# FILE, builds the miter of the tile array against the RTL and leaves the
# prover's log in DIR/prove.log
tile_mutant_prove = rm -rf $(1) && mkdir -p $(1)/source && \
  cp $(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv) $(1)/source/ && \
  sed -f $(TILE_MUTANT_EDITS)/tile_$(2).sed $(ROOT)/rtl/$(3).sv > $(1)/source/$(3).sv && \
  { ! cmp -s $(ROOT)/rtl/$(3).sv $(1)/source/$(3).sv || { echo "$(2): change not applied"; exit 1; }; } && \
  { env FILES_REFERENCE="$(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv)" \
      FILES_CANDIDATE="$(TILE_MUTANT_UNITS:%=$(1)/source/%.sv)" \
      CLOCK_GATE=$(CHECKS_DIR)/sg13g2_slgcp_1.sv HARNESS=$(CHECKS_DIR)/tile_chain.sv OUTPUT_DIR=$(1) \
      $(YOSYS) -q -l $(1)/miter.log -c $(CHECKS_DIR)/tile_mutant_equiv.tcl > $(1)/miter.out 2>&1 && \
    test "$$(grep -c '^output' $(1)/miter.map)" = 1 || \
      { echo "$(2): miter not built, see $(call shown,$(1))"; exit 1; }; } && \
  { timeout -k 10 $(TILE_MUTANT_TIMEOUT) $(ABC) -c "read_aiger $(1)/miter.aig; strash; scleanup; lcorr; pdr -v" \
      > $(1)/prove.log 2>&1 || { echo "$(2): prover failed, see $(call shown,$(1))/prove.log"; exit 1; }; }

# Register correspondence is proved by induction from the start state, so
# property directed reachability only has to decide the reduced miter
tile_mutant_proved  = grep -q '^Property proved\.' $(1)/prove.log
tile_mutant_refused = grep -q '^Output 0 of miter .* was asserted in frame' $(1)/prove.log

TILE_MUTANT_TARGETS := $(foreach entry,$(TILE_MUTANTS),check-tile-mutant-$(call tile_mutant_name,$(entry)))

$(TILE_MUTANT_TARGETS): check-tile-mutant-%:
	@$(call tile_mutant_prove,$(TILE_MUTANT_CHECKS)/$*,$*,$(call tile_mutant_file,$(filter $*:%,$(TILE_MUTANTS))))
	@if $(call tile_mutant_proved,$(TILE_MUTANT_CHECKS)/$*); then \
	  echo "$*: proved equal to the tile array from reset"; \
	else \
	  echo "$*: not proved, see $(call shown,$(TILE_MUTANT_CHECKS)/$*)/prove.log"; exit 1; \
	fi

# The proofs are independent and run side by side, one thread each
check-tile-mutants:
	@$(MAKE) --no-print-directory -j $(words $(TILE_MUTANTS)) $(TILE_MUTANT_TARGETS)
	@echo "check-tile-mutants: $(words $(TILE_MUTANTS)) changes proved"

# ----------------------------------------------------------------------------
# Damaged input
# ----------------------------------------------------------------------------

check-tile-mutants-fault:
	@$(call tile_mutant_prove,$(TILE_MUTANT_CHECKS)/fault,$(call tile_mutant_name,$(TILE_MUTANT_FAULT)),$(call tile_mutant_file,$(TILE_MUTANT_FAULT)))
	@if $(call tile_mutant_refused,$(TILE_MUTANT_CHECKS)/fault); then \
	  echo "check-tile-mutants-fault: $(call tile_mutant_name,$(TILE_MUTANT_FAULT)) refused with a counterexample"; \
	else \
	  echo "check-tile-mutants-fault: $(call tile_mutant_name,$(TILE_MUTANT_FAULT)) not refused"; exit 1; \
	fi

.PHONY: check-tile-mutants check-tile-mutants-fault $(TILE_MUTANT_TARGETS)
