# ============================================================================
# bench.mk : the release 1.1 sources, cases and bench runs
# ============================================================================

ECO_BENCH_PATCHES := $(ROOT)/eco/rrc_model.patch $(ROOT)/eco/rrc_tb.patch
ECO_BENCH_INPUTS  := $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/model/*.py) $(ROOT)/tests/gen_cases.py
ECO_DESIGNS       := $(ECO_DIR)/design
ECO_SRC_PATH      := $(abspath $(ECO_SRC))
ECO_SIGNOFF       := $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Patched bench, model and cases
# ----------------------------------------------------------------------------

# The generator writes the cases beside itself and reads the model of its
# own copy, so the copy's cases follow the patched model. The stages run
# inside their own folders, hence the absolute source path.
eco-src: eco-rtl
	@$(RUN_STAGE) $(ECO_DIR)/bench $(ECO_BENCH_INPUTS) $(ECO_BENCH_PATCHES) -- $(SHELL) -c \
	  'cd $(ECO_SRC_PATH) && rm -rf tb model tests && mkdir tests && \
	   cp -r $(ROOT)/tb $(ROOT)/model . && cp $(ROOT)/tests/gen_cases.py tests && \
	   for p in $(ECO_BENCH_PATCHES); do patch -p1 --no-backup-if-mismatch < $$p || exit 1; done && \
	   $(PYTHON) tests/gen_cases.py'
	@$(RUN_STAGE) $(ECO_DESIGNS) $(ROOT)/design.json $(ROOT)/designs/rrc_tile.json $(ROOT)/eco/eco_designs.py \
	  $(ECO_SRC)/rtl/inputs.sha256 $(ECO_DIR)/bench/inputs.sha256 -- \
	  $(PYTHON) $(ROOT)/eco/eco_designs.py --root $(ROOT) --src $(ECO_SRC_PATH) --out .

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# $(call eco_signoff,LEVEL,DESIGN,OUT)
eco_signoff = cd $(ROOT) && signoff run signoff/$(1)-eco.toml -D build=$(BUILD) -D eco_design=$(2) \
  --only design,bench --out $(ECO_SIGNOFF)/$(3) > $(ECO_SIGNOFF)/$(3).log 2>&1; \
  grep -v "^signoff " $(ECO_SIGNOFF)/$(3).log || true

ECO_CHECK = $(PYTHON) $(ROOT)/eco/bench_check.py

eco-bench: eco-src
	@mkdir -p $(ECO_SIGNOFF)
	@$(call eco_signoff,rrc_top,rrc_top,rrc_top-eco.bench)
	@$(ECO_CHECK) --expect pass $(ECO_SIGNOFF)/rrc_top-eco.bench
	@$(call eco_signoff,rrc_tile,rrc_tile,rrc_tile-eco.bench)
	@$(ECO_CHECK) --expect pass $(ECO_SIGNOFF)/rrc_tile-eco.bench

# The patched bench must see the release 1.0 RTL miss the flags at the
# threshold, and the release 1.0 bench must see the patched RTL raise them.
eco-bench-fault: eco-src
	@mkdir -p $(ECO_SIGNOFF)
	@$(call eco_signoff,rrc_top,cross_rtl10,rrc_top-eco.cross_rtl10)
	@$(ECO_CHECK) --expect missing $(ECO_SIGNOFF)/rrc_top-eco.cross_rtl10
	@$(call eco_signoff,rrc_top,cross_bench10,rrc_top-eco.cross_bench10)
	@$(ECO_CHECK) --expect extra $(ECO_SIGNOFF)/rrc_top-eco.cross_bench10

.PHONY: eco-src eco-bench eco-bench-fault
