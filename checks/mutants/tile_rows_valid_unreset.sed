# ============================================================================
# tile_rows_valid_unreset.sed : rows_valid kept out of the tile reset
# ============================================================================
/^      rows_valid  <= 1'b0;$/d
/^      rows_valid  <= stage_valid;$/d
s/^  rrc_clock_gate u_rows_tag_gate (/  always_ff @(posedge clk_px) rows_valid <= stage_valid;\n\n&/
