# ============================================================================
# rrc_tile_rows.toml : tile power over the workload's sustained rows
# ============================================================================

# The release configuration with the power window cut to the rows that the
# workload delivers back to back, from its first result to its last
include = "signoff/rrc_tile.toml"
name    = "rrc_tile_rows"

[power]
from_ns = "first_result_ns"
to_ns   = "last_result_ns"
