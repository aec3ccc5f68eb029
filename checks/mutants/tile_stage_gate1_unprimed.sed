# ============================================================================
# tile_stage_gate1_unprimed.sed : column 1 of the stage window not opened after reset
# ============================================================================
s/^    assign column_enable = window_valid & |(column_next ^ column_held) | ~stage_primed;$/    assign column_enable = window_valid \& |(column_next ^ column_held) | ((column == 1) ? 1'b0 : ~stage_primed);/
