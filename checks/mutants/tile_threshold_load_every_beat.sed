# ============================================================================
# tile_threshold_load_every_beat.sed : thresholds load on every camera beat
# ============================================================================
s/(beat_valid && beat_first)/(beat_valid)/
