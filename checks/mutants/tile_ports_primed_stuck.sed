# ============================================================================
# tile_ports_primed_stuck.sed : the bus registers' gates never opened after reset
# ============================================================================
s/^      gates_primed <= 1'b0;$/      gates_primed <= 1'b1;/
