# ============================================================================
# eco.mk : release 1.1, the functional ECO on the release 1.0 tile
# ============================================================================

# The ECO's sources are a copy of the release 1.0 sources with the patches of
# eco/ applied. The tile's 1.1 layout is the routed 1.0 tile changed in
# place, and the top keeps its 1.0 layout with the 1.1 tile views.

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_TILE_DIR := $(BUILD)/rrc_tile-eco
ECO_TOP_DIR  := $(BUILD)/rrc_top-eco
ECO_VIEWS    := $(ECO_TILE_DIR)/abstract

ECO_RTL_PATCHES := $(ROOT)/eco/rrc_compare.patch
ECO_TILE_RTL    := $(patsubst $(ROOT)/%,$(ECO_SRC)/%,$(TILE_RTL))

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

eco-rtl:
	@$(RUN_STAGE) $(ECO_SRC)/rtl $(RTL) $(ECO_RTL_PATCHES) -- $(SHELL) -c \
	  'rm -f *.sv *.orig *.rej && cp $(RTL) . && cd .. && \
	   for p in $(ECO_RTL_PATCHES); do patch -p1 --no-backup-if-mismatch < $$p || exit 1; done'

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

ECO_TOP_RTL       := $(patsubst $(ROOT)/%,$(ECO_SRC)/%,$(RTL))
ECO_TOP_LIBS_SLOW := $(subst $(TILE_VIEWS)/,$(ECO_VIEWS)/,$(LIBS_SLOW_rrc_top))
ECO_TOP_LAYOUTS   := $(subst $(TILE_DIR)/final/,$(ECO_TILE_DIR)/final/,$(LAYOUTS_rrc_top))

define eco_tile_rules
synth-tile-eco: eco-rtl
	@$$(RUN_STAGE) $(ECO_TILE_DIR)/synth $(ECO_TILE_RTL) $(ROOT)/constraints/rrc_tile.sdc $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk -- $(subst $(BUILD)/rrc_tile/synth,$(ECO_TILE_DIR)/synth,$(subst \
	  RTL_FILES="$(RTL_rrc_tile)",RTL_FILES="$(ECO_TILE_RTL)",$(call synth_env,rrc_tile))) $(SYNTH_RUN)
	@$(call count_units,$(ECO_TILE_DIR)/synth/netlist.v,$(ECO_TILE_DIR)/synth/units.rpt)

eco-route-tile: route-tile synth-tile-eco
	@$$(RUN_STAGE) $(ECO_TILE_DIR)/route $(LAYOUT_INPUTS) $(ROOT)/flow/rrc_tile.cfg.tcl \
	  $(ROOT)/flow/eco_tile.tcl $(ROOT)/flow/eco_patch.py $(ROOT)/constraints/rrc_tile.sdc \
	  $(TILE_DIR)/route/inputs.sha256 $(ECO_TILE_DIR)/synth/inputs.sha256 -- $(SHELL) -c \
	  '$(PYTHON) $(ROOT)/flow/eco_patch.py --lib $(CELL_LIB_SLOW) --old $(TILE_DIR)/synth/netlist.v \
	     --new $(ECO_TILE_DIR)/synth/netlist.v --root $(BUILD) --tcl patch.tcl --report eco.diff.rpt && \
	   $(call layout_env,rrc_tile) ECO_PATCH=patch.tcl $(PNR_RUN) $(ROOT)/flow/eco_tile.tcl'

# Each corner's timing view in a session of its own, as for release 1.0.
# The abstract must equal the 1.0 one, pins, size and obstructions.
eco-abstract-tile: eco-route-tile abstract-tile
	@$$(RUN_STAGE) $(ECO_VIEWS) $(LAYOUT_INPUTS) $(ROOT)/flow/abstract.tcl $(ROOT)/flow/rrc_tile.cfg.tcl \
	  $(ROOT)/flow/lef_compare.py $(ROOT)/constraints/rrc_tile.sdc $(ECO_TILE_DIR)/route/inputs.sha256 \
	  $(TILE_VIEWS)/inputs.sha256 -- $(SHELL) -c 'for corner in slow typ fast; do \
	    $(call layout_env,rrc_tile) LEVEL_DIR=$(ECO_TILE_DIR) CORNER=$$$$corner TIMING_VIEW=1 \
	    ABSTRACT_FROM=route $(PNR_RUN) $(ROOT)/flow/abstract.tcl || exit 1; done && \
	    $(PYTHON) $(ROOT)/flow/lef_compare.py $(TILE_VIEWS)/rrc_tile.lef rrc_tile.lef | tee lef_compare.rpt'

eco-final-tile: eco-route-tile
	@$$(RUN_STAGE) $(ECO_TILE_DIR)/final $(ECO_TILE_DIR)/route/inputs.sha256 $(ROOT)/flow/gds.py \
	  $(LAYOUTS_rrc_tile) -- $(SHELL) -c 'cp $(ECO_TILE_DIR)/route/route.def final.def && \
	  env LYT=$(LAYER_TECH) LEFS="$(TECH_LEF) $(CELL_LEF)" LAYOUTS="$(LAYOUTS_rrc_tile)" \
	  DEF=final.def GDS=final.gds $(PYTHON) $(ROOT)/flow/gds.py'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is synthesized again from the patched sources with the 1.1 tile
