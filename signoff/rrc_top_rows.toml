# ============================================================================
# rrc_top_rows.toml : macro power over the workload's sustained rows
# ============================================================================

# The release configuration with the power window cut to the rows that the
# workload delivers back to back. Each tile counts with the tile's run of
# the same window, named with -D tile_run=rrc_tile_rows.
include = "signoff/rrc_top.toml"
name    = "rrc_top_rows"

[power]
from_ns = "first_result_ns"
to_ns   = "last_result_ns"
