# ============================================================================
# tile_chain_model.tcl : tile array for the guard checks, one step a cycle
# ============================================================================

# Sourced by the guard checks of the tile mutants. It reads the tile array
# of FILES in the harness tile_chain as the miter of the tile array reads
# it, and leaves the design selected in tile_chain.

yosys -import

read_slang --top tile_chain --ignore-assertions {*}$::env(FILES) $::env(CLOCK_GATE) $::env(HARNESS)
hierarchy -top tile_chain
yosys proc
memory
flatten
opt_clean

formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
async2sync
formalff -clk2ff

delete -port tile_chain/clk_px
yosys cd tile_chain
connect -set clk_px 1'b0
opt_expr
opt_clean

# Hierarchical names of the wires NAME of every tile, as g_tile[N].u_tile.NAME
proc tile_wires {name} {
  tee -q -o $::env(OUTPUT_DIR)/$name.list select -list w:*u_tile.$name
  set handle [open $::env(OUTPUT_DIR)/$name.list]
  set wires [lsort [lmap line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lindex [split $line /] 1
  }]]
  close $handle
  if {[llength $wires] == 0} { error "no $name found" }
  return $wires
}
