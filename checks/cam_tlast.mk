# ============================================================================
# cam_tlast.mk : bench runs with camera flags inside frames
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
# Runs
# ----------------------------------------------------------------------------

CAM_TLAST_TIMEOUT_S ?= 300
CAM_TLAST_BUILD     := $(BUILD)/checks/cam_tlast
CAM_TLAST_PERIOD_NS := $(shell python3 -c 'import json; \
  print(json.load(open("$(ROOT)/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# Release 2.1 sources, made by base-rtl, package first
CAM_TLAST_BASE_RTL = $(filter %/rrc_pkg.sv,$(BASE_RTL)) $(filter-out %/rrc_pkg.sv,$(BASE_RTL))

# The bench counts every error to the end of the run, so that the held
# updates of the whole case are counted
cam_tlast_plusargs = +test=$(1) +period_ns=$(CAM_TLAST_PERIOD_NS) +run_to_end

# Bound checks, and the count of held gain table updates
CAM_TLAST_MONITORS := $(CHECKS_DIR)/gain_table_reset_check.sv $(CHECKS_DIR)/gain_table_holds.sv

# The memory models instantiate cores from files of other names
CAM_TLAST_LIBRARY := -y $(SRAM_DIR)/verilog +libext+.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call cam_tlast_run,DIR,TARGET,CASE[,SOURCES]) runs the case on the RTL,
# or on SOURCES, and writes the exit status and seconds to DIR/run.status
cam_tlast_run = \
  if [ -z "$(CAM_TLAST_PERIOD_NS)" ]; then echo "$(2): no clock period in design.json"; exit 1; fi; \
  command -v $(CAM_TLAST_SIM_TOOL) > /dev/null || { echo "$(2): the simulator is not installed"; exit 1; }; \
  for source in $(or $(4),$(RTL)); do test -f $$source || { echo "$(2): $$source is missing"; exit 1; }; done; \
  rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(or $(4),$(RTL)) $(CHECKS_DIR)/sg13g2_slgcp_1.sv $(ROOT)/tb/rrc_tb.sv $(CAM_TLAST_MONITORS) \
    $(CAM_TLAST_LIBRARY) > $(1)/files.f && \
  start=$$(date +%s); \
  timeout -k 10 $(CAM_TLAST_TIMEOUT_S) $(call cam_tlast_sim,$(1),$(call cam_tlast_plusargs,$(3))); \
  echo $$? $$(( $$(date +%s) - start )) > $(1)/run.status

# $(call cam_tlast_gate,PENDING,RUNS), each run given as --run KEY CASE DIR
cam_tlast_gate = python3 $(CHECKS_DIR)/cam_tlast_gate.py --pending $(1) --assertion '$(CAM_TLAST_ASSERTION)' $(2)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# s_cam_tlast inside rows and s_cam_tuser inside frames, each against its
# row in tb/pending. A run that fails fails the check, listed or not.
check-cam-tlast:
	@$(call cam_tlast_run,$(CAM_TLAST_BUILD)/cam_tlast,check-cam-tlast,cam_tlast)
	@$(call cam_tlast_run,$(CAM_TLAST_BUILD)/tuser_in_frame,check-cam-tlast,tuser_in_frame)
	@$(call cam_tlast_gate,$(ROOT)/tb/pending,--run cam-tlast-mid-row cam_tlast $(CAM_TLAST_BUILD)/cam_tlast \
	  --run tuser-in-frame tuser_in_frame $(CAM_TLAST_BUILD)/tuser_in_frame)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The gate must fail on the run on the release 2.1 sources, with and without
# its pending row, on a run without the testbench, on the log cut before its
# verdict, on a time-out, on the passing run with its pending row added
# again, and on the s_cam_tuser case run on a camera input that starts a
# frame inside one. Each must fail for its own reason.

CAM_TLAST_FAULT := $(CAM_TLAST_BUILD)/fault

# A frame start taken on any s_cam_tuser while the reference side is primed
CAM_TLAST_FRAME_EDIT   := s/(assign frame_begin += input_valid & input_user & )~frame_active & /\1/
CAM_TLAST_FRAME_SOURCE := $(CAM_TLAST_FAULT)/frame_start/source
CAM_TLAST_FRAME_RTL    := $(patsubst $(ROOT)/rtl/%,$(CAM_TLAST_FRAME_SOURCE)/%,$(RTL))

# $(call cam_tlast_expect,NAME,PENDING,KEY,CASE,PATTERN) runs the gate on the
# input in CAM_TLAST_FAULT/NAME and requires it to fail with a line of PATTERN
cam_tlast_expect = \
  if $(call cam_tlast_gate,$(2),--run $(3) $(4) $(CAM_TLAST_FAULT)/$(1)) > $(CAM_TLAST_FAULT)/$(1)/gate.log; then \
    cat $(CAM_TLAST_FAULT)/$(1)/gate.log; echo "check-cam-tlast-fault: the gate passed on $(1)"; exit 1; fi; \
  grep -q -E '$(5)' $(CAM_TLAST_FAULT)/$(1)/gate.log || { cat $(CAM_TLAST_FAULT)/$(1)/gate.log; \
    echo "check-cam-tlast-fault: the gate failed on $(1) for another reason"; exit 1; }; \
  echo "check-cam-tlast-fault: $(1): $$(grep -m1 -E '$(5)' $(CAM_TLAST_FAULT)/$(1)/gate.log)"

