# ============================================================================
# targets.mk : sign-off, flow gate, equivalence and scan targets
# ============================================================================

include $(TOOLS_DIR)/targets_tools.mk

SIGNOFF_DIR := $(BUILD)/signoff
PENDING     := $(ROOT)/tb/pending
YOSYS       ?= yosys

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every item runs even when an earlier one fails, except that nothing is
# judged without a complete build. Logs go to build/signoff/logs.
SIGNOFF_LOGS   := $(SIGNOFF_DIR)/logs
SIGNOFF_CHECKS := check-floorplan-tile check-floorplan-top check-xcheck check-xcheck-netlist check-port-skew \
                  check-tile-links check-flat-timing check-scan-tile check-scan-top check-equiv-tile \
                  check-equiv-top check-handoff check-assertions check-blur-equiv \
                  check-mutant-runs check-tile-mutants check-mutant-proofs check-cam-tlast \
                  check-update-bound check-table-lookahead check-pins-kept

# $(call signoff_item,NAME,COMMAND) runs one item and adds its summary line.
# A dry run (make -n) still runs the lines that call make, so there the
# item is the bare command and the sub-make only prints.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ifneq ($(DRY_RUN),)
signoff_item = $(2)
else
define signoff_item
start=$$(date +%s); \
if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
last=$$(grep -E '^SIGNOFF |passed, .*failed|: PASS|: failed' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
printf '%-4s  %-22s %5d s  %s\n' $$result $(1) $$(( $$(date +%s) - start )) "$$last" >> $(SIGNOFF_LOGS)/summary.txt; \
echo "$(1): $$result"
endef
endif

# A release run writes its figures into runs/signoff.csv, which later runs
# are compared with. SIGNOFF_RECORD= leaves the file as committed.
SIGNOFF_RECORD ?= --record

# $(call signoff_level,CONFIG) is the sign-off command of one configuration
signoff_level = signoff run signoff/$(1).toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/$(1)

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_item,build,$(MAKE) --no-print-directory all)
	@if grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt; then \
	  tail -n 20 $(SIGNOFF_LOGS)/build.log; echo "signoff: the build failed, nothing was judged"; exit 1; fi

	@$(call signoff_item,signoff-tile,$(call signoff_level,rrc_tile))
	@$(call signoff_item,signoff-top,$(call signoff_level,rrc_top))
	@$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_item,$(check),$(MAKE) --no-print-directory $(check));)

	@echo
	@cat $(SIGNOFF_LOGS)/summary.txt
	@passed=$$(grep -c '^pass' $(SIGNOFF_LOGS)/summary.txt); failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: signoff

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

FLOW_GATE_DIR   := $(CHECKS_BUILD)/flow_gate
FLOW_GATE_MODES := func shift
FLOW_GATE_FAULT := $(CHECKS_BUILD)/flow_gate_fault

# $(call flow_facts,LEVEL,MODE,DEF) writes the constraint facts of one
# routed level in one mode, and its layout facts in the first mode alone
flow_facts = rm -f $(FLOW_GATE_DIR)/$(1).$(2).rpt && \
  env REPORT=$(FLOW_GATE_DIR)/$(1).$(2).rpt MODE=$(2) DEF=$(3) SDC=$(ROOT)/constraints/$(1).sdc \
  CONSTRAINTS_ONLY=$(if $(filter $(2),$(firstword $(FLOW_GATE_MODES))),0,1) \
  LIBS="$(LIBS_SLOW_$(1))" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/flow_gate.tcl \
  > $(FLOW_GATE_DIR)/$(1).$(2).log 2>&1

# The last routed stage of each level
FINAL_STAGE_rrc_tile := $(FINAL_FROM_tile)
FINAL_STAGE_rrc_top  := $(FINAL_FROM_top)

ci-flow: eco-top
	@$(MAKE) --no-print-directory flow-gate

