# ============================================================================
# tile_cam_last_inverted.sed : camera last flag of the tile inverted
# ============================================================================
s/= cam_last;/= ~cam_last;/
s/& cam_last;/\& ~cam_last;/
