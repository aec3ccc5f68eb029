# ============================================================================
# bench.mk : the release 1.1 sources, cases and bench runs
# ============================================================================

ECO_BENCH_PATCHES := $(ROOT)/eco/rrc_model.patch $(ROOT)/eco/rrc_tb.patch
ECO_BENCH_INPUTS  := $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/model/*.py) $(ROOT)/tests/gen_cases.py
ECO_DESIGNS       := $(ECO_DIR)/design

# ----------------------------------------------------------------------------
# Patched bench, model and cases
# ----------------------------------------------------------------------------

# The generator writes the cases beside itself and reads the model of its
# own copy, so the copy's cases follow the patched model.
eco-src: eco-rtl
	@$(RUN_STAGE) $(ECO_DIR)/bench $(ECO_BENCH_INPUTS) $(ECO_BENCH_PATCHES) -- $(SHELL) -c \
	  'cd $(ECO_SRC) && rm -rf tb model tests && mkdir tests && \
	   cp -r $(ROOT)/tb $(ROOT)/model . && cp $(ROOT)/tests/gen_cases.py tests && \
	   for p in $(ECO_BENCH_PATCHES); do patch -p1 --no-backup-if-mismatch < $$p || exit 1; done && \
	   $(PYTHON) tests/gen_cases.py'
	@$(RUN_STAGE) $(ECO_DESIGNS) $(ROOT)/design.json $(ROOT)/designs/rrc_tile.json $(ROOT)/eco/eco_designs.py \
	  $(ECO_SRC)/rtl/inputs.sha256 $(ECO_DIR)/bench/inputs.sha256 -- \
	  $(PYTHON) $(ROOT)/eco/eco_designs.py --root $(ROOT) --src $(ECO_SRC) --out .

.PHONY: eco-src
