# ============================================================================
# eco.mk : release 2.2 as a functional ECO on the routed 2.1 top
# ============================================================================

# The top's stages up to eco are release 2.1's layout, built from the
# release 2.1 sources (base-rtl). The head's sources are synthesized again
# in resynth, and the patch stage changes the routed 2.1 database in place.
# The tile is release 2.1's, unchanged.

ECO_RESYNTH_DIR := $(TOP_DIR)/resynth
ECO_PATCH_DIR   := $(TOP_DIR)/patch
ECO_START_STAGE := eco

# ----------------------------------------------------------------------------
# Synthesis of the head's sources
# ----------------------------------------------------------------------------

# The unit counts take the escapes of a rule made by eval, as the levels'
define resynth_rule
resynth-top: abstract-tile
	@$(RUN_STAGE) $(ECO_RESYNTH_DIR) $(RTL) $(ROOT)/constraints/rrc_top.sdc $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk $(LEVEL_INPUTS_rrc_top) -- $(subst STAGE_DIR=$(TOP_DIR)/synth,STAGE_DIR=$(ECO_RESYNTH_DIR), \
	  $(subst RTL_FILES="$(RTL_rrc_top)",RTL_FILES="$(RTL)",$(call synth_env,rrc_top))) $(SYNTH_RUN)
	@$(call count_units,$(ECO_RESYNTH_DIR)/netlist.v,$(ECO_RESYNTH_DIR)/units.rpt)
	@$(PYTHON) $(ROOT)/flow/unit_area.py $(ECO_RESYNTH_DIR)/netlist.v --liberty $(CELL_LIB_SLOW) \
	  --depth 2 > $(ECO_RESYNTH_DIR)/area.rpt
endef

$(eval $(resynth_rule))

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The difference of the two syntheses becomes the patch, which the router
# applies to the routed 2.1 top. The abstracts written before and after
# must agree in size, pins and obstructions.
patch-top: eco-top resynth-top
	@$(RUN_STAGE) $(ECO_PATCH_DIR) $(LAYOUT_INPUTS) $(ROOT)/flow/rrc_top.cfg.tcl $(ROOT)/flow/patch.tcl \
	  $(ROOT)/flow/eco_patch.py $(ROOT)/flow/lef_compare.py $(ROOT)/flow/antenna.tcl \
	  $(ROOT)/constraints/rrc_top.sdc $(LEVEL_INPUTS_rrc_top) $(TOP_DIR)/$(ECO_START_STAGE)/inputs.sha256 \
	  $(ECO_RESYNTH_DIR)/inputs.sha256 -- $(SHELL) -c ' \
	  $(PYTHON) $(ROOT)/flow/eco_patch.py --lib $(CELL_LIB_SLOW) $(addprefix --lef ,$(MACRO_LEFS_rrc_top)) \
	    --old $(TOP_DIR)/synth/netlist.v --new $(ECO_RESYNTH_DIR)/netlist.v --root $(BUILD) \
	    --tcl patch_cells.tcl --report patch.diff.rpt && \
	  $(call layout_env,rrc_top) START_STAGE=$(ECO_START_STAGE) ECO_PATCH=patch_cells.tcl \
	    $(PNR_RUN) $(ROOT)/flow/patch.tcl && \
	  $(PYTHON) $(ROOT)/flow/lef_compare.py start.lef patch.lef > lef_compare.rpt; status=$$?; \
	  cat lef_compare.rpt; exit $$status'

.PHONY: resynth-top patch-top

# ----------------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------------

# Its GDS from the routed 2.1 top, as the release 2.1 tree wrote it
BASE_FINAL_DIR := $(BASE_DIR)/final

final-top-base: eco-top final-tile
	@$(RUN_STAGE) $(BASE_FINAL_DIR) $(TOP_DIR)/$(ECO_START_STAGE)/inputs.sha256 $(ROOT)/flow/gds.py \
	  $(LAYOUTS_rrc_top) -- $(SHELL) -c 'cp $(TOP_DIR)/$(ECO_START_STAGE)/$(ECO_START_STAGE).def final.def && \
	  env LYT=$(LAYER_TECH) LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_rrc_top)" \
	  LAYOUTS="$(LAYOUTS_rrc_top)" DEF=final.def GDS=final.gds $(PYTHON) $(ROOT)/flow/gds.py'

release-base: tile final-top-base

.PHONY: final-top-base release-base

# ----------------------------------------------------------------------------
# Failing case of the abstract comparison
# ----------------------------------------------------------------------------

# $(call fail_alone,TARGET,COMMAND,LOG,LINE) requires the comparison of a
# damaged input to fail, and with one FAIL line alone, which matches LINE
fail_alone = if $(2) > $(3) 2>&1; then echo "$(1): the damaged input passed"; exit 1; fi; \
  grep '^FAIL' $(3); \
  grep -q '$(4)' $(3) && [ $$(grep -c '^FAIL' $(3)) -eq 1 ] || \
    { echo "$(1): the comparison failed for another reason"; exit 1; }; \
  echo "$(1): failed as expected"

# A copy of the patched abstract with the clock pin moved must fail on
# that pin alone
ECO_LEF_FAULT := $(BUILD)/checks/eco_lef_fault

