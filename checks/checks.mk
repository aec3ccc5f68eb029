# ============================================================================
# checks.mk : project checks beyond the sign-off run
# ============================================================================

CHECKS_DIR    := $(ROOT)/checks
FAULTS_DIR    := $(ROOT)/tests/faults
CHECK_THREADS ?= 4
CHECK_STAGE   ?= place
OPENROAD      ?= openroad
STA           ?= sta

include $(TOOLS_DIR)/checks_tools.mk

# ----------------------------------------------------------------------------
# Build under check
# ----------------------------------------------------------------------------

CHECKS_BUILD := $(BUILD)/checks

# Folder of each level's layout
CHECK_LEVEL_DIR_rrc_tile := $(TILE_DIR)
CHECK_LEVEL_DIR_rrc_top  := $(TOP_DIR)

# Paths in messages are given from the build folder, and project files from
# the project's root
shown = $(patsubst $(ROOT)/%,%,$(patsubst $(BUILD)/%,%,$(1)))

# Level of each short name
CHECK_LEVEL_tile := rrc_tile
CHECK_LEVEL_top  := rrc_top

# Output of the open tools without their banners and notes
CHECK_FILTER := grep -v -e '^\[INFO' -e '^OpenROAD ' -e '^Features included' -e 'licens'

# $(call check_layout,LEVEL) runs the floorplan check on the layout in CHECK_DEF
check_layout = env LEVEL=$(1) DEF=$(CHECK_DEF) CONFIG=$(ROOT)/flow/$(1).cfg.tcl BUILD=$(BUILD) ROOT=$(ROOT) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

check-floorplan-tile check-floorplan-top: check-floorplan-%:
	@mkdir -p $(CHECKS_BUILD)
	@$(call check_layout,$(CHECK_LEVEL_$*)) > $(CHECKS_BUILD)/floorplan_$*.log 2>&1; \
	  status=$$?; $(CHECK_FILTER) $(CHECKS_BUILD)/floorplan_$*.log; exit $$status

check-floorplan-tile: CHECK_DEF ?= $(BUILD)/rrc_tile/$(CHECK_STAGE)/$(CHECK_STAGE).def
check-floorplan-top:  CHECK_DEF ?= $(BUILD)/rrc_top/$(CHECK_STAGE)/$(CHECK_STAGE).def

# A copy of the top layout with one input pin on the east edge and one memory
# turned by 90 degrees must fail on those two items among any others.
FAULT_PIN   := s_cam_tvalid
FAULT_MACRO := u_window.u_line2.u_macro

check-floorplan-fault: CHECK_DEF := $(CHECKS_BUILD)/fault/floorplan_damaged.def
check-floorplan-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@python3 $(FAULTS_DIR)/floorplan_damage.py $(BUILD)/rrc_top/$(CHECK_STAGE)/$(CHECK_STAGE).def \
	  $(CHECK_DEF) $(FAULT_PIN) $(FAULT_MACRO)
	@log=$(CHECKS_BUILD)/fault/floorplan.log; \
	  if $(call check_layout,rrc_top) > $$log 2>&1; then \
	    echo "check-floorplan-fault: the damaged layout passed"; exit 1; fi; \
	  grep '^FAIL' $$log; \
	  grep -q '^FAIL  west pins .*$(FAULT_PIN) on the east edge' $$log && \
	  grep -q '^FAIL  memory orientation .*$(FAULT_MACRO) R90' $$log || \
	    { echo "check-floorplan-fault: the check failed for another reason"; exit 1; }; \
	  echo "check-floorplan-fault: failed as expected"

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-fault

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

XCHECK_SEED   ?= 1
SRAM_MODELS   := $(SRAM_DIR)/verilog
XCHECK_FAULT  := $(CHECKS_BUILD)/xcheck_fault

# The memory models instantiate cores from files of other names
XCHECK_LIBRARY := -y $(SRAM_MODELS) +libext+.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call xcheck_files,DIR,RTL) writes DIR/files.f
xcheck_files = mkdir -p $(1) && printf '%s\n' $(2) $(CHECKS_DIR)/sg13g2_slgcp_1.sv \
  $(CHECKS_DIR)/rrc_xcheck_tb.sv $(XCHECK_LIBRARY) > $(1)/files.f

