# ============================================================================
# Makefile : Boirota-RRC build from RTL to placed and routed levels
# ============================================================================

ROOT      := $(CURDIR)
TOOLS_DIR := $(ROOT)/tools
include $(TOOLS_DIR)/tools.mk

BUILD       ?= $(ROOT)/build
PLATFORM    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC_INCLUDE_DIR ?= /opt/signoff

RUN_STAGE := $(ROOT)/flow/run_stage.sh

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST  := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

SRAMS          := RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x48_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS      := $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
SRAM_LIBS_SLOW := $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
SRAM_LIBS_TYP  := $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
SRAM_GDS       := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
CELL_GDS       := $(PLATFORM)/gds/sg13g2_stdcell.gds
LAYER_TECH     := $(PLATFORM)/sg13g2.lyt

# Clock gates are instantiated in the RTL only, scan registers come in at
# the floorplan, and latches and three-state drivers have no use here.
DONT_USE_SYNTH  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                   sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
DONT_USE_LAYOUT := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                   sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn* sg13g2_einvn*

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

PACKAGE := $(ROOT)/rtl/rrc_pkg.sv
RTL     ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# The tile reads the files that its design description lists
TILE_RTL ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("designs/rrc_tile.json"))["files"]))' 2>/dev/null))
ifeq ($(strip $(TILE_RTL)),)
  TILE_RTL := $(RTL)
endif
RTL_rrc_tile := $(TILE_RTL)

RTL_rrc_top  := $(RTL)

TILE_DIR := $(BUILD)/rrc_tile
TOP_DIR  := $(BUILD)/rrc_top

# The tile abstract is taken from this stage of the tile
ABSTRACT_FROM ?= route
TILE_VIEWS    := $(TILE_DIR)/abstract

# Views of each level
LIBS_SLOW_rrc_tile  := $(CELL_LIB_SLOW)
LIBS_TYP_rrc_tile   := $(CELL_LIB_TYP)
LIBS_FAST_rrc_tile  := $(CELL_LIB_FAST)
MACRO_LEFS_rrc_tile :=
LAYOUTS_rrc_tile    := $(CELL_GDS)
BLACKBOXES_rrc_tile :=
LEVEL_INPUTS_rrc_tile :=

LIBS_SLOW_rrc_top   := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_VIEWS)/rrc_tile_slow.lib
LIBS_TYP_rrc_top    := $(CELL_LIB_TYP)  $(SRAM_LIBS_TYP)  $(TILE_VIEWS)/rrc_tile_typ.lib
LIBS_FAST_rrc_top   := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(TILE_VIEWS)/rrc_tile_fast.lib
MACRO_LEFS_rrc_top  := $(SRAM_LEFS) $(TILE_VIEWS)/rrc_tile.lef
LAYOUTS_rrc_top     := $(CELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final/final.gds
BLACKBOXES_rrc_top  := rrc_tile
LEVEL_INPUTS_rrc_top := $(TILE_VIEWS)/rrc_tile.lef $(TILE_VIEWS)/rrc_tile_slow.lib \
                        $(TILE_VIEWS)/rrc_tile_typ.lib $(TILE_VIEWS)/rrc_tile_fast.lib

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

# $(call synth_env,LEVEL)
synth_env = env TOP=$(1) STAGE_DIR=$(BUILD)/$(1)/synth THREADS=$(THREADS) MODE=func \
  LIBS_SLOW="$(LIBS_SLOW_$(1))" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE_SYNTH)" \
  BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))" \
  SDC=$(ROOT)/constraints/$(1).sdc SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR)

# $(call layout_env,LEVEL)
layout_env = env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=$(ROOT)/flow MODE=func \
  PLATFORM=$(PLATFORM) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  LIBS_SLOW="$(LIBS_SLOW_$(1))" LIBS_TYP="$(LIBS_TYP_$(1))" LIBS_FAST="$(LIBS_FAST_$(1))" \
  SDC=$(ROOT)/constraints/$(1).sdc DONT_USE_LAYOUT="$(DONT_USE_LAYOUT)" HOOKS=$(PNR_HOOKS)

