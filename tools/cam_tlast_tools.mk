# ============================================================================
# cam_tlast_tools.mk : simulator command of the s_cam_tlast check
# ============================================================================

CAM_TLAST_SIM_TOOL ?= poppy

# $(call cam_tlast_sim,DIR,PLUSARGS) runs the testbench on DIR/files.f with
# the assertions compiled in and writes DIR/run.log. FUNCTIONAL selects the
# memory models without timing, as in the sign-off bench.
cam_tlast_sim = $(CAM_TLAST_SIM_TOOL) sim -f $(1)/files.f --top rrc_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --seed 1 --threads $(CAM_TLAST_THREADS) --build-threads $(CAM_TLAST_THREADS) -nospecify $(2) > $(1)/run.log 2>&1

# Failed assertion in the log, with its FILE:LINE and scope
CAM_TLAST_ASSERTION = ^ERROR: (\S+): .*assertion failed\n\s*Time: .*Scope: (\S+)$$
