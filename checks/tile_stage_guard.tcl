# ============================================================================
# tile_stage_guard.tcl : stage window columns read only by the row sums
# ============================================================================

# Same model as the miter of the tile array, one step per clock cycle
source [file join [file dirname [info script]] tile_chain_model.tcl]

# ----------------------------------------------------------------------------
# Fanout of the stage window and of its gates' primed flag
# ----------------------------------------------------------------------------

# Registers are named after the signal that they drive
select -set held_ff   c:\$driver\$*u_tile.g_stage_gate*.column_held
select -set primed_ff c:\$driver\$*u_tile.stage_primed
select -set sum_ff    c:\$driver\$*u_tile.g_lane*.u_blur.row_sum*
select -assert-count 24 @held_ff
select -assert-min 1 @primed_ff
select -assert-min 1 @sum_ff

# Through logic alone, a column reaches its own gate and the row sums, and
# the primed flag reaches the columns' gates and itself
select -set held_cone @held_ff %co1 w:* %i %coe*
select -set held_load @held_cone %co1 t:\$ff %i
select -assert-min 1 @held_load
select -assert-none @held_load @held_ff @sum_ff %u %d
select -assert-none @held_cone o:* %i

select -set primed_cone @primed_ff %co1 w:* %i %coe*
select -set primed_load @primed_cone %co1 t:\$ff %i
select -assert-min 1 @primed_load
select -assert-none @primed_load @held_ff @primed_ff %u %d
select -assert-none @primed_cone o:* %i

# ----------------------------------------------------------------------------
# Row sums while stage_valid is 0
# ----------------------------------------------------------------------------

# One tile at a time, stage_valid is tied to 0 and the outputs of its stage
# window's columns become free inputs. The netlist is then only folded and
# swept, with no register optimization, so a row sum that still reads those
# inputs depends on them in that cycle.
set valid_wires [tile_wires stage_valid]

yosys cd ..
design -save model

foreach valid $valid_wires {
  set tile    [string range $valid 0 end-[string length stage_valid]]
  set pattern [string map {[ ? ] ?} $tile]

  design -load model
  yosys cd tile_chain
  log "Tile [string trimright $tile .]"

  select -set tile_held_ff @held_ff c:\$driver\$$pattern* %i
  select -set tile_sum_ff  @sum_ff c:\$driver\$$pattern* %i
  select -assert-count 6 @tile_held_ff
  select -assert-min 1 @tile_sum_ff
  expose -input @tile_held_ff %co1 w:* %i
  select -set tile_held i:$pattern*
  select -assert-min 1 @tile_held %co* @tile_sum_ff %i

  connect -set $valid 1'b0
  opt_expr
  opt_clean

  select -assert-min 1 @tile_held
  select -assert-none @tile_held %co* @tile_sum_ff %i
  yosys cd ..
}

log "Stage window read only by its own gates and the row sums, which read it only while stage_valid is set, in [llength $valid_wires] tiles"
