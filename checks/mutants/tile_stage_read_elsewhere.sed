# ============================================================================
# tile_stage_read_elsewhere.sed : stage_valid reads a column of the stage window
# ============================================================================
s/^      stage_valid <= window_valid;$/      stage_valid <= window_valid \& ~stage_window[0];/