LAYOUT_INPUTS := $(ROOT)/flow/common.tcl $(ROOT)/flow/run_stage.sh $(TOOLS_DIR)/tools.mk \
                 $(wildcard $(PNR_HOOKS)/*.tcl)

# $(call layout_stage,LEVEL,STAGE,INPUTS)
layout_stage = $(RUN_STAGE) $(BUILD)/$(1)/$(2) \
  $(LAYOUT_INPUTS) $(ROOT)/flow/$(1).cfg.tcl $(ROOT)/flow/$(2).tcl \
  $(ROOT)/constraints/$(1).sdc $(LEVEL_INPUTS_$(1)) $(3) -- \
  $(call layout_env,$(1)) $(PNR_RUN) $(ROOT)/flow/$(2).tcl

# Cells of the flat netlist by the unit that holds them, generate blocks
# counted with the unit inside
count_units = awk '/^ *sg13g2_|^ *RM_IHPSG13|^ *rrc_/ { \
    name = $$$$2; sub(/^\\/, "", name); parts = split(name, part, "."); unit = "(own)"; \
    if (parts > 1) unit = part[1]; if (unit ~ /^g_/ && parts > 2) unit = unit "." part[2]; \
    count[unit]++; total++ } \
  END { for (unit in count) printf "%-32s %8d\n", unit, count[unit] | "sort"; close("sort"); \
    printf "%-32s %8d\n", "total", total }' $(1) > $(2)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# $(call level_rules,LEVEL,SHORT)
define level_rules
synth-$(2): $(SYNTH_AFTER_$(2))
	@$(RUN_STAGE) $(BUILD)/$(1)/synth $(RTL_$(1)) $(ROOT)/constraints/$(1).sdc $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk $(LEVEL_INPUTS_$(1)) -- $(call synth_env,$(1)) $(SYNTH_RUN)
	@$(call count_units,$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth/units.rpt)
	@$(PYTHON) $(ROOT)/flow/unit_area.py $(BUILD)/$(1)/synth/netlist.v --liberty $(CELL_LIB_SLOW) \
	  --depth 2 > $(BUILD)/$(1)/synth/area.rpt

floorplan-$(2): synth-$(2)
	@$(call layout_stage,$(1),floorplan,$(BUILD)/$(1)/synth/netlist.v \
	  $(ROOT)/flow/scan.tcl $(ROOT)/flow/$(1).floorplan.tcl)

pdn-$(2): floorplan-$(2)
	@$(call layout_stage,$(1),pdn,$(BUILD)/$(1)/floorplan/inputs.sha256)

place-$(2): pdn-$(2)
	@$(call layout_stage,$(1),place,$(BUILD)/$(1)/pdn/inputs.sha256 $(ROOT)/flow/scan.tcl)

cts-$(2): place-$(2)
	@$(call layout_stage,$(1),cts,$(BUILD)/$(1)/place/inputs.sha256)

groute-$(2): cts-$(2)
	@$(call layout_stage,$(1),groute,$(BUILD)/$(1)/cts/inputs.sha256)

route-$(2): groute-$(2)
	@$(call layout_stage,$(1),route,$(BUILD)/$(1)/groute/inputs.sha256 $(ROOT)/flow/antenna.tcl)

final-$(2): $(FINAL_FROM_$(2))-$(2) $(FINAL_AFTER_$(2))
	@$(RUN_STAGE) $(BUILD)/$(1)/final $(BUILD)/$(1)/$(FINAL_FROM_$(2))/inputs.sha256 $(ROOT)/flow/gds.py \
	  $(LAYOUTS_$(1)) -- $(SHELL) -c 'cp $(BUILD)/$(1)/$(FINAL_FROM_$(2))/$(FINAL_FROM_$(2)).def final.def && \
	  env LYT=$(LAYER_TECH) LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$(1))" \
	  LAYOUTS="$(LAYOUTS_$(1))" DEF=final.def GDS=final.gds $(PYTHON) $(ROOT)/flow/gds.py'

.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) cts-$(2) groute-$(2) route-$(2) final-$(2)
endef

SYNTH_AFTER_top := abstract-tile
FINAL_AFTER_top := final-tile

# The top's GDS comes from its slew repair on the routed database
FINAL_FROM_tile := route
FINAL_FROM_top  := eco
PYTHON          ?= python3

$(eval $(call level_rules,rrc_tile,tile))
$(eval $(call level_rules,rrc_top,top))

# Release 2.1 sources, which the fault cases of the camera last-flag checks
# run on: its fit sums restart their region count at every s_cam_tlast
BASE_RELEASE := 2.1
BASE_COMMIT  := 25f0370
BASE_DIR     := $(BUILD)/release-$(BASE_RELEASE)
BASE_RTL     := $(addprefix $(BASE_DIR)/,$(shell git -C $(ROOT) ls-tree --name-only $(BASE_COMMIT) rtl/ 2>/dev/null))

base-rtl:
	@$(RUN_STAGE) $(BASE_DIR)/rtl -- $(SHELL) -c \
	  'rm -f *.sv && git -C $(ROOT) archive $(BASE_COMMIT) rtl | tar -x --strip-components=1 && test -f rrc_fit_sums.sv'

.PHONY: base-rtl

eco-top: route-top
	@$(call layout_stage,rrc_top,eco,$(BUILD)/rrc_top/route/inputs.sha256 $(ROOT)/flow/antenna.tcl)

.PHONY: eco-top

# Tile abstract, each corner's timing view written in a session of its own
abstract-tile: $(ABSTRACT_FROM)-tile
	@$(RUN_STAGE) $(TILE_VIEWS) $(LAYOUT_INPUTS) $(ROOT)/flow/abstract.tcl $(ROOT)/flow/antenna.tcl \
	  $(ROOT)/flow/rrc_tile.cfg.tcl \
	  $(ROOT)/constraints/rrc_tile.sdc $(TILE_DIR)/$(ABSTRACT_FROM)/inputs.sha256 -- \
	  $(SHELL) -c 'for corner in slow typ fast; do \
	    $(call layout_env,rrc_tile) CORNER=$$corner TIMING_VIEW=1 ABSTRACT_FROM=$(ABSTRACT_FROM) \
	    $(PNR_RUN) $(ROOT)/flow/abstract.tcl || exit 1; done'

.PHONY: abstract-tile

# Typical power of a stage under the activity of a sign-off run, to judge a
# change before routing: make stage-power-tile STAGE=cts ACTIVITY=FILE
STAGE    ?= cts
ACTIVITY ?=

stage-power-tile stage-power-top: stage-power-%:
	@activity=$${ACTIVITY:-$(BUILD)/signoff/rrc_$*/activity/activity.tcl}; \
	  test -f $$activity || { echo "stage-power-$*: no activity file $$activity"; exit 1; }; \
	  mkdir -p $(BUILD)/rrc_$*/power-$(STAGE) && cd $(BUILD)/rrc_$*/power-$(STAGE) && \
	  $(call layout_env,rrc_$*) CORNER=typ STAGE=$(STAGE) ACTIVITY=$$activity \
	  $(PNR_RUN) $(ROOT)/flow/stage_power.tcl > power.rpt 2>&1 && tail -n 40 power.rpt || \
	  { tail -n 20 power.rpt; exit 1; }

