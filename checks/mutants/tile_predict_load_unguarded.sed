# ============================================================================
# tile_predict_load_unguarded.sed : prediction loads the blur every cycle
# ============================================================================
s/^      \.blur_valid (blur_valid),$/      .blur_valid (1'b1),/