flow-gate:
	@mkdir -p $(FLOW_GATE_DIR)
	@$(foreach level,rrc_tile rrc_top,$(foreach mode,$(FLOW_GATE_MODES), \
	  $(call flow_facts,$(level),$(mode),$(BUILD)/$(level)/$(FINAL_STAGE_$(level))/$(FINAL_STAGE_$(level)).def) || \
	  echo "flow-gate: facts of $(level) in $(mode) failed, see $(FLOW_GATE_DIR)/$(level).$(mode).log";))
	@python3 $(CHECKS_DIR)/flow_gate.py tile=$(TILE_DIR) top=$(TOP_DIR) --facts $(FLOW_GATE_DIR) \
	  --modes "$(FLOW_GATE_MODES)" --pending $(PENDING)

# A copy of the reports with negative hold slack on the tile, one router
# violation and one unrouted net on the top must fail on those three items.
flow-gate-fault:
	@rm -rf $(FLOW_GATE_FAULT)
	@python3 $(FAULTS_DIR)/flow_gate_damage.py $(BUILD) $(FLOW_GATE_DIR) $(FLOW_GATE_FAULT)
	@log=$(FLOW_GATE_FAULT)/flow_gate.log; \
	  if python3 $(CHECKS_DIR)/flow_gate.py tile=$(FLOW_GATE_FAULT)/rrc_tile top=$(FLOW_GATE_FAULT)/rrc_top \
	    --facts $(FLOW_GATE_FAULT)/facts --modes "$(FLOW_GATE_MODES)" --pending $(PENDING) > $$log 2>&1; then \
	    echo "flow-gate-fault: the damaged reports passed"; exit 1; fi; \
	  grep -E '^FAIL|passed,' $$log; \
	  grep -q '^FAIL  flow-tile-hold .*-0.123 ns' $$log && \
	  grep -q '^FAIL  flow-top-drc .* 1 router violations' $$log && \
	  grep -q '^FAIL  flow-top-unrouted .* 1 in func' $$log || \
	    { echo "flow-gate-fault: the gate failed for another reason"; exit 1; }; \
	  echo "flow-gate-fault: failed as expected"

.PHONY: ci-flow flow-gate flow-gate-fault

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

ci-early: place-top
	signoff run signoff/rrc_tile.toml -D build=$(BUILD) --early $(TILE_DIR)/place/place.def \
	  --out $(SIGNOFF_DIR)/rrc_tile.early.ci
	signoff run signoff/rrc_top.toml -D build=$(BUILD) --early $(TOP_DIR)/place/place.def \
	  --out $(SIGNOFF_DIR)/rrc_top.early.ci

.PHONY: ci-early

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The tile is a black box of the top, compared at its pins. Its scan pins
# are cut on both sides, because the top's registers sit in the chains
# between the tiles only in the netlist.
EQUIV_LIBS_rrc_tile     := $(LIBS_SLOW_rrc_tile)
EQUIV_LIBS_rrc_top      := $(filter-out $(TILE_VIEWS)/%,$(LIBS_SLOW_rrc_top))
EQUIV_BOX_PINS_rrc_tile :=
EQUIV_BOX_PINS_rrc_top  := rrc_tile.scan_in rrc_tile.scan_out

# Reference sources and synthesis steps of each level
EQUIV_RTL_rrc_tile   := $(TILE_RTL)
EQUIV_RTL_rrc_top    := $(RTL)
EQUIV_HINTS_rrc_tile := $(TILE_DIR)/synth/stages
EQUIV_HINTS_rrc_top  := $(TOP_DIR)/synth/stages

# The last netlist of a level
last_netlist = $(CHECK_LEVEL_DIR_$(1))/$(FINAL_STAGE_$(1))/$(FINAL_STAGE_$(1)).v