.PHONY: stage-power-tile stage-power-top

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

VIEW_RUN := openroad -no_init -no_splash -exit
MAP_RUN  := openroad -gui -no_init -no_splash

# A picture of each stage that has a DEF and no newer picture. The global
# route's picture is its congestion map, drawn in an offscreen window.
images:
	@for def in $(wildcard $(BUILD)/rrc_*/*/*.def); do \
	  level=$$(basename $$(dirname $$(dirname $$def))); png=$${def%.def}.png; \
	  if [ ! -f $$png ] || [ $$def -nt $$png ]; then \
	    lefs="$(SRAM_LEFS) $(TILE_VIEWS)/rrc_tile.lef"; [ $$level = rrc_tile ] && lefs=""; \
	    run="$(VIEW_RUN)"; markers=""; \
	    case $$def in */groute/groute.def) run="$(MAP_RUN)"; markers=$$(dirname $$def)/groute.congestion.rpt;; esac; \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$$lefs" \
	      DEF=$$def IMAGE=$$png IMAGE_WIDTH=2000 $${markers:+MARKERS=$$markers} $$run $(ROOT)/flow/image.tcl \
	      > $${png%.png}.image.log 2>&1 && test -f $$png && echo "$$png" || { echo "$$png failed"; exit 1; }; \
	  fi; \
	done

