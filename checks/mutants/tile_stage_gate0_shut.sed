# ============================================================================
# tile_stage_gate0_shut.sed : column 0 of the stage window never clocked
# ============================================================================
s/^    assign column_enable = window_valid & |(column_next ^ column_held) | ~stage_primed;$/    assign column_enable = (column == 0) ? 1'b0 : window_valid \& |(column_next ^ column_held) | ~stage_primed;/