# $(call equiv_proof,NAME,LEVEL,NETLIST) proves the netlist equal to the
# RTL of the level in build/checks/equiv/NAME, whose path is resolved first
define equiv_proof
dir=$$(readlink -m $(CHECKS_BUILD))/equiv/$(1); rm -rf $$dir; mkdir -p $$dir/in; \
  test -f $(3) || { echo "$(1): no netlist $(call shown,$(3))"; exit 1; }; \
  echo "$(1): RTL from $(call shown,$(dir $(firstword $(EQUIV_RTL_$(2))))), steps from $(call shown,$(EQUIV_HINTS_$(2)))"; \
  cp -r $(EQUIV_HINTS_$(2)) $$dir/in/stages && \
  $(call equiv_reference,$(2),$$dir) > $$dir/reference.log 2>&1 || \
    { tail -n 5 $$dir/reference.log; echo "$(1): no reference"; exit 1; }; \
  $(call equiv_job,$(2),$$dir,$(3)) || exit 1; \
  start=$$(date +%s); (cd $$dir && $(EQUIV_RUN)) > $$dir/proof.out 2>&1; status=$$?; \
  grep -o 'Verdict: [A-Z-]* (exit [0-9])' $$dir/proof.out | tail -1; \
  if [ $$status -ne 0 ]; then \
    echo "$(1): $(call shown,$(3)) not proved after $$(( $$(date +%s) - start )) s, see $(call shown,$(CHECKS_BUILD))/equiv/$(1)/proof.out"; \
    exit 1; fi; \
  echo "$(1): PASS, $(call shown,$(3)) equal to the RTL in $$(( $$(date +%s) - start )) s"
endef

check-equiv: check-equiv-tile check-equiv-top

check-equiv-tile check-equiv-top: check-equiv-%:
	@$(call equiv_proof,check-equiv-$*,$(CHECK_LEVEL_$*),$(call last_netlist,$(CHECK_LEVEL_$*)))

# A copy of the tile netlist with one AND gate turned into an OR gate must
# be found unequal.
EQUIV_FAULT := $(CHECKS_BUILD)/equiv_fault

check-equiv-fault:
	@mkdir -p $(EQUIV_FAULT)
	@python3 $(FAULTS_DIR)/equiv_damage.py $(call last_netlist,rrc_tile) $(EQUIV_FAULT)/netlist.v
	@if ( $(call equiv_proof,check-equiv-fault,rrc_tile,$(EQUIV_FAULT)/netlist.v) ) > $(EQUIV_FAULT)/proof.log 2>&1; then \
	    cat $(EQUIV_FAULT)/proof.log; echo "check-equiv-fault: the damaged netlist was proved"; exit 1; fi; \
	  cat $(EQUIV_FAULT)/proof.log; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_FAULT)/proof.log || \
	    { echo "check-equiv-fault: the proof failed for another reason"; exit 1; }; \
	  echo "check-equiv-fault: failed as expected"

.PHONY: check-equiv check-equiv-tile check-equiv-top check-equiv-fault

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR    := $(CHECKS_BUILD)/scan
SCAN_FAULT  := $(CHECKS_BUILD)/scan_fault
SCAN_MODELS := $(SCAN_DIR)/cells.v

# Cell models with registers on nonblocking assignments, so that clock
# buffers of the routed tree cannot race the data. The clock gate keeps
# the model of the four-state check.
$(SCAN_MODELS): $(CELL_LIB_SLOW)
	@mkdir -p $(dir $@)
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $(CELL_LIB_SLOW); write_verilog -noattr $@" > $@.log 2>&1

SCAN_NETLIST_rrc_tile := $(TILE_DIR)/route/route.v
SCAN_NETLIST_rrc_top  := $(TOP_DIR)/$(FINAL_FROM_top)/$(FINAL_FROM_top).v
SCAN_TILE_rrc_tile    :=
SCAN_TILE_rrc_top     := $(TILE_DIR)/route/route.v
SCAN_LIBRARY_rrc_tile :=
SCAN_LIBRARY_rrc_top  := $(XCHECK_LIBRARY)

