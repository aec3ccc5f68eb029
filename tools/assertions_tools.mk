# ============================================================================
# assertions_tools.mk : simulator command of the assertion check
# ============================================================================

SIM_TOOL ?= poppy

# $(call assertions_sim,DIR,PLUSARGS,LOG) runs one testbench run on
# DIR/files.f with the assertions compiled in. FUNCTIONAL selects the memory
# models without timing, as in the sign-off bench.
assertions_sim = $(SIM_TOOL) sim -f $(1)/files.f --top rrc_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --seed $(ASSERTIONS_SEED) --threads $(ASSERTIONS_THREADS) --build-threads $(ASSERTIONS_THREADS) \
  -nospecify $(2) > $(3) 2>&1

# $(call assertions_failed,LOG) prints each failed assertion as FILE:LINE SCOPE
assertions_failed = awk '/^ERROR: .* assertion failed$$/ { where = $$2; sub(/:$$/, "", where); \
  getline; print where, $$NF }' $(1)
