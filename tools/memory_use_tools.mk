# ============================================================================
# memory_use_tools.mk : simulator command of the memory-use run
# ============================================================================

SIM_TOOL ?= poppy

# $(call memory_use_sim,DIR,PLUSARGS) runs the testbench on DIR/files.f and
# writes DIR/run.log. FUNCTIONAL selects the memory models without timing,
# as in the sign-off bench.
memory_use_sim = $(SIM_TOOL) sim -f $(1)/files.f --top rrc_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --seed 1 --threads $(MEMORY_USE_THREADS) --build-threads $(MEMORY_USE_THREADS) \
  -nospecify $(2) > $(1)/run.log 2>&1