# $(call scan_files,DIR,LEVEL,NETLIST) writes DIR/files.f
scan_files = printf '%s\n' $(SCAN_MODELS) $(CHECKS_DIR)/sg13g2_slgcp_1.sv $(SCAN_TILE_$(2)) $(3) \
  $(CHECKS_DIR)/scan_shift_tb.sv $(SCAN_LIBRARY_$(2)) > $(1)/files.f

# $(call scan_trace,LEVEL,NETLIST,DIR) writes the chain lengths to DIR/chains.args
scan_trace = python3 $(CHECKS_DIR)/scan_shift.py $(2) $(addprefix --tile ,$(SCAN_TILE_$(1))) \
  --plusargs $(3)/chains.args

check-scan: check-scan-tile check-scan-top

check-scan-tile check-scan-top: check-scan-%: $(SCAN_MODELS)
	@dir=$(SCAN_DIR)/$*; mkdir -p $$dir; rm -f $$dir/chains.args; \
	  $(call scan_trace,$(CHECK_LEVEL_$*),$(SCAN_NETLIST_$(CHECK_LEVEL_$*)),$$dir) || exit 1; \
	  echo "check-scan-$*: $(call shown,$(SCAN_NETLIST_$(CHECK_LEVEL_$*)) $(SCAN_TILE_$(CHECK_LEVEL_$*)))"; \
	  $(call scan_files,$$dir,$(CHECK_LEVEL_$*),$(SCAN_NETLIST_$(CHECK_LEVEL_$*))); \
	  $(call scan_sim,$$dir,$(CHECK_LEVEL_$*)); status=$$?; \
	  grep -E '^scan:|^(ERROR|FATAL)' $$dir/scan.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan: PASS' $$dir/scan.log; then \
	    echo "check-scan-$*: failed, see $(call shown,$(SCAN_DIR))/$*/scan.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state simulation of the netlists
# ----------------------------------------------------------------------------

# The four-state bench on the final netlists of both levels. With the cell
# models that the scan check builds from Liberty, a register loads on a
# clock edge from low to unknown, as in RTL, and every output must be known.
# The kit's own cell models are more pessimistic: a register whose clock
# edge is unknown goes unknown. check-xcheck-netlist-kit runs them; it fails
# on release 3.0 and is listed in tb/pending.
XCHECK_NETLISTS   := $(TILE_DIR)/route/route.v $(TOP_DIR)/$(FINAL_FROM_top)/$(FINAL_FROM_top).v
KIT_CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_NET_DIR    := $(CHECKS_BUILD)/xcheck_netlist
XCHECK_NET_FAULT  := $(CHECKS_BUILD)/xcheck_netlist_fault

# $(call xcheck_netlist_files,DIR,CELL MODELS,NETLISTS) writes DIR/files.f
xcheck_netlist_files = mkdir -p $(1) && printf '%s\n' +define+XCHECK_NETLIST $(2) $(3) \
  $(CHECKS_DIR)/rrc_xcheck_tb.sv $(XCHECK_LIBRARY) > $(1)/files.f

# $(call xcheck_netlist_run,CHECK,DIR) runs the bench and requires its pass
xcheck_netlist_run = $(call xcheck_sim,$(2)); status=$$?; \
  grep -E '^(ERROR|FATAL).*|^xcheck:' $(2)/xcheck.log | tail -4; \
  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(2)/xcheck.log; then \
    echo "$(1): failed, see $(call shown,$(2))/xcheck.log"; exit 1; fi; \
  echo "$(1): PASS, $(call shown,$(XCHECK_NETLISTS))"

