name,figure,value
rrc_tile,bench_cycles,33948
rrc_tile,bench_first_result_ns,7208
rrc_tile,bench_last_result_ns,218555
rrc_tile,bench_latency_cycles,10
rrc_tile,bench_row_cycles,256
rrc_tile,bench_sustained_rows,128
rrc_tile,cell_area_um2,369978
rrc_tile,core_area_um2,549959
rrc_tile,die_area_um2,563280
rrc_tile,excepted_endpoints,0
rrc_tile,exceptions,1
rrc_tile,hold_slack_ns,0.07576
rrc_tile,period_ns,6.45
rrc_tile,power_mw,25.8819
rrc_tile,setup_slack_ns,0.231106
rrc_tile,synth_cells,19952
rrc_tile,timed_endpoints,15700
rrc_tile,wire_length_um,1.18611e+06
rrc_tile-eco,bench_cycles,33948
rrc_tile-eco,bench_first_result_ns,7208
rrc_tile-eco,bench_last_result_ns,218555
rrc_tile-eco,bench_latency_cycles,10
rrc_tile-eco,bench_row_cycles,256
rrc_tile-eco,bench_sustained_rows,128
rrc_tile-eco,cell_area_um2,410753
rrc_tile-eco,core_area_um2,613100
rrc_tile-eco,die_area_um2,626784
rrc_tile-eco,excepted_endpoints,0
rrc_tile-eco,exceptions,1
rrc_tile-eco,hold_slack_ns,0.053452
rrc_tile-eco,period_ns,6.45
rrc_tile-eco,power_mw,27.3665
rrc_tile-eco,setup_slack_ns,0.192349
rrc_tile-eco,synth_cells,23144
rrc_tile-eco,timed_endpoints,16354
rrc_tile-eco,wire_length_um,1.37469e+06
rrc_top,bench_cycles,33948
rrc_top,bench_first_result_ns,7208
rrc_top,bench_last_result_ns,218555
rrc_top,bench_latency_cycles,10
rrc_top,bench_row_cycles,256
rrc_top,bench_sustained_rows,128
rrc_top,cell_area_um2,935316
rrc_top,core_area_um2,5.46787e+06
rrc_top,die_area_um2,5.50904e+06
rrc_top,excepted_endpoints,8
rrc_top,exceptions,3
rrc_top,hold_slack_ns,0.01722
rrc_top,max_delays_ns,6.45
rrc_top,outline_aspect,3.02521
rrc_top,period_ns,6.45
rrc_top,power_mw,255.407
rrc_top,setup_slack_ns,0.425627
rrc_top,synth_cells,36998
rrc_top,timed_endpoints,52942
rrc_top,wire_length_um,3.51271e+06
rrc_top-eco,bench_cycles,33948
rrc_top-eco,bench_first_result_ns,7208
rrc_top-eco,bench_last_result_ns,218555
rrc_top-eco,bench_latency_cycles,10
rrc_top-eco,bench_row_cycles,256
rrc_top-eco,bench_sustained_rows,128
rrc_top-eco,cell_area_um2,983564
rrc_top-eco,core_area_um2,6.0214e+06
rrc_top-eco,die_area_um2,6.06555e+06
rrc_top-eco,excepted_endpoints,8
rrc_top-eco,exceptions,3
rrc_top-eco,hold_slack_ns,0.054845
rrc_top-eco,max_delays_ns,6.45
rrc_top-eco,outline_aspect,3.29381
rrc_top-eco,period_ns,6.45
rrc_top-eco,power_mw,266.154
rrc_top-eco,setup_slack_ns,0.341208
rrc_top-eco,synth_cells,39342
rrc_top-eco,timed_endpoints,56276
rrc_top-eco,wire_length_um,3.57299e+06
