# ============================================================================
# tile_stage_primed_unreset.sed : stage_primed kept out of the tile reset
# ============================================================================
/^      stage_primed <= 1'b0;$/d
/^      stage_primed <= 1'b1;$/d
s/^  for (genvar column = 0; column < TILE_COLS; column++) begin : g_stage_gate$/  always_ff @(posedge clk_px) stage_primed <= 1'b1;\n\n&/
