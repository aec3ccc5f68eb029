# ============================================================================
# mutant_runs_tools.mk : simulator command of the mutant-run check
# ============================================================================

MUTANT_SIM_TOOL ?= poppy

# Command that runs one testbench run, completed by the check with -f FILES,
# the run's plusargs and the period. FUNCTIONAL selects the memory models
# without timing, as in the sign-off bench. Registers start at zero, a start
# that the sign-off mutant runs also use, because a register without reset
# would otherwise stay unknown and fail the run through X pessimism alone.
MUTANT_SIM = $(MUTANT_SIM_TOOL) sim --top rrc_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --seed 1 --threads $(MUTANT_THREADS) --build-threads $(MUTANT_THREADS) -nospecify --x-initial 0

# Failed assertion in a run's log, with its FILE:LINE and scope
MUTANT_ASSERTION = ^ERROR: (\S+): .*assertion failed\n\s*Time: .*Scope: (\S+)$$
