# Boirota-RRC tile partition: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                    # twice the tile estimate of 24,000

[timing]
max_delay_ns = 6.45              # no bound on an asynchronous path beyond one functional period

[[timing.clock]]
name = "clk_px"
modes = ["func"]
period_ns = 6.45                 # 155 MHz at the slow corner
uncertainty_ns = [0.05, 0.19]    # hold, setup

[[timing.clock]]
name = "clk_px"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.19]

[limits]
ir_drop_pct = 1.0                # share of the 3% rail budget inside a tile

[routing]
top_layer = "Metal4"             # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"      # straps on Metal5
