# ============================================================================
# tile_stage_gate0_open.sed : column 0 of the stage window clocked on every cycle
# ============================================================================
s/^    assign column_enable = window_valid & |(column_next ^ column_held) | ~stage_primed;$/    assign column_enable = window_valid \& |(column_next ^ column_held) | ((column == 0) ? 1'b1 : ~stage_primed);/
