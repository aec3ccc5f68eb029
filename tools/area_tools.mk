# ============================================================================
# area_tools.mk : simulator command of the area co-simulations
# ============================================================================

SIM_TOOL ?= poppy

# $(call area_sim,DIR,TOP,ASSERTIONS,CYCLES,SEED,LOG) builds and runs the
# testbench TOP on DIR/files.f once, with ASSERTIONS on or off. The first
# failed assertion ends the run. Registers and memories start at 0, because
# from X the window bench issues no window in 2,000,000 cycles.
area_sim = $(SIM_TOOL) sim -f $(1)/files.f --top $(2) $(if $(filter off,$(3)),--no-assert) \
  --x-initial 0 --stop-after-errors 1 --seed $(5) --threads 1 --build-threads 1 \
  +cycles=$(4) +seed=$(5) > $(6) 2>&1

# $(call area_sim_error,LOG) prints the first error of a run
area_sim_error = grep -m 1 -A 1 '^ERROR' $(1)
