name,figure,value
rrc_tile,bench_cycles,33948
rrc_tile,bench_first_result_ns,7208
rrc_tile,bench_last_result_ns,218555
rrc_tile,bench_latency_cycles,10
rrc_tile,bench_row_cycles,256
rrc_tile,bench_sustained_rows,128
rrc_tile,cell_area_um2,413493
rrc_tile,core_area_um2,613100
rrc_tile,die_area_um2,626784
rrc_tile,excepted_endpoints,0
rrc_tile,exceptions,1
rrc_tile,hold_slack_ns,0.07118
rrc_tile,period_ns,6.45
rrc_tile,power_mw,27.6256
rrc_tile,setup_slack_ns,0.198562
rrc_tile,synth_cells,23051
rrc_tile,timed_endpoints,16354
rrc_tile,wire_length_um,1.34841e+06
