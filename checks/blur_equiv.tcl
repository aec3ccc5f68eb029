# ============================================================================
# blur_equiv.tcl : miter of the release 1.1 blur and the present one
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The clock gate cell is read as a box from the library
read_liberty -lib $::env(CELL_LIB)

read_slang --top blur_legal_reference --top blur_legal_candidate \
  $::env(PACKAGE) $::env(CLOCK_GATE) $::env(REFERENCE) $::env(CANDIDATE) $::env(WRAPPER)

yosys proc
opt_clean

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Registers and clock gates are cut by name into ports that both designs
# share, so the miter compares one cycle from any common state, including
# the register inputs and the pins of the clock gates.
expose -evert -evert-dff -shared blur_legal_reference blur_legal_candidate
opt_clean

miter -equiv -flatten blur_legal_reference blur_legal_candidate blur_miter
hierarchy -top blur_miter
opt -fast
techmap
opt -fast

# The AIGER writer refuses undefined constants, so none is set to a value
aigmap
write_aiger -map $::env(OUTPUT_DIR)/miter.map $::env(OUTPUT_DIR)/miter.aig