# views, as the reference of its equivalence. The top keeps its 1.0 netlist:
# synthesis is timing-driven, so the new tile views alone give it another
# structure, and sign-off proves the two equal.
synth-top-eco: eco-rtl eco-abstract-tile
	@$$(RUN_STAGE) $(ECO_TOP_DIR)/synth $(ECO_TOP_RTL) $(ROOT)/constraints/rrc_top.sdc $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk $(ECO_VIEWS)/inputs.sha256 -- $(subst $(BUILD)/rrc_top/synth,$(ECO_TOP_DIR)/synth, \
	  $(subst RTL_FILES="$(RTL_rrc_top)",RTL_FILES="$(ECO_TOP_RTL)", \
	  $(subst LIBS_SLOW="$(LIBS_SLOW_rrc_top)",LIBS_SLOW="$(ECO_TOP_LIBS_SLOW)",$(call synth_env,rrc_top)))) \
	  $(SYNTH_RUN)
	@$(call count_units,$(ECO_TOP_DIR)/synth/netlist.v,$(ECO_TOP_DIR)/synth/units.rpt)

# The top's 1.0 database, written out with the 1.1 tile views and merged
# with the 1.1 tile
eco-final-top: final-top eco-final-tile eco-abstract-tile
	@$$(RUN_STAGE) $(ECO_TOP_DIR)/final $(TOP_DIR)/final/inputs.sha256 $(ECO_TILE_DIR)/final/inputs.sha256 \
	  $(ECO_VIEWS)/inputs.sha256 $(LAYOUT_INPUTS) $(ROOT)/flow/rrc_top.cfg.tcl $(ROOT)/flow/eco_top.tcl \
	  $(ROOT)/constraints/rrc_top.sdc $(ROOT)/flow/gds.py -- $(SHELL) -c '$(subst $(TILE_VIEWS)/,$(ECO_VIEWS)/, \
	  $(call layout_env,rrc_top)) TOP_STAGE=$(FINAL_FROM_top) $(PNR_RUN) $(ROOT)/flow/eco_top.tcl && \
	  env LYT=$(LAYER_TECH) LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_VIEWS)/rrc_tile.lef" \
	  LAYOUTS="$(ECO_TOP_LAYOUTS)" DEF=final.def GDS=final.gds $(PYTHON) $(ROOT)/flow/gds.py'
endef

$(eval $(eco_tile_rules))

# Start databases of the ECO's sign-off: the routed 1.0 layouts
ECO_START := $(ECO_DIR)/start

eco-start: route-tile final-top
	@$(RUN_STAGE) $(ECO_START) $(ROOT)/flow/start_db.tcl $(TILE_DIR)/route/inputs.sha256 \
	  $(TOP_DIR)/final/inputs.sha256 -- $(SHELL) -c ' \
	  env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="" DEF=$(TILE_DIR)/route/route.def \
	    DB=rrc_tile.odb $(VIEW_RUN) $(ROOT)/flow/start_db.tcl && \
	  env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_rrc_top)" \
	    DEF=$(TOP_DIR)/final/final.def DB=rrc_top.odb $(VIEW_RUN) $(ROOT)/flow/start_db.tcl'

# The ECO build: tile and top
eco: eco-src eco-abstract-tile eco-final-tile synth-top-eco eco-final-top eco-start

.PHONY: eco eco-start eco-rtl synth-tile-eco eco-route-tile eco-abstract-tile eco-final-tile synth-top-eco eco-final-top

include $(ROOT)/eco/bench.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The patch's window in the routed tile, before and after the ECO
ECO_IMAGE_AREA ?= 395 275 470 430

eco-images: eco-route-tile
	@for def in $(TILE_DIR)/route/route.def $(ECO_TILE_DIR)/route/route.def; do \
	  png=$$(dirname $$def)/eco_window.png; \
	  env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="" DEF=$$def \
	    IMAGE=$$png IMAGE_WIDTH=500 IMAGE_AREA="$(ECO_IMAGE_AREA)" $(VIEW_RUN) $(ROOT)/flow/image.tcl \
	    > $${png%.png}.log 2>&1 && test -f $$png && echo "$$png" || { echo "$$png failed"; exit 1; }; \
	done

.PHONY: eco-images

# ----------------------------------------------------------------------------
# Failing case of the abstract comparison
# ----------------------------------------------------------------------------

# A copy of the 1.1 abstract with the clock pin moved must fail on that pin
ECO_LEF_FAULT := $(ECO_DIR)/lef_fault

eco-lef-fault: eco-abstract-tile
	@rm -rf $(ECO_LEF_FAULT) && mkdir -p $(ECO_LEF_FAULT)
	@$(PYTHON) $(ROOT)/tests/faults/lef_damage.py $(ECO_VIEWS)/rrc_tile.lef $(ECO_LEF_FAULT)/rrc_tile.lef clk_px
	@if $(PYTHON) $(ROOT)/flow/lef_compare.py $(TILE_VIEWS)/rrc_tile.lef $(ECO_LEF_FAULT)/rrc_tile.lef \
	    > $(ECO_LEF_FAULT)/compare.log 2>&1; then \
	    echo "eco-lef-fault: the damaged abstract passed"; exit 1; fi; \
	  grep '^FAIL' $(ECO_LEF_FAULT)/compare.log; \
	  grep -q '^FAIL  rrc_tile pin clk_px: shapes differ' $(ECO_LEF_FAULT)/compare.log && \
	  [ $$(grep -c '^FAIL' $(ECO_LEF_FAULT)/compare.log) -eq 1 ] || \
	    { echo "eco-lef-fault: the comparison failed for another reason"; exit 1; }; \
	  echo "eco-lef-fault: failed as expected"

.PHONY: eco-lef-fault
