# ============================================================================
# tile_stage_sums_unqualified.sed : row sums load on window_valid, a cycle early
# ============================================================================
s/^      \.window_valid (stage_valid),$/      .window_valid (window_valid),/
