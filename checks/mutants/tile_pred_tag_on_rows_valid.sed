# ============================================================================
# tile_pred_tag_on_rows_valid.sed : prediction tags load on rows_valid
# ============================================================================
/^  rrc_clock_gate u_pred_tag_gate (/,/^  );/s/(blur_valid)/(rows_valid)/
