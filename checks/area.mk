# ============================================================================
# area.mk : equivalence of the area-reduced units
# ============================================================================

AREA_CHECKS    := $(BUILD)/checks/area
YOSYS          ?= yosys
ABC            ?= yosys-abc
BLUR_REFERENCE ?= a0211c4
BLUR_WRAPPER   ?= $(CHECKS_DIR)/blur_legal.sv
BLUR_CANDIDATE ?= $(ROOT)/rtl/rrc_blur.sv

# ----------------------------------------------------------------------------
# Blur
# ----------------------------------------------------------------------------

# $(call blur_miter,DIR,CANDIDATE) writes DIR/miter.aig for the blur of
# release 1.1 against CANDIDATE, both with coverage 0 to 16 only
blur_miter = mkdir -p $(1) && \
  git -C $(ROOT) show $(BLUR_REFERENCE):rtl/rrc_blur.sv \
    | sed 's/^module rrc_blur$$/module rrc_blur_reference/' > $(1)/reference.sv && \
  grep -q '^module rrc_blur_reference$$' $(1)/reference.sv && \
  env CELL_LIB=$(CELL_LIB_SLOW) PACKAGE=$(PACKAGE) CLOCK_GATE=$(ROOT)/rtl/rrc_clock_gate.sv \
    REFERENCE=$(1)/reference.sv CANDIDATE=$(2) WRAPPER=$(BLUR_WRAPPER) OUTPUT_DIR=$(1) \
    $(YOSYS) -q -l $(1)/miter.log -c $(CHECKS_DIR)/blur_equiv.tcl > $(1)/miter.out 2>&1 && \
  test "$$(grep -c '^output' $(1)/miter.map)" = 1

# $(call blur_prove,DIR) leaves the verdict of the miter in DIR/prove.log
blur_prove = $(ABC) -c "read_aiger $(1)/miter.aig; strash; iprove" > $(1)/prove.log 2>&1

check-blur-equiv:
	@rm -rf $(AREA_CHECKS)/blur
	@$(call blur_miter,$(AREA_CHECKS)/blur,$(BLUR_CANDIDATE)) || \
	  { echo "blur equivalence: miter not built, see $(call shown,$(AREA_CHECKS)/blur)"; exit 1; }
	@$(call blur_prove,$(AREA_CHECKS)/blur) || \
	  { echo "blur equivalence: prover failed, see $(call shown,$(AREA_CHECKS)/blur/prove.log)"; exit 1; }
	@if grep -q '^UNSATISFIABLE' $(AREA_CHECKS)/blur/prove.log; then \
	  echo "blur equivalence: proved against $(BLUR_REFERENCE) for coverage 0 to 16"; \
	else \
	  echo "blur equivalence: not proved, see $(call shown,$(AREA_CHECKS)/blur/prove.log)"; exit 1; \
	fi

# A copy that weights coverage 16 as 8 must be refused with a counterexample
check-blur-equiv-fault:
	@rm -rf $(AREA_CHECKS)/blur_fault
	@mkdir -p $(AREA_CHECKS)/blur_fault
	@sed "s/? {coefficient, 2'b00}/? {1'b0, coefficient, 1'b0}/" $(ROOT)/rtl/rrc_blur.sv \
	  > $(AREA_CHECKS)/blur_fault/rrc_blur.sv
	@grep -q "{1'b0, coefficient, 1'b0}" $(AREA_CHECKS)/blur_fault/rrc_blur.sv || \
	  { echo "blur equivalence fault: damage not applied"; exit 1; }
	@$(call blur_miter,$(AREA_CHECKS)/blur_fault,$(AREA_CHECKS)/blur_fault/rrc_blur.sv) || \
	  { echo "blur equivalence fault: miter not built"; exit 1; }
	@$(call blur_prove,$(AREA_CHECKS)/blur_fault) || \
	  { echo "blur equivalence fault: prover failed"; exit 1; }
	@if grep -q '^SATISFIABLE' $(AREA_CHECKS)/blur_fault/prove.log; then \
	  echo "blur equivalence fault: damaged copy refused"; \
	else \
	  echo "blur equivalence fault: damaged copy not refused"; exit 1; \
	fi

.PHONY: check-blur-equiv check-blur-equiv-fault
