# ============================================================================
# cam_tlast.mk : bench run with s_cam_tlast inside rows
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks
SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PACKAGE    ?= $(ROOT)/rtl/rrc_pkg.sv
RTL        ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))

CAM_TLAST_THREADS ?= 4

include $(TOOLS_DIR)/cam_tlast_tools.mk

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

CAM_TLAST_TIMEOUT_S ?= 300
CAM_TLAST_BUILD     := $(BUILD)/checks/cam_tlast
CAM_TLAST_PERIOD_NS := $(shell python3 -c 'import json; \
  print(json.load(open("$(ROOT)/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# The bench counts every error to the end of the run, so that the held
# updates of the whole case are counted
CAM_TLAST_PLUSARGS = +test=cam_tlast +period_ns=$(CAM_TLAST_PERIOD_NS) +run_to_end

# Bound checks, and the count of held gain table updates
CAM_TLAST_MONITORS := $(CHECKS_DIR)/gain_table_reset_check.sv $(CHECKS_DIR)/gain_table_holds.sv

# The memory models instantiate cores from files of other names
CAM_TLAST_LIBRARY := -y $(SRAM_DIR)/verilog +libext+.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call cam_tlast_run,DIR,TARGET) runs the case on the RTL and writes the
# exit status and seconds to DIR/run.status
cam_tlast_run = \
  if [ -z "$(CAM_TLAST_PERIOD_NS)" ]; then echo "$(2): no clock period in design.json"; exit 1; fi; \
  command -v $(CAM_TLAST_SIM_TOOL) > /dev/null || { echo "$(2): the simulator is not installed"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(RTL) $(CHECKS_DIR)/sg13g2_slgcp_1.sv $(ROOT)/tb/rrc_tb.sv $(CAM_TLAST_MONITORS) \
    $(CAM_TLAST_LIBRARY) > $(1)/files.f && \
  start=$$(date +%s); \
  timeout -k 10 $(CAM_TLAST_TIMEOUT_S) $(call cam_tlast_sim,$(1),$(CAM_TLAST_PLUSARGS)); \
  echo $$? $$(( $$(date +%s) - start )) > $(1)/run.status

# $(call cam_tlast_gate,DIR,PENDING)
cam_tlast_gate = python3 $(CHECKS_DIR)/cam_tlast_gate.py --log $(1)/run.log --status $(1)/run.status \
  --pending $(2) --assertion '$(CAM_TLAST_ASSERTION)'

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The RTL fails this run while tb/pending lists the defect, and the gate
# then reports it as open
check-cam-tlast:
	@$(call cam_tlast_run,$(CAM_TLAST_BUILD)/run,check-cam-tlast)
	@$(call cam_tlast_gate,$(CAM_TLAST_BUILD)/run,$(ROOT)/tb/pending)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The gate must fail on the run with the pending row removed, on a run
# without the testbench, on the log cut before its verdict, on a time-out,
# and on a log that passes while the row is listed. Each must fail for its
# own reason.

CAM_TLAST_FAULT := $(CAM_TLAST_BUILD)/fault

# $(call cam_tlast_expect,NAME,PENDING,PATTERN) runs the gate on the input
# in CAM_TLAST_FAULT/NAME and requires it to fail with a line of PATTERN
cam_tlast_expect = \
  if $(call cam_tlast_gate,$(CAM_TLAST_FAULT)/$(1),$(2)) > $(CAM_TLAST_FAULT)/$(1)/gate.log; then \
    cat $(CAM_TLAST_FAULT)/$(1)/gate.log; echo "check-cam-tlast-fault: the gate passed on $(1)"; exit 1; fi; \
  grep -q -E '$(3)' $(CAM_TLAST_FAULT)/$(1)/gate.log || { cat $(CAM_TLAST_FAULT)/$(1)/gate.log; \
    echo "check-cam-tlast-fault: the gate failed on $(1) for another reason"; exit 1; }; \
  echo "check-cam-tlast-fault: $(1): $$(grep -m1 -E '$(3)' $(CAM_TLAST_FAULT)/$(1)/gate.log)"

check-cam-tlast-fault:
	@$(call cam_tlast_run,$(CAM_TLAST_FAULT)/run,check-cam-tlast-fault)
	@$(call cam_tlast_gate,$(CAM_TLAST_FAULT)/run,$(ROOT)/tb/pending) > $(CAM_TLAST_FAULT)/run/gate.log || \
	  { cat $(CAM_TLAST_FAULT)/run/gate.log; echo "check-cam-tlast-fault: the gate failed on the unchanged run"; exit 1; }
	@grep -q '^open  cam-tlast-mid-row ' $(CAM_TLAST_FAULT)/run/gate.log || \
	  { cat $(CAM_TLAST_FAULT)/run/gate.log; echo "check-cam-tlast-fault: the unchanged run is not open"; exit 1; }

	@mkdir -p $(CAM_TLAST_FAULT)/unlisted && cp $(CAM_TLAST_FAULT)/run/run.log $(CAM_TLAST_FAULT)/run/run.status \
	  $(CAM_TLAST_FAULT)/unlisted/
	@grep -v '^cam-tlast-mid-row ' $(ROOT)/tb/pending > $(CAM_TLAST_FAULT)/unlisted/pending || true
	@if cmp -s $(ROOT)/tb/pending $(CAM_TLAST_FAULT)/unlisted/pending; then \
	  echo "check-cam-tlast-fault: the pending row was not removed"; exit 1; fi
	@$(call cam_tlast_expect,unlisted,$(CAM_TLAST_FAULT)/unlisted/pending,^FAIL  cam-tlast-mid-row +[0-9]+ errors in )

	@mkdir -p $(CAM_TLAST_FAULT)/unstarted && grep -v '/tb/rrc_tb\.sv$$' $(CAM_TLAST_FAULT)/run/files.f \
	  > $(CAM_TLAST_FAULT)/unstarted/files.f
	@timeout -k 10 $(CAM_TLAST_TIMEOUT_S) $(call cam_tlast_sim,$(CAM_TLAST_FAULT)/unstarted,$(CAM_TLAST_PLUSARGS)); \
	  echo $$? 0 > $(CAM_TLAST_FAULT)/unstarted/run.status
	@$(call cam_tlast_expect,unstarted,$(ROOT)/tb/pending,^FAIL  cam-tlast-mid-row +case cam_tlast not loaded)

	@mkdir -p $(CAM_TLAST_FAULT)/cut && cp $(CAM_TLAST_FAULT)/run/run.status $(CAM_TLAST_FAULT)/cut/
	@sed '/^BENCH /,$$d' $(CAM_TLAST_FAULT)/run/run.log > $(CAM_TLAST_FAULT)/cut/run.log
	@$(call cam_tlast_expect,cut,$(ROOT)/tb/pending,^FAIL  cam-tlast-mid-row +no bench verdict)

	@mkdir -p $(CAM_TLAST_FAULT)/timeout && cp $(CAM_TLAST_FAULT)/run/run.log $(CAM_TLAST_FAULT)/timeout/
	@echo 124 $(CAM_TLAST_TIMEOUT_S) > $(CAM_TLAST_FAULT)/timeout/run.status
	@$(call cam_tlast_expect,timeout,$(ROOT)/tb/pending,^FAIL  cam-tlast-mid-row +timed out)

	@mkdir -p $(CAM_TLAST_FAULT)/passed && echo 0 1 > $(CAM_TLAST_FAULT)/passed/run.status
	@grep -v '^ERROR' $(CAM_TLAST_FAULT)/run/run.log | sed -E 's/^BENCH FAIL [0-9]+ errors$$/BENCH PASS/' \
	  > $(CAM_TLAST_FAULT)/passed/run.log
	@grep -q '^BENCH PASS$$' $(CAM_TLAST_FAULT)/passed/run.log || \
	  { echo "check-cam-tlast-fault: the passing log was not made"; exit 1; }
	@$(call cam_tlast_expect,passed,$(ROOT)/tb/pending,^FAIL  cam-tlast-mid-row +pending row covers no failing item)
	@echo "check-cam-tlast-fault: failed as expected"

.PHONY: check-cam-tlast check-cam-tlast-fault