eco-lef-fault: patch-top
	@rm -rf $(ECO_LEF_FAULT) && mkdir -p $(ECO_LEF_FAULT)
	@$(PYTHON) $(ROOT)/tests/faults/lef_damage.py $(ECO_PATCH_DIR)/patch.lef $(ECO_LEF_FAULT)/patch.lef clk_px
	@$(call fail_alone,eco-lef-fault,$(PYTHON) $(ROOT)/flow/lef_compare.py $(ECO_PATCH_DIR)/start.lef \
	  $(ECO_LEF_FAULT)/patch.lef,$(ECO_LEF_FAULT)/compare.log,^FAIL  rrc_top pin clk_px: shapes differ)

.PHONY: eco-lef-fault

# ----------------------------------------------------------------------------
# Tile against release 2.1
# ----------------------------------------------------------------------------

# The tile that the top merges and hands off must be release 2.1's, byte
# for byte (GDS dates aside). The digests come from a build of the 2.1
# commit; base-digest writes them again from the build in BASE_DIGEST_ROOT.
BASE_TILE_DIGEST := $(ROOT)/eco/release-$(BASE_RELEASE)-tile.sha256
BASE_TILE_VIEWS  := rrc_tile/final/final.gds rrc_tile/final/final.def rrc_tile/abstract/rrc_tile.lef \
                    rrc_tile/abstract/rrc_tile_slow.lib rrc_tile/abstract/rrc_tile_typ.lib \
                    rrc_tile/abstract/rrc_tile_fast.lib rrc_tile/route/route.v rrc_tile/route/route.spef
BASE_DIGEST_ROOT ?= $(BUILD)
TILE_COMPARE_DIR := $(BUILD)/checks/tile_compare

check-tile-base: abstract-tile final-tile
	@mkdir -p $(TILE_COMPARE_DIR)
	@$(PYTHON) $(ROOT)/eco/view_digest.py --root $(BUILD) --check $(BASE_TILE_DIGEST) \
	  > $(TILE_COMPARE_DIR)/compare.log; status=$$?; cat $(TILE_COMPARE_DIR)/compare.log; \
	  [ $$status -eq 0 ] && echo "check-tile-base: PASS, the tile is release $(BASE_RELEASE)'s" || \
	  { echo "check-tile-base: the tile differs from release $(BASE_RELEASE)'s"; exit 1; }

base-digest:
	@{ echo "# Tile views of release $(BASE_RELEASE), built from its commit with an empty build"; \
	  echo "# folder and written by eco/view_digest.py (make base-digest BASE_DIGEST_ROOT=...)."; \
	  echo "# The GDS digest leaves out the stream's dates."; \
	  $(PYTHON) $(ROOT)/eco/view_digest.py --root $(BASE_DIGEST_ROOT) $(BASE_TILE_VIEWS); } > $(BASE_TILE_DIGEST)

# A copy of the build with the tile abstract one digit wider must fail
# on that file alone
TILE_COMPARE_FAULT := $(BUILD)/checks/tile_compare_fault

check-tile-base-fault: abstract-tile final-tile
	@rm -rf $(TILE_COMPARE_FAULT)
	@for view in $(BASE_TILE_VIEWS); do mkdir -p $(TILE_COMPARE_FAULT)/$$(dirname $$view) && \
	  cp $(BUILD)/$$view $(TILE_COMPARE_FAULT)/$$view || exit 1; done
	@sed -i -E '0,/^  SIZE /s/^  SIZE ([0-9.]+) BY/  SIZE 1\1 BY/' $(TILE_COMPARE_FAULT)/rrc_tile/abstract/rrc_tile.lef
	@$(call fail_alone,check-tile-base-fault,$(PYTHON) $(ROOT)/eco/view_digest.py --root $(TILE_COMPARE_FAULT) \
	  --check $(BASE_TILE_DIGEST),$(TILE_COMPARE_FAULT)/compare.log,^FAIL  rrc_tile/abstract/rrc_tile.lef )

.PHONY: check-tile-base base-digest check-tile-base-fault

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The patch's window in the routed top, before and after the ECO, with the
# removed cells highlighted before and the added cells after
ECO_IMAGE_AREA ?= 3340 260 3500 560

eco-images: patch-top
	@echo 'eco_*' > $(ECO_PATCH_DIR)/patch.added
	@for def in $(TOP_DIR)/$(ECO_START_STAGE)/$(ECO_START_STAGE).def $(ECO_PATCH_DIR)/patch.def; do \
	  png=$$(dirname $$def)/patch_window.png; cells=$(ECO_PATCH_DIR)/patch.removed; \
	  case $$def in */patch.def) cells=$(ECO_PATCH_DIR)/patch.added;; esac; \
	  env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_rrc_top)" \
	    DEF=$$def IMAGE=$$png IMAGE_WIDTH=1000 IMAGE_AREA="$(ECO_IMAGE_AREA)" HIGHLIGHT="$$cells" \
	    $(MAP_RUN) $(ROOT)/flow/image.tcl \
	    > $${png%.png}.log 2>&1 && test -f $$png && echo "$$png" || { echo "$$png failed"; exit 1; }; \
	done

.PHONY: eco-images
