# ============================================================================
# tile_update_field_inverted.sed : bit 17 of the update fields inverted
# ============================================================================
s/assign w_upd_o = {upd_valid, upd_fields};/assign w_upd_o = {upd_valid, upd_fields ^ UPD_VALID'(1 << 17)};/
