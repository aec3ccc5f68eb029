# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back check
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_FROM    := $(FINAL_FROM_top)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= 4
TCLSH           ?= tclsh
LAYOUT_PYTHON   ?= $(PYTHON_EXE)

# Release named in the manifest, set at a release commit
HANDOFF_RELEASE ?= 3.0

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff-flow: final-top abstract-tile final-tile

# One session for each corner, the LEF from the slow one
HANDOFF_TIMING := $(HANDOFF_CORNERS:%=handoff-timing-%)

$(HANDOFF_TIMING): handoff-timing-%: handoff-flow
	@mkdir -p $(HANDOFF_DIR)
	@$(RUN_STAGE) $(HANDOFF_LOGS)/rrc_top_$* $(LAYOUT_INPUTS) $(ROOT)/flow/handoff_views.tcl $(ROOT)/flow/antenna.tcl \
	  $(ROOT)/flow/rrc_top.cfg.tcl $(ROOT)/constraints/rrc_top.sdc $(LEVEL_INPUTS_rrc_top) \
	  $(TOP_DIR)/$(HANDOFF_FROM)/inputs.sha256 -- \
	  $(call layout_env,rrc_top) CORNER=$* TIMING_VIEW=1 \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR_RUN) $(ROOT)/flow/handoff_views.tcl
	@test -s $(HANDOFF_DIR)/rrc_top_$*.lib || { echo "handoff: rrc_top_$*.lib missing, remove $(HANDOFF_LOGS)/rrc_top_$*"; exit 1; }

# Constraints of both levels and modes without the sign-off helper
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)
	@$(foreach level,rrc_top rrc_tile,$(foreach mode,$(HANDOFF_MODES), \
	  env MODE=$(mode) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) $(TCLSH) $(ROOT)/flow/handoff_sdc.tcl \
	    $(ROOT)/constraints/$(level).sdc $(HANDOFF_DIR)/$(level)_$(mode).sdc || exit 1;))

handoff: $(HANDOFF_TIMING) handoff-sdc
	@$(PYTHON) $(ROOT)/flow/handoff_collect.py --build $(BUILD) --handoff $(HANDOFF_DIR) --root $(ROOT) \
	  --release $(HANDOFF_RELEASE) --top-from $(HANDOFF_FROM) --tile rrc_tile --tile-from $(FINAL_FROM_tile) \
	  --top-layout rrc_top --top-synth rrc_top/synth --rules $(PLATFORM)/rcx_patterns.rules

.PHONY: handoff handoff-flow handoff-sdc $(HANDOFF_TIMING)

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

HANDOFF_CHECK := $(CHECKS_BUILD)/handoff
HANDOFF_FAULT := $(CHECKS_BUILD)/handoff_fault

# $(call handoff_check,WORK,OPTIONS) reads the views back in fresh sessions
handoff_check = $(PYTHON) $(CHECKS_DIR)/handoff_check.py --handoff $(HANDOFF_DIR) --work $(1) --build $(BUILD) \
  --level rrc_top --level rrc_tile --gds $(HANDOFF_DIR)/rrc_top.gds \
  --layout-python "$(LAYOUT_PYTHON)" --timer "$(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit" \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(SRAM_LEFS:%=--macro-lef %) \
  --cell-lib slow=$(CELL_LIB_SLOW) --cell-lib typ=$(CELL_LIB_TYP) --cell-lib fast=$(CELL_LIB_FAST) \
  --supply-layer rrc_top=TopMetal2 --supply-layer rrc_tile=Metal5 \
  --include-dir $(SDC_INCLUDE_DIR) $(2)

check-handoff: handoff
	@test -n "$(LAYOUT_PYTHON)" || { echo "check-handoff: PYTHON_EXE names no Python with KLayout"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK)
	@$(call handoff_check,$(HANDOFF_CHECK)) > $(HANDOFF_CHECK)/check.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECK)/check.log; exit $$status

# A copy of the macro LEF without one pin must fail on that pin, and a copy
# of the tile abstract without its antenna statements on the missing areas
HANDOFF_FAULT_PIN := s_cam_tvalid

check-handoff-fault: handoff
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)
	@$(PYTHON) $(CHECKS_DIR)/handoff_damage.py $(HANDOFF_DIR)/rrc_top.lef $(HANDOFF_FAULT)/rrc_top.lef \
	  --pin $(HANDOFF_FAULT_PIN)
	@log=$(HANDOFF_FAULT)/check.log; \
	  if $(call handoff_check,$(HANDOFF_FAULT),--lef rrc_top=$(HANDOFF_FAULT)/rrc_top.lef) > $$log 2>&1; then \
	    echo "check-handoff-fault: the damaged LEF passed"; exit 1; fi; \
	  grep '^FAIL' $$log; \
	  grep -q '^FAIL  pins .*rrc_top: $(HANDOFF_FAULT_PIN) (input) of the netlist is missing from rrc_top.lef' $$log || \
	    { echo "check-handoff-fault: the check failed for another reason"; exit 1; }
	@$(PYTHON) $(CHECKS_DIR)/handoff_damage.py $(HANDOFF_DIR)/rrc_tile.lef $(HANDOFF_FAULT)/rrc_tile.lef \
	  --strip-antennas
	@log=$(HANDOFF_FAULT)/antenna.log; \
	  if $(call handoff_check,$(HANDOFF_FAULT)/antenna,--lef rrc_tile=$(HANDOFF_FAULT)/rrc_tile.lef) > $$log 2>&1; then \
	    echo "check-handoff-fault: the tile abstract without antennas passed"; exit 1; fi; \
	  grep '^FAIL' $$log; \
	  grep -q '^FAIL  antenna .*rrc_tile: rrc_tile.lef gives no ANTENNAGATEAREA on [0-9]* inputs' $$log || \
	    { echo "check-handoff-fault: the check failed for another reason"; exit 1; }
	@echo "check-handoff-fault: failed as expected"

.PHONY: check-handoff check-handoff-fault