check-cam-tlast-fault: base-rtl
	@rm -rf $(CAM_TLAST_FAULT)
	@$(call cam_tlast_run,$(CAM_TLAST_FAULT)/run,check-cam-tlast-fault,cam_tlast)
	@$(call cam_tlast_gate,$(ROOT)/tb/pending,--run cam-tlast-mid-row cam_tlast $(CAM_TLAST_FAULT)/run) \
	  > $(CAM_TLAST_FAULT)/run/gate.log || \
	  { cat $(CAM_TLAST_FAULT)/run/gate.log; echo "check-cam-tlast-fault: the gate failed on the unchanged run"; exit 1; }

	@$(call cam_tlast_run,$(CAM_TLAST_FAULT)/release,check-cam-tlast-fault,cam_tlast,$(CAM_TLAST_BASE_RTL))
	@$(call cam_tlast_expect,release,$(ROOT)/tb/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +[1-9][0-9]* errors in )
	@mkdir -p $(CAM_TLAST_FAULT)/release_listed && cp $(CAM_TLAST_FAULT)/release/run.log \
	  $(CAM_TLAST_FAULT)/release/run.status $(CAM_TLAST_FAULT)/release_listed/
	@{ cat $(ROOT)/tb/pending; echo "cam-tlast-mid-row  listed on a failing run"; } > $(CAM_TLAST_FAULT)/release_listed/pending
	@$(call cam_tlast_expect,release_listed,$(CAM_TLAST_FAULT)/release_listed/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +[1-9][0-9]* errors in )

	@mkdir -p $(CAM_TLAST_FAULT)/unstarted && grep -v '/tb/rrc_tb\.sv$$' $(CAM_TLAST_FAULT)/run/files.f \
	  > $(CAM_TLAST_FAULT)/unstarted/files.f
	@timeout -k 10 $(CAM_TLAST_TIMEOUT_S) $(call cam_tlast_sim,$(CAM_TLAST_FAULT)/unstarted,$(call cam_tlast_plusargs,cam_tlast)); \
	  echo $$? 0 > $(CAM_TLAST_FAULT)/unstarted/run.status
	@$(call cam_tlast_expect,unstarted,$(ROOT)/tb/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +case cam_tlast not loaded)

	@mkdir -p $(CAM_TLAST_FAULT)/cut && cp $(CAM_TLAST_FAULT)/run/run.status $(CAM_TLAST_FAULT)/cut/
	@sed '/^BENCH /,$$d' $(CAM_TLAST_FAULT)/run/run.log > $(CAM_TLAST_FAULT)/cut/run.log
	@$(call cam_tlast_expect,cut,$(ROOT)/tb/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +no bench verdict)

	@mkdir -p $(CAM_TLAST_FAULT)/timeout && cp $(CAM_TLAST_FAULT)/run/run.log $(CAM_TLAST_FAULT)/timeout/
	@echo 124 $(CAM_TLAST_TIMEOUT_S) > $(CAM_TLAST_FAULT)/timeout/run.status
	@$(call cam_tlast_expect,timeout,$(ROOT)/tb/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +timed out)

	@mkdir -p $(CAM_TLAST_FAULT)/listed && cp $(CAM_TLAST_FAULT)/run/run.log $(CAM_TLAST_FAULT)/run/run.status \
	  $(CAM_TLAST_FAULT)/listed/
	@{ cat $(ROOT)/tb/pending; echo "cam-tlast-mid-row  listed again on a passing run"; } > $(CAM_TLAST_FAULT)/listed/pending
	@$(call cam_tlast_expect,listed,$(CAM_TLAST_FAULT)/listed/pending,cam-tlast-mid-row,cam_tlast,^FAIL  cam-tlast-mid-row +pending row covers no failing item)

	@rm -rf $(CAM_TLAST_FAULT)/frame_start && mkdir -p $(CAM_TLAST_FRAME_SOURCE) && cp $(RTL) $(CAM_TLAST_FRAME_SOURCE)/ && \
	  sed -E -i '$(CAM_TLAST_FRAME_EDIT)' $(CAM_TLAST_FRAME_SOURCE)/rrc_cam_in.sv && \
	  if cmp -s $(ROOT)/rtl/rrc_cam_in.sv $(CAM_TLAST_FRAME_SOURCE)/rrc_cam_in.sv; then \
	    echo "check-cam-tlast-fault: the camera input was not changed"; exit 1; fi
	@$(call cam_tlast_run,$(CAM_TLAST_FAULT)/frame_start/run,check-cam-tlast-fault,tuser_in_frame,$(CAM_TLAST_FRAME_RTL))
	@$(call cam_tlast_expect,frame_start/run,$(ROOT)/tb/pending,tuser-in-frame,tuser_in_frame,^FAIL  tuser-in-frame +[1-9][0-9]* errors in )
	@echo "check-cam-tlast-fault: failed as expected"

.PHONY: check-cam-tlast check-cam-tlast-fault