.PHONY: images

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

tile: abstract-tile final-tile
top: final-top
all: tile top

clean-tile:
	rm -rf $(TILE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

.PHONY: tile top all clean-tile clean-top
.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Checks, sign-off and continuous integration
# ----------------------------------------------------------------------------

include $(ROOT)/checks/checks.mk
-include $(ROOT)/flow/targets.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/checks/area.mk
include $(ROOT)/checks/area_window.mk
include $(ROOT)/checks/area_render.mk
include $(ROOT)/checks/assertions.mk
include $(ROOT)/checks/mutant_runs.mk
include $(ROOT)/checks/tile_mutants.mk
include $(ROOT)/checks/mutant_proofs.mk
include $(ROOT)/checks/cam_tlast.mk
include $(ROOT)/checks/update_bound.mk
include $(ROOT)/checks/table_lookahead.mk
include $(ROOT)/checks/memory_use.mk

SIGNOFF_JOBS ?= 6

# Lock, design description, bench and coverage at both levels, mutants on the top
ci-bench:
	signoff lock
	signoff run signoff/rrc_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rrc_tile.ci
	signoff run signoff/rrc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rrc_top.ci

# Steps in order, with the layout build (THREADS) and the checks on its results
CI_STEPS := ci-bench ci-flow ci-early check-equiv check-floorplan-tile check-floorplan-top \
            check-tile-links check-tile-links-fault check-xcheck check-xcheck-netlist check-scan check-floorplan-fault check-xcheck-fault \
            check-xcheck-netlist-fault check-equiv-fault \
            check-scan-fault flow-gate-fault handoff check-handoff check-handoff-fault \
            area-window-cosim area-window-cosim-fault area-render-cosim area-render-cosim-fault \
            check-assertions check-assertions-fault check-mutant-runs check-mutant-runs-fault \
            check-cam-tlast check-cam-tlast-fault check-pins-kept check-pins-kept-fault

# Proofs on the RTL alone, which run beside the steps, three at a time. Each
# takes one thread, but check-tile-mutants takes 3, and the update bound's
# two take a second one for their base case (about 20 s). The order keeps
# those base cases apart, so the proofs stay within 6 of the 7 threads that
# the layout build leaves.
CI_PROOFS     := check-update-bound check-tile-mutants check-mutant-proofs check-mutant-proofs-fault \
                 check-blur-equiv check-blur-equiv-fault check-update-bound-fault check-tile-mutants-fault \
                 check-table-lookahead check-table-lookahead-fault
CI_PROOF_JOBS := 3

ci-proofs: $(CI_PROOFS)

# The release 2.1 sources are written once, before the two makes share them
ci: base-rtl
	@start=$$(date +%s); \
	  { $(MAKE) --no-print-directory -k -j $(CI_PROOF_JOBS) --output-sync=target ci-proofs; status=$$?; \
	    echo "ci: proofs ended after $$(( $$(date +%s) - start )) s with status $$status"; exit $$status; } & \
	  proofs=$$!; \
	  $(MAKE) --no-print-directory $(CI_STEPS); steps=$$?; \
	  echo "ci: steps ended after $$(( $$(date +%s) - start )) s with status $$steps"; \
	  wait $$proofs; proved=$$?; \
	  [ $$steps -eq 0 ] && [ $$proved -eq 0 ] || { echo "ci: failed, see the steps and proofs above"; exit 1; }
	@echo "ci: $(words $(CI_STEPS) $(CI_PROOFS)) passed, 0 failed"

.PHONY: ci ci-bench ci-proofs
