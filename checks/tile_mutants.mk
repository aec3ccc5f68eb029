# ============================================================================
# tile_mutants.mk : proofs of tile changes that leave the top unchanged
# ============================================================================

TILE_MUTANT_CHECKS  := $(BUILD)/checks/tile_mutants
TILE_MUTANT_EDITS   := $(CHECKS_DIR)/mutants
TILE_MUTANT_TIMEOUT ?= 900
TILE_MUTANT_JOBS    ?= 3
YOSYS               ?= yosys
ABC                 ?= yosys-abc

# Camera input, reset synchronizer and tile sources, package first
TILE_MUTANT_UNITS := rrc_pkg rrc_clock_gate rrc_blur rrc_compare rrc_fit_products rrc_predict \
                     rrc_ref_fifo rrc_tile rrc_tile_config rrc_tile_ports rrc_reset_sync rrc_cam_in

# Changes proved equal to the design, as NAME:FILE with the sed script in
# checks/mutants/tile_NAME.sed. Like the sign-off run of the mutants, the
# miter changes all four tiles, and it keeps the camera input and reset
# synchronizer of the top in front of them. Alone, a changed tile differs at
# its own ports. An update field inverted in every tile is inverted four
# times before the gain table takes it. The value-compare gates that open
# until the first edge after reset serve four-state simulation alone: from
# the zero start of the proof, as of the sign-off run, a register that such
# a gate leaves shut already holds the value that it would load.
TILE_MUTANTS := cam_last_inverted:rrc_tile_ports \
                threshold_load_unqualified:rrc_tile \
                update_field_inverted:rrc_tile_ports \
                ports_primed_stuck:rrc_tile_ports \
                ports_primed_unreset:rrc_tile_ports

# A change that the bench catches, which the miter must refuse. On the
# release 3.0 tile, property directed reachability had not refused it after
# ten minutes, while a bounded search finds the counterexample in frame 11
# in under a second, so the fault run searches 40 frames.
TILE_MUTANT_FAULT  := threshold_load_every_beat:rrc_tile
TILE_MUTANT_SEARCH := bmc3 -F 40 -v

tile_mutant_name = $(word 1,$(subst :, ,$(1)))
tile_mutant_file = $(word 2,$(subst :, ,$(1)))

# ----------------------------------------------------------------------------
# Miter and proof
# ----------------------------------------------------------------------------

# $(call tile_mutant_copy,DIR,NAME,FILE) copies the units into DIR/source
# with the change NAME applied to FILE, and fails if it changes nothing
tile_mutant_copy = rm -rf $(1) && mkdir -p $(1)/source && \
  cp $(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv) $(1)/source/ && \
  sed -f $(TILE_MUTANT_EDITS)/tile_$(2).sed $(ROOT)/rtl/$(3).sv > $(1)/source/$(3).sv && \
  { ! cmp -s $(ROOT)/rtl/$(3).sv $(1)/source/$(3).sv || { echo "$(2): change not applied"; exit 1; }; }

# $(call tile_guard_refuses,CHECK,GUARD,DIR) runs the guard check GUARD on
# the changed copy in DIR and requires it to fail at the selection named in
# the shell variable assertion, for the change in the shell variable name
tile_guard_refuses = \
  if $(call $(2),$(3),$(TILE_MUTANT_UNITS:%=$(3)/source/%.sv)); then \
    echo "$(1): $$name passed the guard check"; exit 1; fi; \
  grep -q "^ERROR: Assertion failed: selection is not empty: $$assertion " $(3)/guard.log || \
    { echo "$(1): $$name failed for another reason, see $(3)/guard.log"; exit 1; }

