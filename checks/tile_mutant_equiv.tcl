# ============================================================================
# tile_mutant_equiv.tcl : miter of the tile array and a changed copy
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

set top        $::env(TOP)
set parameters {}
foreach setting [expr {[info exists ::env(TOP_PARAMETERS)] ? $::env(TOP_PARAMETERS) : ""}] {
  lappend parameters -G $setting
}

# Each side is read on its own, flattened and kept under its own name
foreach side {reference candidate} {
  design -reset
  read_slang --top $top {*}$parameters --ignore-assertions {*}$::env(FILES_[string toupper $side]) \
    $::env(CLOCK_GATE) {*}$::env(HARNESS)
  hierarchy -top $top
  yosys proc
  memory
  flatten
  opt_clean
  yosys rename $top $side
  design -stash $side
}

design -reset
design -copy-from reference -as reference reference
design -copy-from candidate -as candidate candidate

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

miter -equiv -flatten reference candidate tile_miter
hierarchy -top tile_miter

# Gated registers become enabled ones on the pixel clock, and the model takes
# one step per clock cycle. An asynchronous reset still clears its registers
# in the step in which it is asserted.
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
async2sync
formalff -clk2ff

# The gated enables read the clock, which is low before every rising edge.
# Left as an input, it would let the prover drop any gated load.
delete -port tile_miter/in_clk_px
yosys cd tile_miter
connect -set in_clk_px 1'b0
yosys cd ..
opt_expr
opt_clean

# Every register starts at zero on both sides, and the reset synchronizer
# holds the tiles in reset from there
setundef -undriven -zero
setundef -init -zero
techmap
opt_clean
aigmap
write_aiger -zinit -map $::env(OUTPUT_DIR)/miter.map $::env(OUTPUT_DIR)/miter.aig
