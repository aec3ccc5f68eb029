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

RTL_rrc_tile-eco := $(ECO_TILE_RTL)

define eco_tile_rules
synth-tile-eco: eco-rtl
	@$$(RUN_STAGE) $(ECO_TILE_DIR)/synth $(ECO_TILE_RTL) $(ROOT)/constraints/rrc_tile.sdc $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk -- $(subst $(BUILD)/rrc_tile/synth,$(ECO_TILE_DIR)/synth,$(subst \
	  RTL_FILES="$(RTL_rrc_tile)",RTL_FILES="$(ECO_TILE_RTL)",$(call synth_env,rrc_tile))) $(SYNTH_RUN)
	@$(call count_units,$(ECO_TILE_DIR)/synth/netlist.v,$(ECO_TILE_DIR)/synth/units.rpt)
endef

$(eval $(eco_tile_rules))

.PHONY: eco-rtl synth-tile-eco

include $(ROOT)/eco/bench.mk