check-xcheck:
	@$(call xcheck_files,$(CHECKS_BUILD)/xcheck,$(RTL))
	@$(call xcheck_sim,$(CHECKS_BUILD)/xcheck); status=$$?; \
	  grep -E '^(ERROR|FATAL).*|^xcheck:' $(CHECKS_BUILD)/xcheck/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(CHECKS_BUILD)/xcheck/xcheck.log; then \
	    echo "check-xcheck: failed, see $(call shown,$(CHECKS_BUILD))/xcheck/xcheck.log"; exit 1; fi

# $(call xcheck_refused,CHECK,DIR) runs the bench on a design whose
# m_res_tuser ignores the reset, and requires it to fail on that output alone
xcheck_refused = if $(call xcheck_sim,$(2)); then \
    echo "$(1): the damaged design passed"; exit 1; fi; \
  grep -E '^xcheck:' $(2)/xcheck.log | tail -2; \
  if grep '^ERROR.*xcheck: cycle' $(2)/xcheck.log | grep -v -q 'm_res_tuser x'; then \
    echo "$(1): another output was unknown"; exit 1; fi; \
  grep -q '^ERROR.*xcheck: cycle .*m_res_tuser xx' $(2)/xcheck.log || \
    { echo "$(1): the check failed for another reason"; exit 1; }; \
  echo "$(1): failed as expected"

# A copy of the result register file without the reset of m_res_tuser must
# fail on exactly that output.
check-xcheck-fault:
	@mkdir -p $(XCHECK_FAULT)
	@python3 $(FAULTS_DIR)/xcheck_damage.py $(ROOT)/rtl/rrc_res_out.sv $(XCHECK_FAULT)/rrc_res_out.sv
	@$(call xcheck_files,$(XCHECK_FAULT),$(filter-out %/rrc_res_out.sv,$(RTL)) $(XCHECK_FAULT)/rrc_res_out.sv)
	@$(call xcheck_refused,check-xcheck-fault,$(XCHECK_FAULT))

.PHONY: check-xcheck check-xcheck-fault

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# The tile is timed from its own netlist, so its abstract views stay out
# $(call check_timing,SCRIPT,SDC[,TOP_DIR])
check_timing = env BUILD=$(BUILD) ROOT=$(ROOT) TILE_DIR=$(TILE_DIR) TOP_DIR=$(or $(3),$(TOP_DIR)) \
  REPORT_DIR=$(CHECKS_BUILD) SDC=$(2) MODE=func \
  LIBS_SLOW="$(filter-out $(TILE_VIEWS)/%,$(LIBS_SLOW_rrc_top))" \
  LIBS_FAST="$(filter-out $(TILE_VIEWS)/%,$(LIBS_FAST_rrc_top))" \
  $(STA) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/$(1)

check-port-skew check-tile-links check-flat-timing: check-%:
	@mkdir -p $(CHECKS_BUILD)
	@$(call check_timing,$(subst -,_,$*).tcl,$(ROOT)/constraints/rrc_top.sdc) > $(CHECKS_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info|Error)|passed,' $(CHECKS_BUILD)/$*.log; exit $$status

.PHONY: check-port-skew check-tile-links check-flat-timing

# A copy of the top's constraints with the functional period cut to 4.5 ns
# must fail the flat setup check.
check-flat-timing-fault:
	@mkdir -p $(CHECKS_BUILD)
	@python3 $(FAULTS_DIR)/flat_timing_damage.py $(ROOT)/constraints/rrc_top.sdc $(CHECKS_BUILD)/rrc_top_damaged.sdc
	@$(call check_timing,flat_timing.tcl,$(CHECKS_BUILD)/rrc_top_damaged.sdc) > $(CHECKS_BUILD)/flat_timing_fault.log 2>&1; \
	  status=$$?; grep -E '^FAIL  setup slow' $(CHECKS_BUILD)/flat_timing_fault.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  setup slow' $(CHECKS_BUILD)/flat_timing_fault.log; then \
	    echo "check-flat-timing-fault: failed as expected"; else echo "check-flat-timing-fault: the damaged constraints passed"; exit 1; fi

