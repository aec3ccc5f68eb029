# ============================================================================
# mutant_runs_tools.mk : simulator command of the mutant-run check
# ============================================================================

MUTANT_SIM_TOOL ?= poppy

# Command that runs one testbench run, completed by the check with -f FILES,
# the run's plusargs and the period. FUNCTIONAL selects the memory models
# without timing, as in the sign-off bench.
MUTANT_SIM = $(MUTANT_SIM_TOOL) sim --top rrc_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --seed 1 --threads $(MUTANT_THREADS) --build-threads $(MUTANT_THREADS) -nospecify
