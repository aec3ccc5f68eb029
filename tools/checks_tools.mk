# ============================================================================
# checks_tools.mk : simulator command of the project checks
# ============================================================================

# $(call xcheck_sim,DIR) runs the four-state testbench on DIR/files.f
xcheck_sim = $(SIM_TOOL) sim -f $(1)/files.f --top rrc_xcheck_tb --seed $(XCHECK_SEED) \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify > $(1)/xcheck.log 2>&1