.PHONY: check-flat-timing-fault

# A copy of the top's routed netlist with buffers renamed as hold buffers, to
# 3% of its standard-cell area, must fail the top's hold-buffer share alone.
# Over the area with the SRAMs the same buffers stay under 2%.
TILE_LINKS_FAULT := $(CHECKS_BUILD)/tile_links_fault

check-tile-links-fault:
	@rm -rf $(TILE_LINKS_FAULT)
	@python3 $(FAULTS_DIR)/hold_share_damage.py $(TOP_DIR) $(CELL_LIB_SLOW) $(TILE_LINKS_FAULT)/rrc_top
	@$(call check_timing,tile_links.tcl,$(ROOT)/constraints/rrc_top.sdc,$(TILE_LINKS_FAULT)/rrc_top) \
	  > $(TILE_LINKS_FAULT)/tile_links.log 2>&1; \
	  status=$$?; grep -E '^FAIL|passed,' $(TILE_LINKS_FAULT)/tile_links.log; \
	  if [ $$status -eq 0 ]; then echo "check-tile-links-fault: the damaged netlist passed"; exit 1; fi; \
	  if [ $$(grep -c '^FAIL' $(TILE_LINKS_FAULT)/tile_links.log) -ne 1 ] || \
	    ! grep -q '^FAIL  hold buffers rrc_top ' $(TILE_LINKS_FAULT)/tile_links.log; then \
	    echo "check-tile-links-fault: the check failed for another reason"; exit 1; fi; \
	  echo "check-tile-links-fault: failed as expected"

.PHONY: check-tile-links-fault

# ----------------------------------------------------------------------------
# Outline and pins of release 2.2
# ----------------------------------------------------------------------------

# Release 3.0 changes no port, so each level's routed DEF must have the die
# area and every pin, supply pins included, of release 2.2's layout
PINS_KEPT_DIR := $(ROOT)/signoff/release-2.2
PINS_KEPT_rrc_tile := $(TILE_DIR)/$(FINAL_FROM_tile)/$(FINAL_FROM_tile).def
PINS_KEPT_rrc_top  := $(TOP_DIR)/$(FINAL_FROM_top)/$(FINAL_FROM_top).def

check-pins-kept:
	@for level in rrc_tile rrc_top; do \
	  python3 $(CHECKS_DIR)/pins_kept.py $(PINS_KEPT_DIR)/$$level.pins.def \
	    $$(case $$level in rrc_tile) echo $(PINS_KEPT_rrc_tile);; *) echo $(PINS_KEPT_rrc_top);; esac) \
	    --name check-pins-kept-$$level || exit 1; \
	done

# A top whose first data pin is moved one track north must fail on that pin
# alone
PINS_KEPT_FAULT := $(CHECKS_BUILD)/pins_kept_fault

check-pins-kept-fault:
	@mkdir -p $(PINS_KEPT_FAULT)
	@python3 $(FAULTS_DIR)/pin_move.py $(PINS_KEPT_rrc_top) $(PINS_KEPT_FAULT)/moved.def s_cam_tdata[0] > $(PINS_KEPT_FAULT)/move.log
	@if python3 $(CHECKS_DIR)/pins_kept.py $(PINS_KEPT_DIR)/rrc_top.pins.def $(PINS_KEPT_FAULT)/moved.def \
	    --name check-pins-kept-fault > $(PINS_KEPT_FAULT)/check.log 2>&1; then \
	  echo "check-pins-kept-fault: the moved pin passed"; exit 1; fi
	@grep -q '^FAIL  pin s_cam_tdata\[0\] differs' $(PINS_KEPT_FAULT)/check.log && \
	  test "$$(grep -c '^FAIL' $(PINS_KEPT_FAULT)/check.log)" = 1 || \
	  { cat $(PINS_KEPT_FAULT)/check.log; echo "check-pins-kept-fault: failed for another reason"; exit 1; }
	@echo "check-pins-kept-fault: $$(cat $(PINS_KEPT_FAULT)/move.log), refused on that pin alone"

.PHONY: check-pins-kept check-pins-kept-fault
