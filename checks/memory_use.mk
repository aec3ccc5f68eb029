# ============================================================================
# memory_use.mk : SRAM enables and used reads of the workload run
# ============================================================================

ROOT       ?= $(CURDIR)
BUILD      ?= $(ROOT)/build
TOOLS_DIR  ?= $(ROOT)/tools
CHECKS_DIR ?= $(ROOT)/checks
SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PACKAGE    ?= $(ROOT)/rtl/rrc_pkg.sv
RTL        ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))

MEMORY_USE_THREADS ?= 4

include $(TOOLS_DIR)/memory_use_tools.mk

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

MEMORY_USE_CASE      ?= workload
MEMORY_USE_TIMEOUT_S ?= 300
MEMORY_USE_BUILD     := $(BUILD)/checks/memory_use
MEMORY_USE_MONITORS  ?= $(CHECKS_DIR)/memory_use.sv
MEMORY_USE_PERIOD_NS := $(shell python3 -c 'import json; \
  print(json.load(open("$(ROOT)/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# The memory models instantiate cores from files of other names
MEMORY_USE_LIBRARY := -y $(SRAM_DIR)/verilog +libext+.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Table rows of the 18 macros, each prefixed MEMORY in the log
MEMORY_USE_ROW := ^MEMORY (coverage [01]\.[0-3]|line buffer [0-4]|fit sums x{1,2}|fit sums xy|fit sums y|gain table) +[0-9]

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# The monitor prints its table after the bench's verdict, from a final block
memory-use:
	@if [ -z "$(MEMORY_USE_PERIOD_NS)" ]; then echo "memory-use: no clock period in design.json"; exit 1; fi; \
	command -v $(SIM_TOOL) > /dev/null || { echo "memory-use: the simulator is not installed"; exit 1; }; \
	for source in $(RTL); do test -f $$source || { echo "memory-use: $$source is missing"; exit 1; }; done; \
	rm -rf $(MEMORY_USE_BUILD) && mkdir -p $(MEMORY_USE_BUILD) && \
	printf '%s\n' $(RTL) $(CHECKS_DIR)/sg13g2_slgcp_1.sv $(ROOT)/tb/rrc_tb.sv $(MEMORY_USE_MONITORS) \
	  $(MEMORY_USE_LIBRARY) > $(MEMORY_USE_BUILD)/files.f && \
	timeout -k 10 $(MEMORY_USE_TIMEOUT_S) \
	  $(call memory_use_sim,$(MEMORY_USE_BUILD),+test=$(MEMORY_USE_CASE) +period_ns=$(MEMORY_USE_PERIOD_NS)); \
	status=$$?; log=$(MEMORY_USE_BUILD)/run.log; where=$(patsubst $(ROOT)/%,%,$(MEMORY_USE_BUILD))/run.log; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "memory-use: timed out after $(MEMORY_USE_TIMEOUT_S) s, see $$where"; exit 1; fi; \
	sed -n '/^MEMORY END /d; s/^MEMORY //p' $$log; \
	if [ $$status -ne 0 ]; then echo "memory-use: the simulation exited with $$status, see $$where"; exit 1; fi; \
	if grep -q '^ERROR' $$log; then echo "memory-use: $$(grep -m1 '^ERROR' $$log), see $$where"; exit 1; fi; \
	grep -q '^BENCH PASS$$' $$log || { echo "memory-use: the bench did not pass, see $$where"; exit 1; }; \
	rows=$$(grep -c -E '$(MEMORY_USE_ROW)' $$log); \
	if ! grep -q '^MEMORY END 18 macros$$' $$log || [ $$rows -lt 18 ]; then \
	  echo "memory-use: no table of the 18 macros, see $$where"; exit 1; fi; \
	if grep -q '^MEMORY ERROR' $$log; then echo "memory-use: reads out of step with the monitor"; exit 1; fi; \
	echo "memory-use: table of the 18 macros for test=$(MEMORY_USE_CASE)"

.PHONY: memory-use
