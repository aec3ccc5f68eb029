# Boirota-RRC top level: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                    # twice the top's own estimate of 25,000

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

# Functional port budgets, counted from the mean clock arrival
[[timing.port]]
name = "s_cam_*"
modes = ["func"]
input_ns = [0.0, 2.6]            # camera front end is adjacent
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 3.2]            # pattern store is across the die
output_ns = [0.0, 3.2]           # ready runs back to the pattern store
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_res_*"
modes = ["func"]
output_ns = [0.0, 2.9]           # to the defect merge
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift port budgets at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2.0                # share of the 3% rail budget at the top; a tile holds 1%

[routing]
top_layer = "Metal5"             # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"   # grid on Metal5, TopMetal1 and TopMetal2

# Outline at the 62% starting utilization of the top's own cells, within the
# 7 mm2 ceiling: four tiles of 626,784 um2, 18 SRAMs of 1,231,491 um2 and the
# top's 957,000 um2 of cells at the start over 0.62 give a core of 5,282,175 um2,
# and the core ring of about 3.8 um brings the die to about 5,322,500 um2.
[[goal]]
figure = "die_area_um2"          # whole outline, SRAMs included
max = 5330000

[[goal]]
figure = "outline_aspect"        # about 3:1, long west to east
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3

[[goal]]
figure = "bench_row_cycles"      # FIGURE row_cycles: longest interval between first beats of consecutive output rows
max = 256

[[goal]]
figure = "bench_sustained_rows"  # FIGURE sustained_rows: rows delivered back to back in the workload run
min = 128

[[goal]]
figure = "bench_latency_cycles"  # FIGURE latency_cycles: longest camera-to-result latency, every lane
max = 16
