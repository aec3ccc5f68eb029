name,figure,value
rrc_tile,bench_cycles,33948
rrc_tile,bench_first_result_ns,7208
rrc_tile,bench_last_result_ns,218555
rrc_tile,bench_latency_cycles,10
rrc_tile,bench_row_cycles,256
rrc_tile,bench_sustained_rows,128
rrc_tile,cell_area_um2,387879
rrc_tile,core_area_um2,549959
rrc_tile,die_area_um2,563280
rrc_tile,excepted_endpoints,0
rrc_tile,exceptions,1
rrc_tile,hold_slack_ns,0.091822
rrc_tile,period_ns,6.45
rrc_tile,power_mw,22.9324
rrc_tile,setup_slack_ns,0.338546
rrc_tile,synth_cells,21545
rrc_tile,timed_endpoints,15779
rrc_tile,wire_length_um,1.22989e+06
rrc_tile_rows,bench_cycles,33948
rrc_tile_rows,bench_first_result_ns,7208
rrc_tile_rows,bench_last_result_ns,218555
rrc_tile_rows,bench_latency_cycles,10
rrc_tile_rows,bench_row_cycles,256
rrc_tile_rows,bench_sustained_rows,128
rrc_tile_rows,cell_area_um2,387879
rrc_tile_rows,core_area_um2,549959
rrc_tile_rows,die_area_um2,563280
rrc_tile_rows,excepted_endpoints,0
rrc_tile_rows,exceptions,1
rrc_tile_rows,hold_slack_ns,0.091822
rrc_tile_rows,period_ns,6.45
rrc_tile_rows,power_mw,23.6428
rrc_tile_rows,setup_slack_ns,0.338546
rrc_tile_rows,synth_cells,21545
rrc_tile_rows,timed_endpoints,15779
rrc_tile_rows,wire_length_um,1.22989e+06
rrc_top,bench_cycles,33948
rrc_top,bench_first_result_ns,7208
rrc_top,bench_last_result_ns,218555
rrc_top,bench_latency_cycles,10
rrc_top,bench_row_cycles,256
rrc_top,bench_sustained_rows,128
rrc_top,cell_area_um2,983167
rrc_top,core_area_um2,5.46787e+06
rrc_top,die_area_um2,5.50904e+06
rrc_top,excepted_endpoints,8
rrc_top,exceptions,3
rrc_top,hold_slack_ns,0.014174
rrc_top,max_delays_ns,6.45
rrc_top,outline_aspect,3.02521
rrc_top,period_ns,6.45
rrc_top,power_mw,226.9
rrc_top,setup_slack_ns,0.353162
rrc_top,synth_cells,41961
rrc_top,timed_endpoints,53441
rrc_top,wire_length_um,3.81465e+06
rrc_top_rows,bench_cycles,33948
rrc_top_rows,bench_first_result_ns,7208
rrc_top_rows,bench_last_result_ns,218555
rrc_top_rows,bench_latency_cycles,10
rrc_top_rows,bench_row_cycles,256
rrc_top_rows,bench_sustained_rows,128
rrc_top_rows,cell_area_um2,983167
rrc_top_rows,core_area_um2,5.46787e+06
rrc_top_rows,die_area_um2,5.50904e+06
rrc_top_rows,excepted_endpoints,8
rrc_top_rows,exceptions,3
rrc_top_rows,hold_slack_ns,0.014174
rrc_top_rows,max_delays_ns,6.45
rrc_top_rows,outline_aspect,3.02521
rrc_top_rows,period_ns,6.45
rrc_top_rows,power_mw,139.607
rrc_top_rows,setup_slack_ns,0.353162
rrc_top_rows,synth_cells,41961
rrc_top_rows,timed_endpoints,53441
rrc_top_rows,wire_length_um,3.81465e+06