check-xcheck-netlist: $(SCAN_MODELS)
	@$(call xcheck_netlist_files,$(XCHECK_NET_DIR)/liberty,$(SCAN_MODELS) $(CHECKS_DIR)/sg13g2_slgcp_1.sv,$(XCHECK_NETLISTS))
	@$(call xcheck_netlist_run,check-xcheck-netlist,$(XCHECK_NET_DIR)/liberty)

check-xcheck-netlist-kit:
	@$(call xcheck_netlist_files,$(XCHECK_NET_DIR)/kit,$(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v,$(XCHECK_NETLISTS))
	@$(call xcheck_netlist_run,check-xcheck-netlist-kit,$(XCHECK_NET_DIR)/kit)

# A copy of the top's netlist whose m_res_tuser registers ignore the reset
# must fail on exactly that output
check-xcheck-netlist-fault: $(SCAN_MODELS)
	@mkdir -p $(XCHECK_NET_FAULT)
	@python3 $(FAULTS_DIR)/xcheck_netlist_damage.py $(TOP_DIR)/$(FINAL_FROM_top)/$(FINAL_FROM_top).v \
	  $(XCHECK_NET_FAULT)/netlist.v
	@$(call xcheck_netlist_files,$(XCHECK_NET_FAULT),$(SCAN_MODELS) $(CHECKS_DIR)/sg13g2_slgcp_1.sv,$(TILE_DIR)/route/route.v $(XCHECK_NET_FAULT)/netlist.v)
	@$(call xcheck_refused,check-xcheck-netlist-fault,$(XCHECK_NET_FAULT))

.PHONY: check-xcheck-netlist check-xcheck-netlist-kit check-xcheck-netlist-fault

# A copy of the tile netlist with chain 3 cut in the middle must fail the
# trace, and the bench with the intact lengths must fail on that chain alone.
SCAN_FAULT_CHAIN := 3

check-scan-fault: $(SCAN_MODELS)
	@rm -rf $(SCAN_FAULT)
	@mkdir -p $(SCAN_FAULT)
	@$(call scan_trace,rrc_tile,$(SCAN_NETLIST_rrc_tile),$(SCAN_FAULT)) > $(SCAN_FAULT)/intact.log
	@python3 $(FAULTS_DIR)/scan_cut.py $(SCAN_NETLIST_rrc_tile) $(SCAN_FAULT)/route.v $(SCAN_FAULT_CHAIN)
	@if python3 $(CHECKS_DIR)/scan_shift.py $(SCAN_FAULT)/route.v --plusargs $(SCAN_FAULT)/cut.args \
	    > $(SCAN_FAULT)/trace.log 2>&1; then \
	    echo "check-scan-fault: the cut chain was traced"; exit 1; fi; \
	  grep '^FAIL' $(SCAN_FAULT)/trace.log; \
	  grep -q '^FAIL  rrc_tile chain $(SCAN_FAULT_CHAIN) breaks' $(SCAN_FAULT)/trace.log || \
	    { echo "check-scan-fault: the trace failed for another reason"; exit 1; }
	@$(call scan_files,$(SCAN_FAULT),rrc_tile,$(SCAN_FAULT)/route.v)
	@if $(call scan_sim,$(SCAN_FAULT),rrc_tile); then \
	    echo "check-scan-fault: the cut chain shifted"; exit 1; fi; \
	  grep -E '^(ERROR|FATAL)' $(SCAN_FAULT)/scan.log; \
	  if grep '^ERROR.*scan: chain' $(SCAN_FAULT)/scan.log | grep -v -q 'chain $(SCAN_FAULT_CHAIN):'; then \
	    echo "check-scan-fault: another chain failed"; exit 1; fi; \
	  grep -q '^ERROR.*scan: chain $(SCAN_FAULT_CHAIN): .* never arrived' $(SCAN_FAULT)/scan.log || \
	    { echo "check-scan-fault: the bench failed for another reason"; exit 1; }; \
	  echo "check-scan-fault: failed as expected"

.PHONY: check-scan check-scan-tile check-scan-top check-scan-fault
