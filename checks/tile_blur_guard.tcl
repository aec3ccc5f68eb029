# ============================================================================
# tile_blur_guard.tcl : blur registers read only while blur_valid is set
# ============================================================================

# Same model as the miter of the tile array, one step per clock cycle
source [file join [file dirname [info script]] tile_chain_model.tcl]

# ----------------------------------------------------------------------------
# Fanout of rows_valid
# ----------------------------------------------------------------------------

# Registers are named after the signal that they drive
select -set rows_ff   c:\$driver\$*u_tile.rows_valid
select -set valid_ff  c:\$driver\$*u_tile.blur_valid
select -set data_ff   c:\$driver\$*u_tile.blur_gain c:\$driver\$*u_tile.blur_offset \
                      c:\$driver\$*u_tile.blur_late c:\$driver\$*u_tile.g_lane*.u_blur.blur %u %u %u
select -set stage_ff  @valid_ff @data_ff %u
select -assert-min 1 @rows_ff
select -assert-min 1 @valid_ff
select -assert-min 1 @data_ff

# Through logic alone, rows_valid reaches the blur stage and nothing else
select -set rows_cone @rows_ff %co1 w:* %i %coe*
select -set rows_load @rows_cone %co1 t:\$ff %i
select -assert-min 1 @rows_load
select -assert-none @rows_load @stage_ff %d
select -assert-none @rows_cone o:* %i

# ----------------------------------------------------------------------------
# Blur registers while blur_valid is 0
# ----------------------------------------------------------------------------

# One tile at a time, blur_valid is tied to 0 and the outputs of its blur
# registers become free inputs. The netlist is then only folded and swept,
# with no register optimization, so a cell that still reads those inputs
# depends on them in that cycle.
set valid_wires [tile_wires blur_valid]
select -assert-count [llength $valid_wires] @valid_ff

yosys cd ..
design -save model

foreach valid $valid_wires {
  set tile    [string range $valid 0 end-[string length blur_valid]]
  set pattern [string map {[ ? ] ?} $tile]

  design -load model
  yosys cd tile_chain
  log "Tile [string trimright $tile .]"

  select -set tile_data_ff @data_ff c:\$driver\$$pattern* %i
  select -assert-min 1 @tile_data_ff
  expose -input @tile_data_ff %co1 w:* %i
  select -set tile_data i:$pattern*
  select -assert-min 1 @tile_data %co* t:* %i

  connect -set $valid 1'b0
  opt_expr
  opt_clean

  select -assert-min 1 @tile_data
  select -assert-none @tile_data %co* t:* %i
  select -assert-none @tile_data %co* o:* %i
  yosys cd ..
}

log "Blur registers unread while blur_valid is 0 in [llength $valid_wires] tiles"