# $(call tile_mutant_prove,DIR,NAME,FILE[,TOP,HARNESS,PARAMETERS,ENGINE])
# applies the change NAME to a copy of FILE, builds the miter of the tile
# array (or of the harness TOP around it) against the RTL, runs ENGINE on it
# (property directed reachability unless given) and leaves the prover's log
# in DIR/prove.log
tile_mutant_prove = $(call tile_mutant_copy,$(1),$(2),$(3)) && \
  { env FILES_REFERENCE="$(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv)" \
      FILES_CANDIDATE="$(TILE_MUTANT_UNITS:%=$(1)/source/%.sv)" \
      CLOCK_GATE=$(CHECKS_DIR)/sg13g2_slgcp_1.sv TOP=$(or $(4),tile_chain) \
      HARNESS="$(or $(5),$(CHECKS_DIR)/tile_chain.sv)" TOP_PARAMETERS="$(6)" OUTPUT_DIR=$(1) \
      $(YOSYS) -q -l $(1)/miter.log -c $(CHECKS_DIR)/tile_mutant_equiv.tcl > $(1)/miter.out 2>&1 && \
    test "$$(grep -c '^output' $(1)/miter.map)" = 1 || \
      { echo "$(2): miter not built, see $(call shown,$(1))"; exit 1; }; } && \
  { timeout -k 10 $(TILE_MUTANT_TIMEOUT) $(ABC) -c "read_aiger $(1)/miter.aig; strash; scleanup; lcorr; $(or $(7),pdr -v)" \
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

# ----------------------------------------------------------------------------
# rows_valid without reset
# ----------------------------------------------------------------------------

# Sign-off mutant 101 of release 3.0 (99 of release 2.2) keeps rows_valid out
# of the tile reset, so the blur registers and tags can load once more while
# the reset is asserted. The miter of the tile array does not close within
# the time-out because of the prediction multipliers behind them, and the
# proof is split in two parts.
# The stage miter shows that blur_valid is equal in every cycle and that the
# blur registers and tags are equal whenever blur_valid is set. The guard
# check shows, in the reference and in the changed array, that rows_valid
# drives nothing but those registers and that nothing reads them in a cycle
# where blur_valid is 0. The changed lines of the tile must all assign
# rows_valid. Every other register and every output of the array is then
# equal in every cycle.
ROWS_VALID_CHECKS  := $(TILE_MUTANT_CHECKS)/rows_valid_unreset
ROWS_VALID_FAULTS  := $(TILE_MUTANT_CHECKS)/rows_valid_fault
TILE_STAGE_HARNESS := $(CHECKS_DIR)/tile_chain.sv $(CHECKS_DIR)/tile_blur_view.sv

# Changes that the guard check must refuse, as NAME:ASSERTION
ROWS_VALID_GUARD_FAULTS := predict_load_unguarded:@tile_data \
                           pred_tag_on_rows_valid:@rows_load

# $(call tile_blur_guard,DIR,FILES) runs the guard check on the tile array
# built from FILES and leaves its log in DIR/guard.log
tile_blur_guard = mkdir -p $(1) && \
  env FILES="$(2)" CLOCK_GATE=$(CHECKS_DIR)/sg13g2_slgcp_1.sv HARNESS=$(CHECKS_DIR)/tile_chain.sv \
    OUTPUT_DIR=$(1) timeout -k 10 $(TILE_MUTANT_TIMEOUT) \
    $(YOSYS) -q -l $(1)/guard.log -c $(CHECKS_DIR)/tile_blur_guard.tcl > $(1)/guard.out 2>&1
tile_blur_guarded = grep -q '^Blur registers unread while blur_valid is 0 in [1-9]' $(1)/guard.log

# Lines of the changed tile that differ from the RTL and assign no rows_valid
tile_rows_valid_other = diff $(ROOT)/rtl/rrc_tile.sv $(1)/source/rrc_tile.sv | \
  grep '^[<>]' | grep -v 'rows_valid *<=' | grep -v '^[<>] *$$'

check-tile-mutant-rows_valid_unreset:
	@$(call tile_mutant_prove,$(ROWS_VALID_CHECKS),rows_valid_unreset,rrc_tile,tile_blur_view,$(TILE_STAGE_HARNESS))
	@$(call tile_mutant_proved,$(ROWS_VALID_CHECKS)) || \
	  { echo "rows_valid_unreset: blur stage not proved, see $(call shown,$(ROWS_VALID_CHECKS))/prove.log"; exit 1; }
	@if $(call tile_rows_valid_other,$(ROWS_VALID_CHECKS)); then \
	  echo "rows_valid_unreset: the change reaches beyond the assignments of rows_valid"; exit 1; fi
	@for side in reference candidate; do \
	  if [ $$side = reference ]; then files="$(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv)"; \
	  else files="$(TILE_MUTANT_UNITS:%=$(ROWS_VALID_CHECKS)/source/%.sv)"; fi; \
	  { $(call tile_blur_guard,$(ROWS_VALID_CHECKS)/guard_$$side,$$files) && \
	    $(call tile_blur_guarded,$(ROWS_VALID_CHECKS)/guard_$$side); } || \
	    { echo "rows_valid_unreset: guard check failed on the $$side, see $(call shown,$(ROWS_VALID_CHECKS))/guard_$$side/guard.log"; exit 1; }; \
	done
	@echo "rows_valid_unreset: proved equal to the tile array from reset"

# ----------------------------------------------------------------------------
# Stage window gates
# ----------------------------------------------------------------------------

# The columns of the tile's stage window are clocked through value-compare
# gates that stay open until the first edge after reset. Sign-off mutants
# 16, 103 and 104 of release 3.0 open one column's gate for good, keep the
# primed flag out of the reset, and shut one column's gate after reset. The
# miter of the tile array did not close within the time-out, so the proof is
# split as for rows_valid. The stage miter shows the stage window equal
# whenever stage_valid is set. The guard check shows, in the reference and
# in the changed array, that the columns reach nothing but their own gates
# and the blurs' row sums, that the row sums do not read them while
# stage_valid is 0, and that the primed flag reaches nothing but the
# columns. The row sums, and every register after them, then load the same
# values on both sides.
STAGE_MUTANTS       := stage_gate0_open stage_gate1_unprimed stage_primed_unreset
STAGE_MUTANT_FAULTS := $(TILE_MUTANT_CHECKS)/stage_fault
TILE_STAGE_VIEW     := $(CHECKS_DIR)/tile_chain.sv $(CHECKS_DIR)/tile_stage_view.sv

# A change that shuts column 0 for good, which the stage miter must refuse,
# and changes that the guard check must refuse, as NAME:ASSERTION: a column
# read elsewhere, and row sums that load before stage_valid
STAGE_MUTANT_FAULT  := stage_gate0_shut
STAGE_GUARD_FAULTS  := stage_read_elsewhere:@held_load stage_sums_unqualified:@tile_held

# $(call tile_stage_guard,DIR,FILES) runs the guard check on the tile array
# built from FILES and leaves its log in DIR/guard.log
tile_stage_guard = mkdir -p $(1) && \
  env FILES="$(2)" CLOCK_GATE=$(CHECKS_DIR)/sg13g2_slgcp_1.sv HARNESS=$(CHECKS_DIR)/tile_chain.sv \
    OUTPUT_DIR=$(1) timeout -k 10 $(TILE_MUTANT_TIMEOUT) \
    $(YOSYS) -q -l $(1)/guard.log -c $(CHECKS_DIR)/tile_stage_guard.tcl > $(1)/guard.out 2>&1
tile_stage_guarded = grep -q '^Stage window read only by its own gates and the row sums, which read it only while stage_valid is set, in [1-9]' $(1)/guard.log

STAGE_MUTANT_TARGETS := $(STAGE_MUTANTS:%=check-tile-mutant-%)

$(STAGE_MUTANT_TARGETS): check-tile-mutant-%:
	@$(call tile_mutant_prove,$(TILE_MUTANT_CHECKS)/$*,$*,rrc_tile,tile_stage_view,$(TILE_STAGE_VIEW))
	@$(call tile_mutant_proved,$(TILE_MUTANT_CHECKS)/$*) || \
	  { echo "$*: row sums not proved, see $(call shown,$(TILE_MUTANT_CHECKS)/$*)/prove.log"; exit 1; }
	@for side in reference candidate; do \
	  if [ $$side = reference ]; then files="$(TILE_MUTANT_UNITS:%=$(ROOT)/rtl/%.sv)"; \
	  else files="$(TILE_MUTANT_UNITS:%=$(TILE_MUTANT_CHECKS)/$*/source/%.sv)"; fi; \
	  { $(call tile_stage_guard,$(TILE_MUTANT_CHECKS)/$*/guard_$$side,$$files) && \
	    $(call tile_stage_guarded,$(TILE_MUTANT_CHECKS)/$*/guard_$$side); } || \
	    { echo "$*: guard check failed on the $$side, see $(call shown,$(TILE_MUTANT_CHECKS)/$*)/guard_$$side/guard.log"; exit 1; }; \
	done
	@echo "$*: proved equal to the tile array from reset"

check-tile-mutant-stage-fault:
	@$(call tile_mutant_prove,$(STAGE_MUTANT_FAULTS)/stage,$(STAGE_MUTANT_FAULT),rrc_tile,tile_stage_view,$(TILE_STAGE_VIEW))
	@$(call tile_mutant_refused,$(STAGE_MUTANT_FAULTS)/stage) || \
	  { echo "check-tile-mutant-stage-fault: $(STAGE_MUTANT_FAULT) not refused"; exit 1; }
	@for entry in $(STAGE_GUARD_FAULTS); do \
	  name=$${entry%%:*}; assertion=$${entry#*:}; dir=$(STAGE_MUTANT_FAULTS)/$$name; \
	  $(call tile_mutant_copy,$$dir,$$name,rrc_tile) || exit 1; \
	  $(call tile_guard_refuses,check-tile-mutant-stage-fault,tile_stage_guard,$$dir); \
	done
	@echo "check-tile-mutant-stage-fault: $(STAGE_MUTANT_FAULT) and $(words $(STAGE_GUARD_FAULTS)) changes refused"

# The proofs are independent and run side by side, one thread each
check-tile-mutants:
	@$(MAKE) --no-print-directory -j $(TILE_MUTANT_JOBS) \
	  $(TILE_MUTANT_TARGETS) $(STAGE_MUTANT_TARGETS) check-tile-mutant-rows_valid_unreset
	@echo "check-tile-mutants: $(words $(TILE_MUTANTS) $(STAGE_MUTANTS) rows_valid_unreset) changes proved"

# ----------------------------------------------------------------------------
# Damaged input
# ----------------------------------------------------------------------------

check-tile-mutants-fault: check-tile-mutant-rows_valid_unreset-fault check-tile-mutant-stage-fault
	@$(call tile_mutant_prove,$(TILE_MUTANT_CHECKS)/fault,$(call tile_mutant_name,$(TILE_MUTANT_FAULT)),$(call tile_mutant_file,$(TILE_MUTANT_FAULT)),,,,$(TILE_MUTANT_SEARCH))
	@if $(call tile_mutant_refused,$(TILE_MUTANT_CHECKS)/fault); then \
	  echo "check-tile-mutants-fault: $(call tile_mutant_name,$(TILE_MUTANT_FAULT)) refused with a counterexample"; \
	else \
	  echo "check-tile-mutants-fault: $(call tile_mutant_name,$(TILE_MUTANT_FAULT)) not refused"; exit 1; \
	fi

# The stage miter must refuse the blur registers shown in every cycle. The
# guard check must refuse each change that reads them or rows_valid
# elsewhere, and the comparison of sources must find its lines.
check-tile-mutant-rows_valid_unreset-fault:
	@$(call tile_mutant_prove,$(ROWS_VALID_FAULTS)/stage,rows_valid_unreset,rrc_tile,tile_blur_view,$(TILE_STAGE_HARNESS),GUARD=0)
	@$(call tile_mutant_refused,$(ROWS_VALID_FAULTS)/stage) || \
	  { echo "check-tile-mutant-rows_valid_unreset-fault: unguarded blur stage not refused"; exit 1; }
	@for entry in $(ROWS_VALID_GUARD_FAULTS); do \
	  name=$${entry%%:*}; assertion=$${entry#*:}; dir=$(ROWS_VALID_FAULTS)/$$name; \
	  $(call tile_mutant_copy,$$dir,$$name,rrc_tile) || exit 1; \
	  $(call tile_rows_valid_other,$$dir) > $$dir/other_lines.txt || \
	    { echo "check-tile-mutant-rows_valid_unreset-fault: $$name taken for a change of rows_valid alone"; exit 1; }; \
	  $(call tile_guard_refuses,check-tile-mutant-rows_valid_unreset-fault,tile_blur_guard,$$dir); \
	done
	@echo "check-tile-mutant-rows_valid_unreset-fault: unguarded stage and $(words $(ROWS_VALID_GUARD_FAULTS)) changes refused"

.PHONY: check-tile-mutants check-tile-mutants-fault $(TILE_MUTANT_TARGETS) \
        check-tile-mutant-rows_valid_unreset check-tile-mutant-rows_valid_unreset-fault \
        $(STAGE_MUTANT_TARGETS) check-tile-mutant-stage-fault
