# ============================================================================
# tile_ports_primed_unreset.sed : gates_primed kept out of the tile reset
# ============================================================================
/^      gates_primed <= 1'b0;$/d
/^      gates_primed <= 1'b1;$/d
s/^  for (genvar column = 0; column < WIN_COLS; column++) begin : g_ref_gate$/  always_ff @(posedge clk) gates_primed <= 1'b1;\n\n&/
