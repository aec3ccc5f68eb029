# ============================================================================
# tile_threshold_load_unqualified.sed : thresholds load on beat_first alone
# ============================================================================
s/(beat_valid && beat_first)/(beat_first)/
